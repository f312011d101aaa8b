Run 28: copies of dropped words by place, and a leaner flow
==========================================================

Sources: a clean clone of commit cd7fade at twelve threads, synthesis to
GDS (``make signoff``). Its sign-off failed on clock slew, and the final
stage and the sign-off ran again in the same folder at commit 04966b6, whose
only stage input that differs is the timing ECO (``flow/eco.tcl``,
``flow/eco.mk``), so every stage up to routing was up to date.

Cause
-----

Release 1.3 named the copies of markers dropped in a lane reset by a range
of tags. With one-burst epochs the tags repeat every four bursts, so good
bursts whose tags fell in the range within 14 cycles of the report were
dropped (bench run ``reset_repeat_tags``, 8,718 of 22,563 required bursts
lost on b66896e), and a payload word with the marker pattern in the reset's
last words put its tag into the range (``reset_payload_marker``, 878 of
9,408). Release 1.3's layout also failed ``make floorplan-final``: 10,742
um2 of routed cells, 1.22 times the outline's figure of 8,830 um2.

Fix
---

Commit cd7fade: every lane reset ends with a report of the write count at
which the lane stopped storing and the number of words that it dropped. The
deskew counts each lane's reads from the last burst start (its place), so it
knows which places the reset lane lost, and every other placed lane drops a
marker at one of those places, whatever its tag. The tag range stays for a
lane without a place and is checked on the head register. Tags 128 apart are
told apart by place, and a placed lane drops a discarded tag only near its
place. Commit a631d55: the scan-enable tree is built from clusters of 24
pins on BUFx4f before the repair, and the hold repair closes small gaps with
HB1xp67.

.. list-table:: Bench runs (required bursts lost, ``EB_DEPTH`` 14)
   :header-rows: 1

   * - Run
     - b66896e
     - cd7fade
   * - ``reset_repeat_tags``, reset lane leading
     - 3,841 of 7,540
     - 0 of 7,540
   * - ``reset_repeat_tags``, reset lane lagging
     - 1,821 of 7,498
     - 0 of 7,498
   * - ``reset_repeat_tags``, two resets
     - 3,056 of 7,525
     - 0 of 7,524
   * - ``reset_payload_marker``
     - 878 of 9,408
     - 0 of 9,408

At ``EB_DEPTH`` 24 every run of ``make bench`` passes, ``double_loss`` too.
At 14 every run passes but ``double_loss`` (3 of 900, listed). The review
harness of the reset range review, run again on cd7fade: payload patterns 0
of 720 cases (was 406), lagging lane 0 of 2,160, long bursts 0 of 720, ±100
ppm 0 of 432, two resets 1 of 1,440 (listed as ``deskew_second_reset``),
core reset during a lane reset 1 of 1,008 and tags crossing 255 with core
resets 2 of 360 (the tag fallback, listed as ``deskew_unplaced_reset``). Its
model of the epochs fails a check in 531 and 156 cases of two families where
a burst that may be lost ends an epoch, which the harness cannot follow; the
project's bench has that model.

Flow
----

Synthesis gave 64,701 cells (14,381 flops, 8,817 um2 of cells), against run
27's 64,214 (14,185 flops, 8,773 um2). The cells by stage, in um2, against
run 27 and against run 27's RTL with the new flow alone (rebuilt from run
27's floorplan through global route):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 27
     - Run 27's RTL, new flow
     - Run 28
   * - placement
     - 10,053
     - 9,849
     - 9,963
   * - global route
     - 10,742
     - 10,517
     - 10,626

At global route setup stood at -35.4 ps (TNS -2.5 ns), on the new
``copy_after`` path from a report's gap through the places into another
lane's ``head_dead``. Detailed routing took 47 minutes and ended with no
violation. Routed, setup was -13.9 ps before the ECO (TNS -0.09 ns), which
swapped 238 cells to SLVT for setup and 4 to RVT for hold; the flow's report
then reads +5.6 ps setup and +10.6 ps hold.

Sign-off
--------

The first sign-off at cd7fade failed only on clock slew::

    FAIL  clocks       38 of 40 items passed, 720 s
            fail slew/func/TT: 62.101 ps (at most 60), u_reassembly.g_frame[10].tail[4]_reg/CLK; 16 of 14381 pins over
            fail slew/shift/TT: 62.101 ps (at most 60), u_reassembly.g_frame[10].tail[4]_reg/CLK; 16 of 14381 pins over
    SIGNOFF FAIL haddock_obr (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The 16 registers sit behind one clock gate clone, an ICGx3, 90.6 ps at SS.
The ECO loads SS and FF only, so commit 04966b6 has it swap the driver of
every register clock pin at 84 ps or more at SS to SLVT before its setup and
hold rounds (34 pins behind 3 drivers)::

    [INFO FLW-0994] ECO clock slew: 34 register clock pins at 84 ps or more at SS, 3 of 3 drivers to SLVT.

The second sign-off, at 04966b6 in the same folder, ended in::

    SIGNOFF PASS haddock_obr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check passed against run 27's figures (cell area 10,626 against
10,742 um2, 64,701 synthesized cells against 64,214), so the record was not
written again. Figures: setup +5.6 ps (func, SS), hold +8.9 ps (FF, shift),
worst register clock slew 58.1 ps at TT, cell area 10,626 um2 (59.2%),
100.3 mW on the workload at TT, IR drop 1.29%, coverage 100% of lines and
branches (99.6% of branches by the design's own bench), mutants 27 of 30 and
17 of 20 (26 and 16 by the design's own bench). The survivors are counter
bit 18 (31), ``in_step``'s arming (32), the tag fallback's merge of two first
tags (14), the count of dropped words on a lane gap (100), and a select bit
and an OR of lane 3's next-marker select (103, 106).

The project's checks passed but one: clock report (``core_clk`` 205.5 to
284.9 ps at SS, skew 79.4 ps against 80; 115.3 to 181.0 ps at FF, skew 65.7;
cfg_clk's mean 22.4 ps below core_clk's), Gray buses, SLVT share 0.3%, the
pin plan (708 pins), the four-state reset simulation. The scan shift check
first failed on the ECO's SLVT clock gate::

    SCAN_SHIFT FAIL: ICGx3_ASAP7_75t_SL output GCLK has no function

It modelled only the LVT clock gates with the written ICG model. At commit
6a6f46a it takes every flavor, and it then shifted a pattern through all 16
chains (1,324 cycles). ``make floorplan-final`` failed on utilization::

    FAIL utilization: 10626 um2 of cells against FLOOR_CELL_AREA of 8830, so the outline needs a new figure

The outline cannot take a new figure: the specification's limit fixes the
die at 241.65 x 162.27 um, which the first synthesis's 8,830 um2 sized at
54%. With its scan flops the netlist now holds 9,865 um2 at the floorplan,
so the starting utilization there is 56.8%, and the flow adds 8% more by
routing. The flow change took 225 um2 off release 1.3's RTL, and the new RTL
put 109 um2 back, so the routed area misses the bound by 30 um2 (listed).

``make views`` in the same folder at 6a6f46a made and read back every view
in 1,184 s (``PINS PASS: 708 pins equal to the plan``, ``ARCS PASS: 324
port groups and arcs in 4 models``). 133 drivers have no parasitics in the
read-back sessions (146 in run 27's views); they were not traced.

The release bars (``signoff run ... --release``) were not run.

Left unchecked
--------------

Neither a core reset with repeated tags or payload patterns nor stray words
before a lane reset is in any bench run (listed). Mutant 100, the count of
dropped words taken on every lane edge instead of every valid word, survives,
because no bench run has a gap on a lane in its reset.
