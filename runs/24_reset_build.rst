Run 24: the deskew fix and the reset changes, built from RTL
============================================================

Sources: ``make signoff`` in a clean clone of commit 51b5328, started in an
empty build folder at twelve threads. Three earlier builds of this run, each
from a clean clone in its own folder, found the faults that the later commits
mend: commit 6c15741 stopped at the placed check, fd8d2a5 was taken to global
route at eight threads, and 5eeb636 was stopped in detailed routing when a
review of the reset changes showed four faulty cases. This run replaces the
ECO on release 1.1's database (runs 22 and 23): the reset changes touch the
lanes' synchronizers and constraints as well as the deskew, so the layout is
made again from the RTL.

Cause
-----

A lane reset reached the deskew, and through its pops every other lane,
asynchronously: ``lane_ready`` and ``head_valid`` were the output of the
lane's core-side reset synchronizer, which the pin cleared at once. The bench
run ``reset_between_edges`` shows it on release 1.1's RTL in 64 of 64 falls
between two core edges. A lane or core reset that dropped a leading lane's
marker also lost the next good burst, in 184 of 375 lane-reset and 141 of 375
core-reset cases of ``reset_flush`` with resets of 32 to 35 ns.

Fix
---

The lane's read side takes the lane reset through two flops without an
asynchronous clear, and the write pointer and entries clear one lane edge
after the rx reset asserts. A lane reports the tag of a marker dropped in the
last 12 lane edges of its reset in its first entry after it, and the deskew
drops that tag and the seven before it on the other lanes, and every marker
shown while a lane is not ready. The sign-off configuration lists each reset
pin with the synchronizers that it clears, and the lane reset pins have a
zero input delay on ``core_clk``.

Builds
------

The first build of commit 6c15741 had the core and cfg resets asserting
through two flops as well. Its placed check failed::

    CHECK FAIL: func: Warning: There are 6 unconstrained endpoints. u_cfg_reset_sync.stage1_reg/D u_core_reset_sync.stage1_reg/D u_lane0.u_core_reset_sync.stage1_reg/D ...

The reset pins had no launching clock at a data input. The core and cfg
resets went back to their asynchronous assertion, because the bench's
``resets`` and ``reset_sweep`` runs showed the register port answering while
the cfg domain was in reset, and the lane reset pins got the zero input delay.
The build of fd8d2a5 then passed the placed checks, and sign-off's crossings
check on its global placement failed until each reset pin had its own entry::

    fail unlisted/func: 5 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_core_reset_sync.g_delayed.stage3_reg (core_clk), rst_rx0_n (asynchronous) to u_lane0.u_core_reset_sync.stage1_reg (core_clk), ...
    PASS  crossings    11 of 11 items passed, 131 s

The build of 5eeb636 carried the first version of the report. A review of
that RTL (design review, Reset review, R1 to R4) showed that a payload word
with the marker pattern in reset, a random start state and an idle word in
reset each lost bursts, and that a second flop on the cfg side's core reset
flag let the slave take a core access in reset. That build was stopped in
detailed routing, and commit 51b5328 mends all four.

