========================
Own checks on bad inputs
========================

1. Run
======

Each check that the project writes for itself was run once on a good input
and once on a bad input that it must reject, on 2026-12-20 between 08:07 and
08:30 UTC. The scripts were those of commit ac5154a, exported with
``git archive`` into a scratch copy outside the repository, so that no check
wrote into the checkout or into the layout runs under ``build/``. HEAD moved to
0a9f573 during the runs, which changes no file under ``tests/``, ``flow/``,
``rtl/`` or ``constraints/``.

The copy had ``build/platform`` linked to the generated platform, and the
results, reports and objects of ``build/ebp`` copied in. That layout run was
still in detailed routing. The following files of it were used.

======================  ================  ================================
File                    Written (UTC)     MD5
======================  ================  ================================
``3_place.odb``         2026-12-20 07:33  6bc8ad353fb0d5ffd1cdd90fa4eb161e
``4_cts.odb``           2026-12-20 07:38  2dddcd4946179aeccefb2a6efb27787a
``scan_chains.txt``     2026-12-20 07:34  3a5a6af547d4ebb6498ba7ea577d0b56
======================  ================  ================================

The chain list is written by the clock tree stage, so it belongs to
``4_cts.odb`` and the scan shift was judged on that database. Every bad input
is a scratch copy of a good one, made by a short OpenROAD or Python edit. The
checks were started as follows, from the root of the copy.

::

   bash tests/fourstate/run.sh
   SCAN_ODB=build/ebp/results/4_cts.odb bash tests/scan/run.sh
   make vt-share CHECKS_THREADS=1 CHECK_DB=build/ebp/results/3_place.odb
   CHECK_ODB=build/ebp/results/3_place.odb openroad -exit -no_init flow/checks/check_floorplan.tcl
   CHECK_ODB=build/ebp/results/4_cts.odb openroad -exit -no_init flow/checks/clock_report.tcl
   openroad -exit -no_init flow/checks/synth_timing.tcl
   python3 flow/checks/stage_margins.py --reports <folder> --signoff <folder>/report.json
   python3 flow/setup/check_platform.py --platform <copy of build/platform/asap7>

The OpenROAD runs had ``FLOW_VARS``, ``RESULTS_DIR``, ``REPORTS_DIR`` and
``SDC_FILE`` set as in the make recipes. The bad inputs were passed through
``RTL_DIR``, ``SCAN_CHAINS``, ``SCAN_NETLIST``, ``CHECK_DB`` and ``CHECK_ODB``.
The make targets ``check-floorplan``, ``clock-report`` and ``stage-margins``
were not used, because their prerequisites are stage databases and the
platform, whose rules would start the flow in the copy. Their recipe commands
were run instead.

2. Results
==========

Every check that was run passed on its good input and failed with the
expected line on the bad input listed for it below.

