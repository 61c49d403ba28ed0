==================================
Mazaruni-EBP documents
==================================

Mazaruni-EBP is the embedding-bag gather and pooling tile of the
recommendation inference accelerator, hardened flat on ASAP7 at 1.06 GHz. The
table lists its documents by title.

====================================  =========================================================
Document                              Content
====================================  =========================================================
Mazaruni-EBP design specification     design, row pipeline, memories, arithmetic, clocking,
                                      reset, test, floorplan, derived sizes and margins,
                                      sign-off
Mazaruni-EBP interface specification  ports, record and beat formats, register-visible
                                      behaviour, reset at the ports, ordering and collisions
Mazaruni-EBP integration notes        hand-off views, pin map, power, clock and port
                                      budgets, reset and handshake rules, scan, routing
Mazaruni-EBP design review            findings of the architecture review, their fixes and
                                      coverage
====================================  =========================================================

Each flow run that decided something has a short run record of its own, which
the documents cite by its title.