.. list-table:: Flow figures (setup WNS at the slow corner after each stage's repair, ps)
   :header-rows: 1

   * - Build
     - Synthesis cells (flops)
     - Placement
     - Clock tree
     - Global route
   * - fd8d2a5, 8 threads
     - 58,790 (13,952)
     - -1.4
     - +0.6
     - -12.4
   * - 5eeb636, 12 threads
     - 57,819 (13,993)
     - -0.1
     - -9.8
     - -21.3
   * - 51b5328, 12 threads
     - 58,632 (14,036)
     - +3.3
     - -6.1
     - -15.8

Global routing of 51b5328 ended with no overflow (M2 33.9%, M3 31.3% used).
Its worst endpoints after the global route's repair are the top bits of the
event counters (``u_config.u_core.g_counter[11].count[31]``), 19 endpoints
and -81.9 ps in all.

Detailed routing of 51b5328 ended with no violation in 52 minutes at twelve
threads (29.6 GB peak). The timing ECO found 80 endpoints under 5 ps of setup
and swapped 225 cells to SLVT, and 9 cells to RVT for hold::

    [INFO FLW-0983] ECO setup round 1: 80 endpoints under 5 ps, 225 cells to SLVT.
    [INFO FLW-0983] ECO setup round 2: 0 endpoints under 5 ps, 0 cells to SLVT.
    [INFO FLW-0988] ECO slew: 126 pins over 290 ps on 8 nets, 8 drivers to a faster flavor, 0 kept for hold, 109 pins still over.

Sign-off
--------

The sign-off run in the same recipe, at fourteen cores, took 25 minutes::

    SIGNOFF FAIL haddock_obr (not signed off): 26 passed; failed: electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    FAIL  electrical   7 of 13 items passed, 264 s
            fail slew/func/SS: 27 pins over; worst u_slot_check.u_output_gate.u_icg_clone15/SE 0.4584 ns (at most 0.32), u_slot_check.u_output_gate.u_icg_clone12/SE 0.4527 ns (at most 0.32)
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 1262, recorded as 1270 (within 0.02)

Every check of the function passed: bench (20 of 20 items), coverage, mutants
(the bars met, with two new survivors in the deskew, listed), the gate-level
bench on both netlists (24 of 24), equivalence, RTL match, crossings (11 of
11). So did slack at every corner, clocks, routing, DRC, LVS, power and IR
drop. The slew misses are clock-gate test enables and a few gate inputs on 8
nets of 47 to 96 loads, each on one BUFx10 or BUFx12 that the ECO had already
made SLVT. The worst net (``net7929``, 47 loads) feeds the test enables of the
slot check's output gate clones, and clones that timing repair adds after
the last design repair at global route would explain it; that is not
confirmed. Run 20 had 4 pins over the limit on the same flow.

.. list-table:: Run 24 against run 20 (release 1.1)
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 24
   * - synthesis cells (flops)
     - 57,542 (13,916)
     - 58,632 (14,036)
   * - cell area, um2
     - 9,945
     - 10,060
   * - setup, func, SS, ps
     - +9.9
     - +7.1
   * - hold, worst, ps
     - +10.0
     - +9.2
   * - power on the workload, mW
     - 98.3
     - 98.8
   * - core_clk skew, SS and FF, ps
     - 58.3, 59.0
     - 78.5, 75.7
   * - SLVT share
     - 0.0%
     - 0.4%
   * - pins over the slew limit, SS
     - 0
     - 27
   * - excepted endpoints
     - 1,270
     - 1,262

The project's checks passed on the routed database: the clock report at both
corners (``core_clk`` 225.6 to 304.0 ps at SS, skew 78.5 ps against 80), the
Gray report (40 bits at both corners), SLVT share 0.4%, scan shift through
all 16 chains (1,287 cycles), the floorplan checks (57.7% placed) and the
four-state reset simulation. ``make views`` was not run.

.. image:: 24_layout.png

After the sign-off
-----------------

Nineteen of the 27 slew misses are test enables of clock-gate clones. The
clock stage clones a gate onto the gate's own test enable net after the
scan_en tree of the placement stage was built, and no later repair sees
that net, because scan_en is held by case analysis in both modes
(``net7929``: 47 loads on one BUFx12, 391 ps with global-route parasitics).
The other eight are inputs at 320.2 to 322.2 ps on ``net7030``, 96 loads
on one buffer, which stood at 233 ps with global-route parasitics, under
the repair target of 15% below the limit, and came out 38% higher routed.
Commit e0b05b5 splits each test enable net of more than 24 loads after the
cloning, and commit 6facda8 sets the repair slew target 30% under the
limit. The clock stage and the global route of 51b5328 were made again in
run 24's build folder with both changes (the placement kept, which the
Makefile now keys on the margins as well)::

    [INFO FLW-0964] 131 clock gate test enable nets, 19 split with 49 buffers of BUFx4f_ASAP7_75t_L.

.. list-table:: Global route, before and after the two changes
   :header-rows: 1

   * - Figure
     - 51b5328
     - with e0b05b5 and 6facda8
   * - slew at u_slot_check.u_output_gate.u_icg_clone15/SE, ps
     - 391.5
     - 170.4
   * - slew on net7030's loads, ps
     - 232.8 (96 loads)
     - 58.9 (63 loads on a new buffer)
   * - pins over 320 ps (global-route parasitics)
     - at least 7 (the listing was cut at 7)
     - none
   * - buffers added by the global route's design repair
     - 127
     - 317
   * - setup WNS after the global route's repair, ps
     - -15.8 (19 endpoints)
     - -8.9 (12 endpoints)

Detailed routing and the sign-off of this change have not run.

Next
----

The build with the two changes, from a clean checkout to GDS, and its
sign-off. The ``core_clk`` skew
of 78.5 ps leaves 1.5 ps to the target and is worth a look in the same
build. Then the record is written and the sign-off run again, for release
1.2.
