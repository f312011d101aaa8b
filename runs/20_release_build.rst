Run 20: the release 1.1 build, from a clean checkout of main
============================================================

Sources: ``make signoff`` in a clean clone of commit 0a3beaa, started in an
empty build folder at eight threads. ``make final`` made every stage from
synthesis to the ECO and the merged layout in 2 h 59 min, 1 h 44 min of it in
detailed routing; the sign-off run and ``make checks`` followed in the same
recipe. ``make views`` ran in the same folder once the final stage was made,
beside the sign-off run. ``signoff run signoff/haddock_obr.toml --release``
was started beside them as well, against the same record of run 18; it had
not ended when this record was written, and its result is not used. At
commit 1dadf7f, once the record held run 20's figures, ``make signoff`` and
the release bars ran again in the same build folder (Release 1.1 verdicts,
below). The third reset stage's bench, coverage and mutants were
also run on their own before the build, with ``signoff run --only
bench,coverage,mutants`` on the same commit. Runs 18 and 19 are the base of
every comparison.

Changes since run 19
--------------------

- The lanes' read side takes the core reset from a third synchronizer stage
  (commit f555ffc) in place of run 19's kept copy of the second, which the
  crossings check had rejected.
- The clock stage and the ECO free ``scan_en`` between the modes, so that
  shift's case analysis on the scan enable's loads no longer stays in the
  functional constraints of the later stages (commit 46ce094).
- The ECO's margins are in the library's unit (ps). Before, they stood at
  zero.
- The ECO has a slew step (commit 0a3beaa): each net whose slew at SS passes
  290 ps takes the next faster flavor of its driver, and a swap that leaves
  the driver's output under 10 ps of hold slack in either mode is undone. On
  run 19's routed database it took the worst of the 4 pins that failed
  sign-off's 320 ps limit from 340.1 ps to 294.7 ps.
- ``make clock-report-routed`` runs the clock report on the routed database
  before the ECO, with the SPEF that the ECO reads, as part of ``make
  checks``.

Flow
----

The pins, the scan stitch and the clock stage gave the same lines as in run
19::

    [INFO FLW-0907] 708 signal pins placed and fixed from pin_plan.csv.
    [INFO FLW-0909] 708 signal pins fixed from the floorplan, place_pins skipped.
    [INFO FLW-0958] Scan stitch: 13895 flops in 16 chains, 24680 um of scan wire by Manhattan distance.
    [INFO FLW-0962] core_clk_root balanced to a spread of 62.7 ps.
    [INFO FLW-0952] core_clk macro clocks, round 3: latest register 296.6 ps slow, 173.5 ps fast, 0 buffers changed.
    [INFO FLW-0953] Macro clock buffer core_clk_macro_u_reassembly.u_bank1_lo.u_macro BUFx2_ASAP7_75t_L 49.4 ps before the latest register.

Eight of the ten macro clock buffers ended at BUFx4f, one at BUFx3 and one
at BUFx2. Global routing ended with no overflow, and the flow's setup after
its repair was -19.6 ps (TNS -1,179 ps), worse than run 19's -6.1 ps. Read
with global-route parasitics, the worst endpoints are spread over the page
link clock-gate enables behind ``u_reassembly.h1_count_limit`` and
``u_epoch_release.offset`` and the stream registers behind
``m_axis_tready``, each a few ps short; the reset paths of run 18 are not
among them::

    Endpoint                                          Slack
    u_reassembly.g_link[9].u_gate.u_icg/ENA           -14.64
    u_epoch_release.m_axis_tdata[146]_reg/D            -4.44
    u_lane0.head_word[29]_reg/D                        -3.42
    u_epoch_release.m_axis_tdata[151]_reg/D            -2.67

Detailed routing then came out 29.5 ps better, at +9.9 ps before the ECO,
and the ECO swapped no cell for setup. It swapped 4 cells to RVT for hold and
7 slew drivers to SLVT::

    [INFO FLW-0983] ECO setup round 1: 0 endpoints under 5 ps, 0 cells to SLVT.
    [INFO FLW-0984] ECO func hold round 1: 2 endpoints under 10 ps (worst 8.417863628373823 ps), 2 of 2 path cells to RVT.
    [INFO FLW-0984] ECO shift hold round 1: 1 endpoints under 10 ps (worst 6.445649569641887 ps), 2 of 2 path cells to RVT.
    [INFO FLW-0988] ECO slew: 16 pins over 290 ps on 7 nets, 7 drivers to a faster flavor, 0 kept for hold, 0 pins still over.
    [INFO FLW-0987] ECO: 0 cells to SLVT on setup paths, 4 cells to RVT on hold paths.

Sign-off
--------

