==================================
Mazaruni-EBP documents
==================================

Mazaruni-EBP is the embedding-bag gather and pooling tile of the
recommendation inference accelerator, hardened flat on ASAP7 at 1.06 GHz. The
table lists its documents.

=====================  ===============================================================
Document               Content
=====================  ===============================================================
``specification.rst``  design, row pipeline, memories, arithmetic, clocking, reset,
                       test, floorplan, derived sizes and margins, sign-off
``interface.rst``      ports, record and beat formats, register-visible behaviour,
                       reset at the ports, ordering and collisions
``integration.rst``    system reset rule, fabric and sequencer obligations, physical
                       integration
``design_review.rst``  findings of the architecture review, their fixes and coverage
=====================  ===============================================================
