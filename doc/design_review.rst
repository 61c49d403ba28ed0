==================================
Mazaruni-EBP design review
==================================

The architecture was reviewed against the requirements before design work, by
reviewers who had no part in it. They worked concrete cases through it and
recomputed its budgets, and reported only faults they could show with a
failing case. Every fault was fixed in the specification. The table lists each
finding with its failing case, severity, fix and the test or run that covers
it. Runs that do not exist yet are marked with the point in the flow at which
they are planned.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A single-row bag in a slot that last held another bag drains with that
       bag's bias sum, because the slot's sum was captured at the final test
       and the row's own bias was added only afterwards. A multi-row bag loses
       the bias of its final row.
     - high
     - The final row takes the bias sum from the bias-sum adder's output,
       which includes its own bias. The first row of a bag adds to +0.0, and
       the final row writes no bias sum back.
     - ``+test=single`` (single-row bags in reused slots),
       ``+test=random`` (multi-row bags with nonzero biases)
   * - DR-2
     - Two single-row bags returning together on both ports finish 9 cycles
       apart. One drain capture register is overwritten by the second bag
       while the first is still draining, so its later beats leave with the
       wrong sample, table and bias sum.
     - medium
     - Each final row carries its sample, table and bias sum down the
       pipeline with its beats.
     - ``+test=single`` (two single-row bags 9 cycles apart, identifiers and
       bias checked)
   * - DR-3
     - With 16 FIFO entries, any stage added to the reservation loop leaves
       fewer than 8 free entries for the final row two places behind, so
       back-to-back single-row bags take 10 cycles a row instead of 9.
     - medium
     - The FIFO holds 8 x ceil(L/9) entries for a loop of L cycles, which is
       24 entries for loops up to 27 cycles.
     - ``+test=workload`` (back-to-back single-row bags, ``row_cycles``
       figure and the goal ``row_cycles_over_plan``)
   * - DR-4
     - At 7 lanes one buffer word is read in two successive cycles, and the
       second write-back restores an element read before the first write,
       losing a product. With whole cycles per beat, 5 to 7 lanes also take
       17 cycles a row rather than 64/LANES + 1.
     - medium
     - ``ebp_pkg`` accepts only 4 or 8 lanes, both within the accepted range.
     - LANES elaboration check in ``ebp_pkg`` (elaboration fails for other
       values), every testbench run at the chosen LANES
   * - DR-5
     - Descriptors and slot state sit behind clock gates opened only by their
       valid signals, so a synchronous reset does not reach them. A descriptor
       keeps its old base, open slots keep their counts, and the next new bag
       waits for a slot forever. At power-up these registers stay unknown.
     - high
     - Every clock gate is enabled while the internal reset is active.
     - ``+test=reset`` (reset in mid-traffic with all descriptors and slots in
       use), four-state simulation (Icarus) after reset, gate-level testbench
       runs in sign-off
   * - DR-6
     - The tile is reset alone with 64 tags in flight. An old row arrives
       after reset with a tag that has been issued again and is summed into
       the new bag. A row cut by the reset leaves its remaining beats to be
       read as a header, so every later row is out of frame.
     - high
     - ``rst_n`` also resets the fabric channels of the tile and the
       sequencer's side of the index stream. The interface specification and
       the integration notes state the rule, and ``err_tag`` is not relied on
       to catch late rows.
     - Interface specification and integration notes, ``+test=reset`` with
       the fabric and sequencer models reset with the block
   * - DR-7
     - The ready and valid outputs are cleared only after the registered
       reset acts, so for up to two cycles after ``rst_n`` falls a port accepts
       beats into logic in reset. A record is lost, a row is cut, or a request
       leaves whose tag is then freed.
     - medium
     - The ready and valid output flip-flops take ``rst_n`` as sampled at the
       port and stay low until the internal reset ends. A transfer in the cycle
       in which ``rst_n`` is first sampled low is discarded.
     - ``+test=reset`` (assertions on every ready and valid output around
       reset, access in the first cycle after reset)
   * - DR-8
     - In shift mode chain data drives the macros' enables and addresses, so a
       128-word macro sees a read and a write of one address about once in
       512 cycles, which the macro model rejects.
     - medium
     - The wrappers hold the read and write enables low while ``scan_en`` is
       high and during reset. Functional operation after shift starts with a
       reset.
     - Scan shift simulation through every chain with the macro models,
       planned for the first full layout pass
   * - DR-9
     - At 0.11 um2 a cell, 50,000 cells give 5,500 um2, but scan flip-flops at
       0.3645 um2 leave less than a NAND2x1 for each other cell. A realistic
       7,000 to 7,300 um2 starts the planned 13,200 um2 core near 65% rather
       than 54%.
     - high
     - The estimate counts flip-flops at 0.3645 um2 and other cells at about
       0.10 um2, for a core of about 16,500 um2 (190 um x 87 um). The outline
       is fixed at RTL freeze from the synthesized area.
     - First-synthesis cell count and floorplan utilization report, planned
       for the first synthesis
   * - DR-10
     - With equal thirds, the middle band holds the four pooling macros and
       the lanes at about 75% while the west band is near 35%. Growth from
       scan, clock tree and repair buffers then takes the middle band past
       80%.
     - medium
     - Each band is sized by its own cell and macro area, so all three start
       at the core utilization.
     - Placement density and band utilization report (runs/), planned for the
       first full layout pass
   * - DR-11
     - The cell table summed to 51,500 rather than 50,000 and had no line for
       hold buffers at macro inputs and scan paths. About 53,500 cells would be
       placed, and LANES chosen on the synthesized count alone overshoots.
     - low
     - The table has a line of 4,500 cells for hold, clock tree and repair
       buffers and sums to 50,000. LANES is chosen on the synthesized count
       plus that line.
     - First-synthesis cell count against the cell budget, planned for the
       first synthesis, and the placed cell count, planned for the first full
       layout pass