.. list-table::
   :header-rows: 1
   :widths: 12 18 24 14 32

   * - Check
     - Good input and result
     - Bad input
     - Expected failure
     - Line printed on the bad input
   * - ``fourstate``
     - RTL of ac5154a, ``FOURSTATE PASS``
     - ``rtl/ebp_drain.sv`` with the reset of ``pool_last`` removed
     - ``pool_last`` unknown after reset
     - ``FAIL  pool_last      unknown at 43 of 2187 edges, first at checked
       edge 1``, then ``FOURSTATE FAIL``
   * - ``scan-shift``
     - ``4_cts.odb`` and its chain list, ``SCAN PASS``
     - netlist of ``4_cts.odb`` with SI of ``g_slot[14].sample[14]`` moved to
       the net on SI of ``sample[15]``, so chain 3 skips one stage
     - wrong bits out of chain 3
     - ``FAIL  chain 3        length 1116, 1103 of 1180 bits wrong (0
       unknown), first at bit 0``, then ``SCAN FAIL``
   * - ``vt-share``
     - ``3_place.odb``, 0.00 % SLVT, ``VT SHARE PASS``
     - ``3_place.odb`` with every LVT instance swapped to its SLVT master
       after the SLVT LEF was read
     - SLVT share over 32 %
     - ``FAIL  SLVT share    35.60 % of 49237 cells, limit 32 %``, then
       ``VT SHARE FAIL``
   * - ``check-floorplan``
     - ``3_place.odb``, ``check_floorplan: PASS``
     - ``3_place.odb`` with ``u_tag_tracker/u_tag_ram/u_macro`` turned from
       MY to R0 on the same outline
     - pins facing away from the cells
     - ``FAIL  macro orientation  u_tag_tracker/u_tag_ram/u_macro R0, pins
       east, cells west 2, east 150``, then ``check_floorplan: FAIL, 1
       item(s)``
   * - ``clock-report``
     - ``4_cts.odb``, ``PASS  clock report for 4_cts``
     - ``4_cts.odb`` with ``rclk`` of ``u_tag_tracker/u_tag_ram/u_macro``
       disconnected
     - no arrival at a macro clock pin
     - ``FAIL  clock report: no arrival at 2 pins, first
       u_tag_tracker/u_tag_ram/u_macro/rclk (slow)``
   * - ``stage-margins``
     - stage summaries with two fixtures (section 4), ``STAGE MARGINS PASS``
     - the same with ``setup_wns_ss_ps`` of ``4_cts.summary`` set to -20.0
     - placement loses more than 20 ps
     - ``FAIL  placement: lost 26.8 ps, margin 20.0 ps``, then ``STAGE
       MARGINS FAIL``
   * - ``check_platform.py``
     - copy of ``build/platform/asap7``, ``check_platform: PASS``
     - copy with ``ICG*`` filtered out of ``DONT_USE_CELLS`` at the end of
       ``config.mk``
     - stock dont-use entry removed
     - ``FAIL  DONT_USE_CELLS  removed ['ICG*']``, then ``check_platform:
       FAIL, 1 item(s) loosened or changed``
   * - ``rc-fit``
     - not run (section 4)
     - not run
     - none
     - none

The clock report of the good input gave the following figures, which match
``4_cts.summary``.

======  =========  =====  =======  ======  ======  =========
Corner  Group      Pins   Mean ps  Min ps  Max ps  Spread ps
======  =========  =====  =======  ======  ======  =========
slow    register   8922   355.3    325.5   389.1   63.5
slow    macro      6      356.1    351.6   360.9   9.3
fast    register   8922   200.5    179.4   228.7   49.3
fast    macro      6      199.1    195.3   203.2   7.9
======  =========  =====  =======  ======  ======  =========

3. Further bad inputs
=====================

Further bad inputs were run to reach other branches of the same checks. The
first four were rejected as expected. The last five passed, and are
explained below the table.

.. list-table::
   :header-rows: 1
   :widths: 14 40 10 36

   * - Check
     - Bad input
     - Result
     - Line printed
   * - ``scan-shift``
     - chain list with ``g_slot[14].sample[15]`` dropped from chain 3
     - FAIL
     - ``FAIL  chain list     chain 3 declares 1116 flops and lists 1115``
   * - ``clock-report``
     - ``CHECK_ODB`` naming a file that does not exist
     - FAIL
     - ``FAIL  clock report: no database in CHECK_ODB``
   * - ``stage-margins``
     - fixture folder with the ``setup_wns_ss_ps`` line deleted from
       ``3_place.summary``
     - FAIL
     - ``FAIL  placement: no setup_wns_ss_ps in
       margins/missing/3_place.summary ('setup_wns_ss_ps')``
   * - ``check_platform.py``
     - copy with the M3 resistance in ``setRC.tcl`` lowered from 3.63251E-02
       to 3.00000E-02
     - FAIL
     - ``FAIL  RC M3 resistance  stock 0.0363251, generated 0.03``
   * - ``scan-shift``
     - chain list with members 600 and 601 of chain 3 swapped
     - PASS
     - ``SCAN PASS``
   * - ``scan-shift``
     - ``3_place.odb`` with the chain list of ``4_cts.odb``
     - PASS
     - ``SCAN PASS``
   * - ``clock-report``
     - ``4_cts.odb`` with ``wclk`` of ``u_tag_tracker/u_tag_ram/u_macro``
       disconnected
     - PASS
     - ``PASS  clock report for 4_cts_cut``
   * - ``clock-report``
     - ``3_place.odb``, which has no clock tree
     - PASS
     - ``PASS  clock report for 3_place``
   * - ``check_platform.py``
     - copy with the SLVT FF Liberty files of AO and INVBUF added to
       ``LIB_FILES`` and the SLVT LEF to ``ADDITIONAL_LEFS``
     - PASS
     - ``check_platform: PASS, the set-up only removes or tightens``