Every check of the design passed. The record check failed, because
``runs/signoff.csv`` at commit 0a3beaa held run 18's figures, and run 20 has
two more endpoints under the constraints' exceptions::

    PASS  crossings    6 of 6 items passed, 173 s
    PASS  electrical   13 of 13 items passed, 273 s
    PASS  equiv        6 of 6 items passed, 275 s
    PASS  slack        39 of 39 items passed, 281 s
    PASS  clocks       40 of 40 items passed, 1304 s
    PASS  drc          3 of 3 items passed, 3556 s
    PASS  mutants      2 of 2 items passed, 3768 s
    PASS  power        8 of 8 items passed, 4926 s
    PASS  ir           2 of 2 items passed, 5083 s
    PASS  gatesim      24 of 24 items passed, 5176 s
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 1270, recorded as 1268 (within 0.02)
    SIGNOFF FAIL haddock_obr (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Run 19, with its kept reset copy, also had 1,270 excepted endpoints against
run 18's 1,268: the extra register in the core reset's synchronizer is
reached by the reset's bounded paths. Every other recorded figure lies within
2% of run 18's. The check's own message gives a bound of 0.02 while the two
counts are 0.16% apart, so it seems to hold this count to an absolute
difference; that was not looked into further. A change that moves the
figures needs a new record. ``signoff run --record --only
size,placement,routing,power,slack,constrained,exceptions`` on this build
folder (from a second clone of 0a3beaa, so that the record that the running
checks compared with stayed as it was) wrote run 20's figures into
``runs/signoff.csv``; the two bench figures, 200 Gb/s and 0.966 words per
cycle, are unchanged. It passed those 7 checks and ended in ``SIGNOFF
PARTIAL``, as any ``--only`` run does. The sign-off run and the release bars
then ran again against the new record (Release 1.1 verdicts, below).

The project's checks in the same recipe (``make checks``) all passed::

    RESET_XSIM PASS: 12 control outputs known at every one of 256 samples
    GRAY_REPORT PASS: 8 buses, 40 bits, slow corner
    GRAY_REPORT PASS: 8 buses, 40 bits, fast corner
    CLOCK_REPORT PASS: 6 clocks, slow corner          (make clock-report, final database)
    CLOCK_REPORT PASS: 6 clocks, fast corner
    CLOCK_REPORT PASS: 6 clocks, slow corner          (make clock-report-routed, before the ECO)
    CLOCK_REPORT PASS: 6 clocks, fast corner
    VT_SHARE PASS: SLVT 0.0% of standard cells, limit 35%
    SCAN_SHIFT PASS                                   (16 chains, 1266 shift cycles)
    check_floorplan: 7 passed, 0 failed, 0 open      (pin_plan: 708 signal pins on their planned layers and rectangles)

With the sign-off driver on each clock pin, the clock report gives::

    Clock      Sinks   Min ps  Mean ps   Max ps  Skew ps  Result
    core_clk    9760    230.8    259.4    289.1     58.3  pass     (slow)
    core_clk    9760    130.5    154.9    189.5     59.0  pass     (fast)

and the same figures on the routed database before the ECO, which changed
no clock cell. The clock stage aimed the macros at most 70 ps before the
latest register; the routed skew is 58.3 ps at SS and 59.0 ps at FF, 21 ps
inside the 80 ps limit (run 19: 73.0 ps at SS). The Gray buses, from the
report at SS::

    lane2 read      5      128.7       41.5  pass
    lane3 read      5      128.9       47.6  pass
    GRAY_REPORT PASS: 8 buses, 40 bits, slow corner

Release 1.1 verdicts
--------------------

Commit 1dadf7f adds run 20's figures to ``runs/signoff.csv`` and changes the
docs and the picture, and no stage input. In the same build folder, ``make
signoff`` at that commit found every stage up to date by content (the final
stage's key unchanged), ran the sign-off run in 4,961 s and then ``make
checks``, and ``signoff run signoff/haddock_obr.toml --release -j 5 --out
build/flow/signoff_release`` ran beside it::

    PASS  bench        20 of 20 items passed, 2675 s
    PASS  coverage     3 of 3 items passed, 3197 s
    PASS  drc          3 of 3 items passed, 3282 s
    PASS  gatesim      24 of 24 items passed, 4446 s
    PASS  mutants      2 of 2 items passed, 4961 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS haddock_obr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and the release bars::

    PASS  bench        20 of 20 items passed, 8025 s
    PASS  coverage     3 of 3 items passed, 9103 s
    PASS  rtl          6 of 6 items passed, 10126 s
    PASS  gatesim      24 of 24 items passed, 10150 s
    PASS  drc          3 of 3 items passed, 10216 s
    PASS  mutants      2 of 2 items passed, 10386 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS haddock_obr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release run's report marks it as a release run, and it ran with five
cores beside the sign-off run, hence its 10,386 s. Both runs passed all 28
checks that apply, and no check was open in either.

The sign-off run's figures are run 20's: setup +9.9 ps (func, SS), hold
+10.0 ps at FF in both modes, 98.33 mW, IR drop 1.29%. ``make checks`` in the
same recipe passed every check again, with the lines given above (reset
simulation, Gray buses and clock report at both corners, the clock report
on the routed database before the ECO, SLVT share, scan shift, floorplan).

Views
-----

``make views`` made and read back every view in 2385 s::

    GDS_CHECK PASS
    LEF_CHECK PASS
    NETLIST_CHECK PASS    (func: worst setup 9.9 ps, worst hold 34.7 ps; shift: 444.4 ps, 29.0 ps)
    PINS PASS: 708 pins equal to the plan
    ARCS PASS: 324 port groups and arcs in 4 models

The abstract is byte for byte release 1.0's (``cmp`` of run 17's and run
20's ``haddock_obr.lef``): the same outline, 710 pins (708 signal pins and the
two supplies) and obstructions. The views' clock reports, Gray report and
model comparison are in the integration notes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
     - Run 20
   * - signal pins on release 1.0's rectangles
     - 146 of 708
     - 708 of 708
     - 708 of 708, abstract equal to release 1.0's
   * - cells at synthesis (registers)
     - 57,542 (13,915)
     - 57,935 (13,916)
     - 57,542 (13,916)
   * - global route, flow setup after repair
     - -39.8 ps
     - -6.1 ps
     - -19.6 ps
   * - routed, flow setup before the ECO
     - -15.9 ps
     - +8.1 ps
     - +9.9 ps
   * - ECO swaps
     - 197 to SLVT, 33 to RVT by rule, 1 macro clock buffer to RVT
     - none (margins at zero)
     - 4 to RVT for hold, 7 slew drivers to SLVT
   * - worst setup (sign-off, func, SS)
     - +12.1 ps
     - +8.1 ps
     - +9.9 ps
   * - worst hold, func (sign-off, SS / TT / FF)
     - +25.2 / +13.7 / +8.9 ps
     - +30.8 / +21.4 / +1.3 ps
     - +34.7 / +20.2 / +10.0 ps
   * - worst hold, shift (sign-off, SS / TT / FF)
     - +24.7 / +13.7 / +5.5 ps
     - +11.4 / +10.6 / +1.3 ps
     - +30.7 / +18.9 / +10.0 ps
   * - hold endpoints found: clock stage func, clock stage shift, global route
     - not kept
     - 2,499, 15, 85
     - 2,324, 8, 67
   * - cells named as hold cells in the final netlist
     - 2,257
     - 2,598
     - 2,303
   * - electrical (slew at SS)
     - pass
     - 4 pins over 320 ps
     - pass
   * - crossings
     - pass
     - fail (reset copy)
     - pass
   * - core_clk insertion and skew, ideal pin (views, SS / FF)
     - not kept here
     - not made
     - 194.7 to 253.1 ps, 58.4 ps / 114.3 to 173.3 ps, 59.0 ps
   * - Gray buses, worst delay and spread (SS)
     - 129.5 ps, 59.2 ps
     - 116.3 ps, 32.9 ps
     - 128.9 ps, 47.6 ps
   * - power, IR drop VDD / VSS
     - 98.4 mW, 0.99% / 1.29%
     - 98.5 mW, 0.99% / 1.29%
     - 98.3 mW, 0.99% / 1.29%
   * - cell area, utilization
     - 9,950 um2, 57.4%
     - 9,999 um2, 57.6%
     - 9,945 um2, 57.4%
   * - wire length
     - 482,943 um
     - 487,561 um
     - 485,561 um
   * - detailed routing violations by iteration
     - 24,615, 3,501, 2,587, 111, 16, 3, 3, 0
     - 24,172, 3,886, 2,867, 124, 3, 2, 2, 0
     - 24,611, 3,687, 2,882, 178, 8, 1, 1, 0

The worst setup path runs from ``u_epoch_release.offset[0]_reg`` to the
clock-gate enable of page link 70. The worst hold at FF, in both modes, is
``u_reassembly.g_write[1].data[1]_reg`` into bank 1's low macro, at the
ECO's 10 ps margin.

The third reset stage, checked on its own at commit 0a3beaa with ``signoff
run --only bench,coverage,mutants``: bench 20 of 20 items, coverage 956 of
956 lines and 387 of 387 branches, mutants 29 of 30 (the survivor is counter
bit 18, listed) and 20 of 20 control mutants.
