==========================
Mazaruni-EBP run records
==========================

1. Runs
=======

Each run that decided something has a record in this folder. The table gives
the stage each run reached and its figures, at SS in mode ``func`` for setup
and at FF for hold, with the commit of the scripts and RTL that made it. Cell
area counts standard cells without the 1,638.6 um2 of macros. A dash marks a
figure that the stage does not produce. Detailed-route timing is from the
OpenRCX extraction of the routed database.

===================  =======  ================  ===========  ===========  ==========  ==========  ========  ===========  ===========  =========
Record               LANES    Stage reached     Setup WNS    Setup TNS    Hold WNS    Overflow    DRC       Cell area    Instances    Commit
===================  =======  ================  ===========  ===========  ==========  ==========  ========  ===========  ===========  =========
Synthesis 1          8        placement         -1.1 ps      -1.4 ps      -7.5 ps     --          --        9,633.8      70,814       --
Placement 1          4        placement         +16.2 ps     0            -7.9 ps     --          --        7,519.0      53,488       1a3ab41
CTS 1 (trial)        8        clock tree        -22.3 ps     -105 ps      +2.7 ps     --          --        10,984       --           --
CTS 1                4        clock tree        +7.1 ps      0            +10.8 ps    --          --        8,491.6      64,227       c11da1b
GRT 1                4        global route      +4.7 ps      0            +14.8 ps    0           --        8,518.5      64,588       c11da1b
CTS 4 (re-stitch)    4        clock tree        +7.3 ps      0            +13.9 ps    --          --        7,995.5      56,918       9b334f1
GRT 2                4        global route      +4.3 ps      0            +15.0 ps    0           --        8,028.3      57,348       9b334f1
DRT 1                4        detailed route    +20.2 ps     0            +4.9 ps     --          0         --           57,348       9b334f1
Layout 2             4        global route      +5.4 ps      0            +15.0 ps    0           --        7,903.1      56,107       5d791db
Layout 3             4        sign-off          +9.6 ps      0            +9.0 ps     0           0         7,817.0      53,138       b54b660
Layout 4             4        sign-off          +8.7 ps      0            +9.9 ps     0           0         7,718.5      52,660       7506ae2
Layout 5             4        sign-off          +14.5 ps     0            +9.9 ps     0           0         7,689.7      52,588       655f066
ECO 1 trial A        4        ECO stage         -179.3 ps    -11,648 ps   -26.8 ps    --          0         --           --           --
ECO 1 trial B        4        ECO stage         -8.1 ps      --           +3.5 ps     --          0         --           --           --
ECO 1 trial C        4        sign-off, part    +2.8 ps      0            +2.2 ps     --          0         7,702.9      52,678       --
ECO 1 trial H        4        sign-off, part    +15.9 ps     0            +2.4 ps     --          0         7,702.8      52,678       --
ECO 1 clone trial    4        ECO stage, part   +14.5 ps     0            +9.9 ps     0           0         7,689.7      52,588       30ea8fd
ECO 1                4        sign-off          +15.9 ps     0            +2.4 ps     --          0         7,702.8      52,678       4307e17
===================  =======  ================  ===========  ===========  ==========  ==========  ========  ===========  ===========  =========

Hold before the clock tree is measured with ideal clocks and is not repaired
there, so a negative figure at placement is expected. The placement and tree
runs of LANES = 8 were trials that decided the lane count and the macro clock
connection. They were made from working files before those files were first
committed, so they name no commit, and their databases were not kept.
Layout 2 was stopped in detailed routing when the grid was changed (run record
Grid 1). The Layout 3 to Layout 5 rows give the sign-off run after the ECO
stages, with placed cells counted as sign-off counts them (no taps, end caps
or fill). Layout 4 is the layout of release 1.0, and Layout 5 that of
release 1.1. The ECO 1 trials ran the ECO 1 stage from working files on a
copy of the Layout 5 database, and their rows give the stage's own figures
after extraction, except trials C and H, whose setup and hold are from their
sign-off runs on the logic, timing, layout and deck groups (trial H after the
Vt swaps on its extraction). The clone trial rebuilt the frozen database from
a clean clone (commit 12ec738 to the layout, 30ea8fd after it), and its row
gives the sign-off of that database; it was stopped in the ECO 1 stage.
Run ECO 1 is the release run of 1.2, from a clean clone of 4307e17. Its
frozen database repeated every figure of Layout 5, and its row gives the
sign-off of the ECO database.

2. Records
==========

The records are listed in the order the runs were made.

======================================  ==================================================================
Record                                  Subject
======================================  ==================================================================
``synthesis_lanes.rst``                 first synthesis at 8 lanes, and the choice of 4
``placement_first.rst``                 first placement at 4 lanes, bands and closest paths
``cts_first.rst``                       first clock tree, balancing against the clock gates
``cts_macro_clock.rst``                 register-file clock pins on the register tree
``grt_first.rst``                       first global route at 4 lanes
``cts_restitch.rst``                    scan chains stitched again by clock leaf after the tree
``mutants.rst``                         the four surviving mutants and why no input reaches them
``drt_first.rst``                       first detailed route, clean after four repair passes
``rc_fit.rst``                          layer RC fitted to extraction, 500-path correlation (generated)
``grid_ir.rst``                         static drop of the first grid on Layout 2, and the denser grid of Layout 3
``own_checks.rst``                      the project's own checks on good and bad inputs
``layout_third.rst``                    the frozen RTL to GDS, the ECO stages and the sign-off run
``layout_fourth.rst``                   port buffers at placement, repair margins, the clean-clone sign-off
``layout_fifth.rst``                    the ``scan_en`` tree, timing views held to sign-off, release 1.1
``eco1_trials.rst``                     eight trials of ECO 1 on the Layout 5 database, and a clean-clone trial of the release run
``eco1.rst``                            run ECO 1, release 1.2: the frozen database against Layout 5, the ECO database against its goals, the layer RC correlation routed again, the skew of Layout 5
``stage_margins.rst``                   setup WNS of every stage against its margin (generated)
``signoff.csv``                         the sign-off run's main figures (written by ``signoff run --record``)
``route.png``                           the routed layout of Layout 5, streamed from the final GDS
``place.png``                           the placed design of Layout 4
``eco1_cells.png``                      the database of ECO 1 trial C, with its 90 new cells marked
``eco1.png``                            the ECO database of run ECO 1, with its 90 new cells marked
======================================  ==================================================================