The scan shift does not check the order of the chain list. ``write_netlist.tcl``
compares only the members and the count of each chain with the database, and
the simulation takes only the lengths from the list. A shift through
identical inverting stages cannot see the order. Against ``3_place.odb``,
which was stitched by location before the clock tree, 45 of the 8922 listed
flops stand at their listed position and 2180 lie on another chain, yet the
check passed. A chain list that does not match the netlist is therefore not
caught by any own check.

The clock report counts a macro clock pin only when its Liberty port has
``is_register_clock`` set. In ``fakeregfile_64x64.lib`` and
``fakeregfile_128x64.lib`` that holds for ``rclk`` alone, so the report
measures 6 macro pins rather than 12, and a ``wclk`` left off the tree passes.
On ``3_place.odb`` the script declares the tree built and propagates the clock
through the bare nets. That gave a mean register insertion of 9196.5 ps and a
spread of 8103.9 ps at SS, and the check passed, because it sets no bound on
insertion or spread.

``check_platform.py`` folds the flavour tag out of every path before it
compares a variable with the stock one and drops repeated paths. An SLVT
Liberty file therefore reads as the LVT or RVT file already listed, and the
SLVT LEF is accepted as the file that a second flavour brings. ``VT_LIST``
stayed ``LVT RVT``, so the check reported SLVT as excluded while SLVT
libraries were on the list.

None of the checks was changed during these runs.

5. Changes after the runs
=========================

Two of the three weaknesses were mended, and each mended check was run again
on the bad input that it had passed, on 2026-12-20 after 08:40 UTC.

The clock report now measures every macro pin whose Liberty port is a clock,
which gives 12 macro pins, and when run alone it checks the tree targets of
the design specification (section 5.1). On the global-routed database of run
Layout 3 it passed with 396.7 ps insertion and 63.3 ps skew at SS. On
``3_place.odb`` of that run it failed:

::

   FAIL  clock_insertion_slow_ps        9196.5 ps, limit 450 ps
   FAIL  clock_skew_slow_ps             8103.9 ps, limit 80 ps
   FAIL  clock report for 3_place: 5 figures over their limits

``check_platform.py`` now rejects any file or cell of a Vt flavour outside
``VT_LIST``, in every variable. With the SLVT FF Liberty file of the SIMPLE
cells added to ``LIB_FILES`` and the SLVT LEF to ``ADDITIONAL_LEFS`` it
printed the following, and it still passes on the generated platform.

::

   FAIL  flavour files  outside ['LVT', 'RVT']: ['ADDITIONAL_LEFS: .../asap7sc7p5t_28_SL_1x_220121a.lef', 'LIB_FILES: .../asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz']
   check_platform: FAIL, 1 item(s) loosened or changed

The scan shift still takes only the chain lengths from the chain list, and
the order of the list is not compared with the netlist. The shift itself runs
on the netlist's own stitching, so every chain of the database is exercised,
but the list is not a verified record of the order. This stays open.

4. Not shown
============

``rc-fit`` was not run. It needs a routed database, and
``build/ebp/results/5_2_route.odb`` did not exist while these runs were made.

``stage-margins`` has no complete real input yet. On the real summaries alone
it failed, as it must, on the missing detailed-route summary and sign-off
report. Its good input therefore used two fixtures. ``5_2_route.summary`` is
a copy of ``5_1_grt.summary`` (+5.4 ps), and ``report.json`` holds only
``setup_slack_func_ss_ns`` of 0.0054. The figure name follows the pattern that
the script reads and was not compared with a report of the sign-off command,
of which none exists. The synthesis figure (+27.2 ps) came from
``synth_timing.tcl`` run in the copy on ``1_2_yosys.v``.

The scan shift was judged on ``4_cts.odb`` only. It was not run on a routed
or final database.
