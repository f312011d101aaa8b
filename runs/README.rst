Runs
====

Each run that decided something has a record beside this table. Timing is at
the slow corner from placement parasitics, in ps. Overflow is the global
router's total after its congestion iterations, and the DRC count is the
KLayout deck's markers in rules that stock blocks do not break. Area is the
standard-cell area, taps included, in um2. A dash means the run did not reach
that figure. Hold is with ideal clocks and means little before the clock tree.
The global routes left ``scan_en`` out, because it is unbuffered.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `01 <01_power_grid.rst>`_ power grid against the deck, IR estimate
     - floorplan
     - \-
     - \-
     - \-
     - \-
     - 0 (M3 to M9)
     - \-
   * - `02 <02_place_first.rst>`_ first placement of the full netlist
     - placement
     - -91.1
     - -28,868
     - -14.6
     - 349 tiles (placer)
     - \-
     - 9,077
   * - `03 <03_place_bands.rst>`_ bank row lowered, lanes gathered
     - placement
     - -98.2
     - -31,718
     - -14.6
     - 0 (global route)
     - \-
     - 9,050
   * - `04 <04_place_grid.rst>`_ M5 straps at 2.7 um
     - placement
     - -138.4
     - -37,387
     - -14.6
     - 0 (global route)
     - 0 (M3 to M9)
     - 9,054
   * - `05 <05_head_register.rst>`_ lane head register, two read muxes
     - placement
     - -8.8
     - -170
     - \-
     - \-
     - \-
     - \-
   * - `06 <05_head_register.rst>`_ lane head register, pop in the select
     - placement
     - -58.9
     - -3,074
     - \-
     - \-
     - \-
     - \-
   * - `07 <07_admission.rst>`_ admission from registers, setup repair
     - placement
     - -13.5
     - -100
     - \-
     - \-
     - \-
     - 9,404
   * - `08 <08_scan_stitch.rst>`_ scan chains stitched, ``scan_en`` buffered
     - placement
     - -115.4
     - -27,101
     - \-
     - \-
     - \-
     - \-
   * - `09 <09_clock_tree.rst>`_ clock trees, six trials
     - clock tree
     - -22.2
     - -482
     - -25.8
     - \-
     - \-
     - \-
   * - `10 <10_first_pass.rst>`_ first full pass, whole sign-off run
     - GDS
     - -19.2
     - -179
     - -12.0
     - 0 (global route)
     - 0 (sign-off deck)
     - 11,099
   * - `11 <11_own_tree.rst>`_ stream and gate-enable RTL changes, own core_clk tree, tree-order scan, whole sign-off run
     - GDS
     - -17.4
     - -311
     - -25.4
     - 0 (global route)
     - 0 (sign-off deck)
     - 10,249
   * - `12 <11_own_tree.rst>`_ tree fixes from the trials, shift-mode hold repair (run 11 placement)
     - GDS, no sign-off run
     - -11.2 (routed, flow's own)
     - -122
     - 9.9
     - 0 (global route)
     - \-
     - \-
   * - `13 <13_closing.rst>`_ buffer head by case, tready in the last gate (stopped in detailed routing)
     - global route
     - -17.0 (global route)
     - -66
     - 15.0
     - 0 (global route)
     - \-
     - \-
   * - `14 <13_closing.rst>`_ deskew fixes, closing run from a clean checkout
     - GDS, sign-off run stopped unfinished
     - -14.5
     - -361
     - -5.5 (shift, FF)
     - 0 (global route)
     - \-
     - 10,224
   * - `15 <15_eco.rst>`_ timing ECO by Vt swaps on run 14's routed database, whole sign-off run
     - GDS
     - 11.5
     - 0
     - 2.2 (shift, FF)
     - 0 (global route)
     - 0 (sign-off deck)
     - 10,224
   * - `16 <15_eco.rst>`_ closing run, ``make signoff`` from a clean checkout of 6d45680, SIGNOFF PASS
     - GDS
     - 11.5
     - 0
     - 2.2 (shift, FF)
     - 0 (global route)
     - 0 (sign-off deck)
     - 10,224
   * - `17 <17_release.rst>`_ release run, clean checkout, ``make signoff``, ``make views``, ``--release``
     - GDS
     - 11.5
     - 0
     - 2.2 (shift, FF)
     - 0 (global route)
     - 0 (sign-off deck)
     - 10,224
   * - `18 <18_deskew_fix.rst>`_ deskew fix, macro clock buffer for core_clk's skew
     - GDS
     - 12.1
     - 0
     - 5.5 (shift, FF)
     - 0 (global route)
     - 0 (sign-off deck)
     - 9,950
   * - `19 <19_pin_plan.rst>`_ release 1.0's pins from a pin plan, a reset copy for the lanes' read side, shift timed behind the clock gates, macro clocks from the tree
     - GDS
     - 8.1
     - 0
     - 1.3 (func and shift, FF)
     - 0 (global route)
     - 0 (sign-off deck)
     - 9,999
   * - `20 <20_release_build.rst>`_ release 1.1 from a clean checkout: third core reset stage, the ECO's slew step, ``make views``; sign-off and release bars ``SIGNOFF PASS`` at 1dadf7f
     - GDS
     - 9.9
     - 0
     - 10.0 (func and shift, FF)
     - 0 (global route)
     - 0 (sign-off deck)
     - 9,945
   * - `21 <21_bench_split.rst>`_ testbench in one process per test: bench build from 36 min to 2 min; bench, coverage, mutants and gatesim pass as in run 20
     - bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `22 <22_deskew_eco.rst>`_ deskew fix as a functional ECO on release 1.1's database, by hand: first fix routed clean (646 cells added, 253 removed, 1,455 nets); second fix too large for a cone copy (7,966 cells)
     - ECO routing
     - \-
     - \-
     - \-
     - \-
     - 0 (router)
     - \-
   * - `23 <23_eco_routing.rst>`_ deskew ECO (fourth fix) through make eco on release 1.1's database, changed nets routed with every other net held (952 cells added, 242 removed, 2,359 nets); sign-off found 435 registers not equivalent (one edit fault fixed, 441 still differ) and 196 routing-rule violations against held wires
     - ECO to GDS
     - -61.5
     - -3,914
     - -3.7
     - 0
     - 0 (router), 196 (sign-off routing)
     - 10,026
   * - `24 <24_reset_build.rst>`_ deskew fix and reset changes in the RTL, built from a clean checkout of 51b5328 at twelve threads; sign-off passes 26 checks and fails electrical (27 pins over the slew limit at SS on clock-gate test enables) and record
     - GDS, sign-off
     - +7.1
     - 0
     - +9.2
     - 0
     - 0 (sign-off)
     - 10,060
   * - `25 <25_slew_build.rst>`_ the two slew changes, built from a clean checkout of 6ff4854 at twelve threads; no pin over a slew limit, every sign-off check passes but the pending rows and the record; core_clk skew 98.9 ps at SS fails the clock report; figures recorded
     - GDS, sign-off
     - +8.1
     - 0
     - +10.0
     - 0
     - 0 (sign-off)
     - 10,109
   * - `26 <26_tree_build.rst>`_ the regrouped core_clk tree, from run 25's placement at twelve threads; skew 66.7 ps at SS and 73.6 ps at FF; signed off with ``--record`` as release 1.2, every project check passes; ``make views`` passes
     - GDS, sign-off, views
     - +7.2
     - 0
     - +1.4
     - 0
     - 0 (sign-off)
     - 10,146
   * - `27 <27_reset_range_build.rst>`_ the reset report's range and the ageing sweep, synthesis to GDS from a clean clone at twelve threads; ``core_clk`` skew 55.2 ps at SS and 63.9 ps at FF; signed off with ``--record`` as release 1.3; ``make floorplan-final`` fails on routed cell area (1.22 times the outline's figure); ``make views`` passes
     - GDS, sign-off, views
     - +6.1
     - 0
     - +11.2
     - 0
     - 0 (sign-off)
     - 10,742
   * - `28 <28_place_copies_build.rst>`_ copies of dropped words by place, the scan-enable tree from clusters and the two-step hold repair, synthesis to GDS from a clean clone at twelve threads; sign-off fails on clock slew (62.1 ps at TT), then passes after the ECO gives 3 clock drivers their SLVT twins; ``core_clk`` skew 79.4 ps at SS; ``make floorplan-final`` fails on routed cell area (1.203 times the outline's figure); ``make views`` passes
     - GDS, sign-off, views
     - +5.6
     - 0
     - +8.9
     - 0
     - 0 (sign-off)
     - 10,626
   * - `29 <29_unplaced_reset_build.rst>`_ every lane placed after a core reset with the lanes idle, chained reports of a lane reset twice, and a timing ECO over the 20 worst paths of each short endpoint, synthesis to GDS from a clean clone at twelve threads; sign-off fails on the record only (synthesized cells and wire length against run 27's figures); ``core_clk`` skew 56.3 ps at SS; ``make floorplan-final`` fails on routed cell area (1.240 times the outline's figure)
     - GDS, sign-off
     - +4.4
     - 0
     - +10.9
     - 0
     - 0 (sign-off)
     - 10,949
