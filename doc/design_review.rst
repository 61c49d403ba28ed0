==================================
Mazaruni-EBP design review
==================================

1. Findings
===========

The architecture was reviewed against the requirements before design work,
in a review kept apart from its writing. The review worked concrete cases
through it and recomputed its budgets, and reported only faults it could show
with a failing case. Every fault was fixed in the specification. Findings DR-12 to
DR-14 were found later by reading the architecture after the RTL was written.
DR-12 was fixed in the RTL, and the documents were brought up to date for all
three. The later changes to the plan (4 lanes, output credits, two drain
contexts, one issue every two cycles, two requests per port, the bag tracker
in the middle band, facing macro columns and the tag held to the last data
beat) were reviewed in the same way, against the requirements and the plan
alone, and the review found the four faults DR-15 to DR-18. Each was then
checked against the RTL, the macro LEF and the flow. In every case only the
documents were wrong, and they were corrected to state what the design does.
DR-17 was closed by the measurements of run Layout 4. The plan of ECO 1 was
reviewed in the same way, against the requirements, the design specification
and the interface specification alone, before the ECO was run on the
database, and the review found the ten faults DR-19 to DR-28. A first trial of
that plan on the database of run Layout 5 then confirmed DR-22, so the method
of ECO 1 was changed, and the documents state the new method. The table
lists each finding with its failing case, severity, fix and the test or run
that covers it. Bench runs are named by their plusargs, and runs of the flow
by their run record.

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
     - The final row takes the bias sum from the bias-sum adder's output in
       cycle 7, which includes its own bias. The first row of a bag adds to
       +0.0, and the final row writes no bias sum back.
     - ``+test=single`` (multi-row bags on every slot, then single-row bags
       into the reused slots), ``+test=random +seed=1`` and
       ``+test=random +seed=2`` (multi-row bags with nonzero biases),
       ``+test=vectors``, and the sign-off fault that leaves the final row's
       own bias out, which ``+test=single+rowswitch`` fails
   * - DR-2
     - Two single-row bags returning together on both ports finish 9 cycles
       apart. One drain capture register is overwritten by the second bag
       while the first is still draining, so its later beats leave with the
       wrong sample, table and bias sum.
     - medium
     - The drain has two context registers (sample, table, bias sum), which
       final rows take in turn, and each final row carries the 1-bit index of
       its context down the pipeline. Rows pass the arbiter one at a time, so
       at most two final rows are in the drain.
     - ``+test=single`` (pairs of single-row bags started together on both
       return ports, identifiers and bias checked), and the sign-off fault
       that plants one context. At 4 lanes one context still drains
       correctly (design specification, section 2.3), so the fault is planted
       at 8 lanes, where ``+test=single+rowswitch`` fails on it.
   * - DR-3
     - With 16 FIFO entries, any stage added to the reservation loop leaves
       fewer than 8 free entries for the final row two places behind, so
       back-to-back single-row bags take 10 cycles a row instead of 9.
     - medium
     - The FIFO holds 8 x ceil(L/R) entries for a loop of L cycles and rows
       R cycles apart. Every row reserves at its grant, so L is 23 cycles at
       8 lanes and the FIFO has 24 entries, which covers loops up to 27
       cycles at 8 lanes and 51 at 4.
     - ``+test=workload`` (back-to-back single-row bags,
       ``bench_row_cycles`` = 17 at 4 lanes, goal ``row_cycles_over_plan``
       at 0), ``+test=full+identity`` (the ``identity`` part sends at least 24
       pooled beats in the 26 cycles after a long ``pool_ready`` stall with
       three vectors waiting; the ``full`` part finishes only one bag in its
       stall, so its own burst check does not apply)
   * - DR-4
     - At 7 lanes one buffer word is read in two successive cycles, and the
       second write-back restores an element read before the first write,
       losing a product. With whole cycles per beat, 5 to 7 lanes also take
       17 cycles a row rather than 64/LANES + 1.
     - medium
     - ``ebp_pkg`` accepts only 4 or 8 lanes, both within the accepted range.
       Any other value sizes the lane arrays at zero.
     - LANES elaboration check in ``ebp_pkg`` (elaboration fails for other
       values), every bench run at ``LANES`` = 4
   * - DR-5
     - Descriptors and slot state sit behind clock gates opened only by their
       valid signals, so a synchronous reset does not reach them. A descriptor
       keeps its old base, open slots keep their counts, and the next new bag
       waits for a slot forever. At power-up these registers stay unknown.
     - high
     - Every one of the 85 clock gates is enabled while the internal reset is
       active.
     - ``+test=reset`` (reset in mid-traffic with every descriptor and slot in
       use, then tables read as unconfigured), four-state simulation (Icarus)
       after reset, the gate-level testbench runs of sign-off, and the
       sign-off fault that opens no clock gate in reset, which
       ``+test=reset`` fails
   * - DR-6
     - The tile is reset alone with 64 tags in flight. An old row arrives
       after reset with a tag that has been issued again and is summed into
       the new bag. A row cut by the reset leaves its remaining beats to be
       read as a header, so every later row is out of frame.
     - high
     - ``rst_n`` also resets the fabric channels of the tile and the
       sequencer's side of the index stream. The interface specification
       (section 11.6) and the integration notes (section 5.4) state the rule,
       and ``err_tag`` is not relied on to catch late rows.
     - ``+test=reset`` with the fabric and sequencer models reset with the
       block
   * - DR-7
     - The ready and valid outputs are cleared only after the registered
       reset acts, so for up to two cycles after ``rst_n`` falls a port accepts
       beats into logic in reset. A record is lost, a row is cut, or a request
       leaves whose tag is then freed.
     - medium
     - The ready and valid output flip-flops take ``rst_n`` as sampled at the
       port and stay low until the internal reset ends. A transfer in the cycle
       in which ``rst_n`` is first sampled low is discarded.
     - ``+test=reset`` (every ready and valid output checked around reset, a
       one-cycle reset followed by an access in the first cycle after it)
   * - DR-8
     - In shift mode chain data drives the macros' enables and addresses, so a
       128-word macro sees a read and a write of one address about once in
       512 cycles, which the macro model rejects.
     - medium
     - The wrappers gate the read and write enables combinationally with
       ``scan_en`` and the ``rst_n`` port, so both are low during shift and
       while ``rst_n`` is low, also from a random power-up state. Functional
       operation after shift starts with a reset of at least two cycles.
     - Scan shift simulation through every chain with the macro models on
       the routed database. ``+test=reset`` starts with 1,200 cycles of shift
       with random chain data, and sign-off's gate-level run of it fails on a
       wrapper whose enables are gated by ``rst_n`` alone (a sign-off fault).
       The RTL run does not show that fault.
   * - DR-9
     - At 0.11 um2 a cell, 50,000 cells give 5,500 um2, but scan flip-flops at
       0.3645 um2 leave less than a NAND2x1 for each other cell. A realistic
       7,000 to 7,300 um2 starts the planned 13,200 um2 core near 65% rather
       than 54%.
     - high
     - The outline is derived from the synthesized area with flip-flops at
       scan area, 7,272.6 um2 of cells and 1,638.6 um2 of macros, which gives
       a core of 16,502 um2 (die 193.75 um x 88.29 um) at 54.0%. This
       outline is frozen with the RTL at commit 2205abb.
     - run Layout 2 for the area and the starting utilization of 54.0%
   * - DR-10
     - With equal thirds, the middle band holds the four pooling macros and
       the lanes at about 75% while the west band is near 35%. Growth from
       scan, clock tree and repair buffers then takes the middle band past
       80%.
     - medium
     - Each band is sized by its own cell and macro area, so all three start
       at the core utilization.
     - run Layout 2, bands at 55.1%, 54.4% and 54.9% after placement. The
       bands after the clock tree are not yet recorded.
   * - DR-11
     - The cell table summed to 51,500 rather than 50,000 and had no line for
       hold buffers at macro inputs and scan paths. About 53,500 cells would be
       placed, and LANES chosen on the synthesized count alone overshoots.
     - low
     - The budget has a line of 4,500 cells for hold, clock tree and repair
       buffers, and LANES was chosen on the synthesized count plus that line.
       At 4 lanes 51,755 cells were synthesized and 53,488 instances placed
       on the first RTL, and 50,250 and 52,214 on the current RTL.
     - run record Synthesis 1 at both lane counts,
       run record Placement 1, run Layout 2. The cells added by the
       clock tree stage are not yet recorded against the line.
   * - DR-12
     - A tag was freed when its row's header was looked up, so it could be
       issued again while the eight data beats of that row were still owed. A
       fabric that keeps its entry for a tag until the row's last beat then
       saw a request for a live tag, and a 65th row could be put in flight.
     - high
     - The tag stays allocated until the return arbiter takes the row's
       eighth data beat, and the tag table is still read at the header. A
       released tag reaches a request port no earlier than the seventh cycle
       after the ninth beat transfers (interface specification,
       section 11.2).
     - ``+test=tagreuse`` (all 64 tags in flight, gaps after headers and
       between beats), and the fabric model's check in every run, which
       fails on a request for a tag whose row still owes beats or on more
       than 64 rows in flight. It failed on the RTL before the change
       (commit b100f29) and passes from commit 2205abb. The sign-off fault
       that releases the tag at the header again fails ``+test=tagreuse``.
   * - DR-13
     - A reset asserted between the beats of a pooled vector cuts the vector.
       An interaction engine that is not reset with the tile and keeps the
       partial vector joins it to the first vector after reset, which starts
       again at beat 0.
     - medium
     - The interface specification (section 10) and the design specification
       (section 5.2) state that the tile stops sending the vector, holds
       ``pool_valid`` low in reset and starts the next vector at beat 0. The
       integration notes (section 5.4) require the receiver to be reset with
       the tile or to drop a vector without ``pool_last``.
     - ``+test=poolreset`` (five cuts between and at pooled beats, with a
       receiver model that follows the rule and is not reset with the tile),
       passing at commit cf7eaa1
   * - DR-14
     - The arbiter keeps one return port from a row's header to its ninth
       beat, and the other port's ready falls once its two-entry skid buffer
       is full. A fabric that feeds both ports from one shared response queue
       deadlocks when row A on port 0 waits behind row B on port 1, whose
       beats wait for ``ret1_ready``, which waits for the last beat of A.
     - high
     - Once a header has transferred, the fabric delivers the rest of that row
       independently of the other return port, even while that port is
       stalled indefinitely (interface specification, section 5, and
       integration notes, section 5.2). The deadlock argument of the design
       specification (section 2.4) includes the dependency between the
       return ports.
     - ``+test=portstall`` (one return port stalled for over 200 cycles
       while the other delivers a row with long gaps), and the fabric
       model's assertion that a started row never waits on the other port,
       passing at commit cf7eaa1
   * - DR-15
     - The specification let the next row be granted once the eighth data beat
       was taken. At 4 lanes that beat is still in the arbiter register for its
       second half in the next cycle, so a grant in cycle 16 would load row B's
       header over it and corrupt elements 60 to 63 of row A.
     - medium
     - The arbiter makes no grant while its register holds the first half of a
       data beat, so the next grant comes at the earliest in cycle 17,
       64/``LANES`` + 1 cycles after the previous one, and the tag is still
       released at the take of beat 8 in cycle 15. The design specification
       (section 2.4) and the interface specification (section 11.4) now state
       this row boundary.
     - ``+test=workload`` (back-to-back rows, ``bench_row_cycles`` = 17).
       ``+test=single+rowswitch``, whose ``rowswitch`` part returns
       back-to-back rows on alternate ports, each with its own scale and
       bias, checks every element of every vector exactly and fails when two
       grants seen at the return ports are fewer than 17 cycles apart (all
       were exactly 17).
   * - DR-16
     - The plan did not say where ``pool_sample`` and ``pool_table`` of beats
       waiting in the output FIFO come from. With ``pool_ready`` low across
       three back-to-back single-row bags, the third bag writes context 0
       while the first bag's beats still wait, and a port reading the
       contexts would send them with the third bag's sample and table.
     - medium
     - The drain copies the sample and table into a four-entry identity queue
       once a vector, when its first elements are rounded, and the head
       advances as beat 7 is loaded into the output register. The credits
       allow at most three vectors in the queue. The design specification
       (sections 2.3 and 8.2) now describes the queue and derives its depth.
     - ``+test=random +seed=2``, in which the queue holds three vectors for
       298 cycles and the bench checks every beat's sample and table.
       ``+test=full+identity``, whose ``identity`` part completes four to
       six single-row bags of different samples and tables with
       ``pool_ready`` low, checks that three vectors wait, and compares each
       beat's sample and table with its own vector's. The ``full`` part
       finishes only one bag in its stall. The queue figures of
       ``+test=random +seed=2`` come from a Verilator run of commit 2205abb
       outside the sign-off flow, with a probe on the queue pointers and a
       behavioural clock-gate model.
   * - DR-17
     - The specification said that placement pulls the bag tracker next to the
       lanes. The middle band's free area outside the lane channel lies in two
       strips about 66 um apart, and the bag tracker (1,078 um2) fits only by
       filling both or by overfilling the channel.
     - low
     - Closed without a placement guide. The design specification
       (section 7.1) says what is done and measured. In run Layout 4 the
       bag tracker's 7,055 cells spread from x = 29.2 um to 134.6 um (mean
       83.7 um, standard deviation 26.4 um), across the middle band and into
       the west band. Its paths kept far more slack than the block's closest
       paths: +95.9 ps into and out of its flip-flops after placement against
       a block WNS of +20.7 ps, and +35.8 ps on the extracted routed database
       against +3.6 ps, both with the flow's timer. A region would only
       constrain the placer.
     - ``make unit-spread`` on the placed and final databases of run Layout 4
       (record Layout 4, section 5)
   * - DR-18
     - The specification put the signal pins of a ``fakeregfile`` macro on a
       short side. The LEF places every signal pin on M4 at the west edge
       (x from 0 to 0.024 um), which is a long side. The 128 x 64 master is
       8.36 um by 33.6 um, and the 64 x 64 master 8.36 um by 28.0 um.
     - low
     - The orientations were already right, R0 for pins facing west and MY for
       pins facing east. The design specification (section 7.2) now names the
       long side and gives both sizes.
     - Floorplan check on Placement 1 (every macro with its pins towards its
       logic)
   * - DR-19
     - The plan left the ceilings of ``cells_removed`` and
       ``nets_rerouted`` open, to be set from the figures of the ECO run
       itself. An ECO that removed or routed far more than the change needs
       could then not fail either goal.
     - high
     - Both ceilings are derived from the method and fixed in the ECO 1
       sign-off configuration before its release run (design specification,
       section 10.6).
     - Goals of the ECO 1 sign-off in run ECO 1: 0 cells removed (ceiling
       0) and 497 nets rerouted (ceiling 750), both passed (run record
       ECO 1, section 4)
   * - DR-20
     - The comparison kept the frozen clock tree, but the 16 spread
       flip-flops are new sinks on the descriptors' gated clocks, and no kind
       of exception allowed them, so a correct ECO failed the frozen check.
       The exceptions were also to be listed by name before the ECO had
       named any cell.
     - medium
     - The spread flip-flops are excepted by their name pattern, with
       their reason (design specification, section 10.8). A first exception
       list that also named the added cells and the displaced fill failed
       the check, because the comparison counts neither as a change.
     - Frozen check of the ECO 1 sign-off on trial C: the clock tree
       allowed 16 changes, every other item passed once the list held only
       the spread flip-flops (run record ECO 1 trials). In run ECO 1 it
       passed 9 of 9 items (run record ECO 1, section 4)
   * - DR-21
     - The new cells are placed where fill stood, and the plan did not say
       whether that fill counts as moved, added or removed. ``cells_moved``
       at 0 and the exceptions could then not be judged.
     - medium
     - All fill is taken out for the ECO. Every fill cell that no new cell
       covers goes back under its own name and place, the displaced fill is
       listed by name, and new fill is named ``ECO1_FILLER_*`` (design
       specification, sections 10.5 and 10.8).
     - Frozen check of the ECO 1 sign-off in run ECO 1: placement kept, 0
       cells moved, 138 fill cells displaced and not counted
   * - DR-22
     - The setup margin had no basis. The plan put a resynthesized cone of
       about 200 cells on the head record's path without repair, and argued
       from a path slack of an older run. The first trial of ECO 1 confirmed
       the fault with -179.3 ps of setup at the flow's timer after
       extraction.
     - medium
     - The select is a module of its own behind the frozen port net, and the
       frozen, repaired logic is kept. The margin is judged against the path
       slacks through the port bit on the database of run Layout 5. Repair
       may size the new cells and swap the Vt of the new cells and of the
       frozen cells on the paths through them, in place, on placement
       estimates and again on the extraction of the routed ECO database
       (design specification, sections 10.2, 10.3, 10.5 and 10.7).
     - Sign-off setup of trial C: +2.8 ps at SS, a loss of 11.7 ps against
       the 10 ps margin (run record ECO 1 trials). Run ECO 1, with the Vt
       swaps on the extraction: +15.9 ps, a gain of 1.4 ps (run record ECO 1,
       section 4)
   * - DR-23
     - The spread flip-flops' data inputs are new short paths from the head
       record, and the resynthesized cones were to replace cones whose hold
       the frozen flow had repaired, with no hold repair after them.
     - medium
     - The frozen cones are kept, and hold is judged on the ECO database at
       SS and FF in both modes (design specification, section 10.7).
     - Sign-off hold in run ECO 1: +2.4 ps at FF and +15.8 ps at SS in both
       modes
   * - DR-24
     - The new scan links could cross clock leaves with no hold repair, and
       two spread flip-flops per chain can force a link away from any
       flip-flop of its own descriptor's clock.
     - medium
     - Delay buffers go ahead of each scan input that misses hold, and the
       scan shift simulation runs on the ECO netlist (design specification,
       section 10.4). In the trial of the final method such links had down
       to -25.8 ps of hold before the buffers.
     - Run ECO 1: 7 delay buffers ahead of 5 scan inputs, sign-off hold in
       mode ``shift`` +2.4 ps at FF, and the scan shift check on the ECO
       database passed
   * - DR-25
     - Equivalence was to be proved only against the resynthesized netlist,
       so a fault of the resynthesis would reach the database unseen.
     - medium
     - The ECO 1 sign-off also runs its rtl check of the final netlist
       against the patched RTL, which is the design of its configuration,
       and the testbench runs on both netlists.
     - The rtl and equivalence checks and the 24 gate-level items of the
       ECO 1 sign-off passed in run ECO 1
   * - DR-26
     - No bench run resets the block with spread set or makes an access in
       the first cycle after reset, so a spread bit that reset does not clear
       would send the odd rows of an unconfigured table to port 1 unseen.
     - medium
     - New bench runs reset the block with spread set in every descriptor
       and make an access in the first cycle after reset (design
       specification, section 10.4).
     - ``test=spread+spreadtoggle+spreadstall+spreadreset``
   * - DR-27
     - A spread table requests its odd rows on the other port, which a
       fabric that maps each table to one request port cannot serve.
     - low
     - The interface specification (section 4) and the integration notes
       (section 5.2, rule 6) require every address of such a table to be
       served on both request ports.
     - Rule for the parent, not tested in the block
   * - DR-28
     - The wording disagreed with the design. The design specification
       called the select one XOR where it is an AND and an XOR, and gave the
       8,922 ``SE`` loads and 9,013 ``scan_en`` loads of release 1.1 in
       sections 5.1 and 6 with no release named. Its margin table had no
       hold row at SS. The interface specification (sections 3 and 9) still
       called the port field the request port for the table's rows.
     - low
     - The texts are corrected (design specification, sections 5.1, 6,
       10.3 and 10.7, and interface specification, sections 3 and 9).
     - Documents only
