Run 26: the regrouped clock tree
================================

Sources: run 25's build folder, copied up to placement (synthesis,
floorplan and placement of commit 6ff4854, from a clean checkout at twelve
threads), and a clean clone of commit 9327935, whose stage inputs up to
placement are equal to 6ff4854's by content. ``make final`` made the clock
stage, global and detailed routing, the timing ECO and the merged layout at
twelve threads, and ``make signoff`` at commit c852aab (which changes no
stage input) found them up to date and ran the sign-off and the project's
checks. The RTL is run 24's.

Cause
-----

Run 25 failed the project's clock report on ``core_clk`` skew (98.9 ps at SS,
91.0 ps at FF), because a clock gate stood 53 um from its group buffer in the
own tree while another group buffer was 10 um away (run 25's record).

Fix
---

Commit 9327935 moves every leaf cell to the nearest group buffer with room
for it (20 leaf cells), and each group buffer to the middle of its leaf
cells, three times over. The farthest leaf cell now stands 33.0 um from its
group buffer, against 59.3 um.

.. list-table:: core_clk skew, run 25 against run 26 (ps)
   :header-rows: 1

   * - Database and parasitics
     - Run 25, SS
     - Run 25, FF
     - Run 26, SS
     - Run 26, FF
   * - clock stage, placement estimate (spread of the balance)
     - 57.0
     - \-
     - 54.9
     - \-
   * - global route, router's estimate (``make clock-report-grt``)
     - 99.7
     - 93.9
     - 76.6
     - 82.9
   * - routed, extracted (``make clock-report``)
     - 98.9
     - 91.0
     - 66.7
     - 73.6

Run 26's latest registers are those of the epoch release's output buffer,
behind ``core_clk_tree_2_0_3``, which the regrouping moved away from its
parent: at FF its input wire and cell took 69.7 ps at global route. The
global-route estimate was 9 to 10 ps pessimistic on this tree, against 1 to
3 ps on run 25's.

Flow
----

Detailed routing took 56 minutes and ended with no violation. Setup after
the global route's repair was -15.6 ps (run 25: -18.6 ps), and -14.9 ps
routed before the ECO, which swapped 136 cells to SLVT for setup and 6 to
RVT for hold (one shift-mode hold path at -9.5 ps before it).

Next
----

The commit after this run also moves the levels above the groups, each
halfway between its parent and the middle of the leaf cells below it, as when
the tree was built. On run 25's placement its global route reads 66.7 ps at
SS and 60.1 ps at FF, with setup at -13.2 ps after the global route's
repair. It has not been routed.

Sign-off
--------

The first sign-off run at c852aab passed every check but the record::

    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): bench_reset_flush_held_cases_lost, bench_rest_armed_bursts_beyond, bench_rest_armed_cases_over, bench_rest_armed_worst_case_beyond
    SIGNOFF FAIL haddock_obr (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The four figures come from the two sign-off bench runs added after run 25's
record was written (``rest_armed`` and ``reset_flush_held``, all zero). The
sign-off was run again in the same folder with ``--record``, which writes
every figure of the run into ``runs/signoff.csv`` (the record check is then
not applicable), and ended in::

    SIGNOFF PASS haddock_obr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures equal the first run's. Figures of the sign-off: setup +7.2 ps (func, SS, ``burst_count[8]`` to
``g_link[72].value[3]``), hold +1.4 ps (shift, FF, from ``scan_in[14]`` to
``u_epoch_release.buffer_data[0][663]``) and +7.7 ps in func (FF), cell
area 10,146 um2, 98.84 mW on the workload at TT, IR drop 0.99% (VDD) and
1.29% (VSS), 54,395 cells without buffers and ties. Mutants: 28 of 30 and 20
of 20 caught. Mutant 107 (``dead_older``) is caught by ``reset_flush_held``;
mutant 28 (``in_step``'s arming after an abort) survives, although
``rest_armed`` catches an inversion of the first term of the same condition
made by hand.

The project's checks passed: clock report on the final database and on the
routed one before the ECO (``core_clk`` 230.4 to 297.1 ps at SS, skew 66.7;
130.6 to 204.2 ps at FF, skew 73.6; cfg_clk's mean 16.8 ps below
core_clk's), Gray buses, SLVT share 0.2%, scan shift through all 16 chains
(1,287 cycles), utilization 58.0% routed, the pin plan (708 pins), and the
four-state reset simulation. ``make views`` in the same folder made and read
back every view in 2,279 s (708 pins equal to the plan, 324 port groups and
arcs in 4 models).

The release bars (``signoff run ... --release``) were started beside the
first sign-off and stopped, since they would have failed on the same
record figures; they were not run again.
