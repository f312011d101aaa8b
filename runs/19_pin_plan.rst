Run 19: release 1.0's pins from a pin plan, the lanes' reset copy, shift timed behind the clock gates
======================================================================================================

Sources: a clone of commit ab5e878 in an empty build folder, where
``make final`` made every stage from synthesis to the ECO and the merged
layout at eight threads (3 h 21 min, 2 h 1 min of it in detailed routing). The sign-off run
``signoff run signoff/haddock_obr.toml --record -j 12`` and
``make checks`` ran in that folder. The RTL change was checked on its own
branch at commit ff6bcb2 with ``make bench``, ``make latency`` and
``signoff run --only design,bench,coverage,mutants``. Run 18 is the base of
every comparison below.

Pins
----

Run 18 placed its pins with ``place_pins`` after the first global placement,
so 562 of the 708 signal pins moved away from release 1.0's, whose abstract
the top integrates. ``scripts/pin_plan.tcl`` now writes ``flow/pin_plan.csv``
from release 1.0's routed database (``make pin-plan``), and the floorplan
step places and fixes every signal pin from it. ``place_pins`` aborts on an
assertion when a region constraint names a fixed pin, so the pin step
(``flow/place_iop.tcl``) only checks that every pin is fixed::

    [INFO FLW-0907] 708 signal pins placed and fixed from pin_plan.csv.
    [INFO FLW-0909] 708 signal pins fixed from the floorplan, place_pins skipped.
    [INFO FLW-0991] 295 stream output flops held beside their pins.

Release 1.0's scan stitch had moved the 32 scan pins after placement, and the
stitch now leaves them where the plan puts them. The chains still took the
ports in the west-to-east order of their first flops, which put four port
pairs on other clocks than in release 1.0, so each port's domain is now a
setting (``SCAN_PORT_DOMAINS``) taken from release 1.0's chain report.
``make check-floorplan`` fails on any pin off its planned layer or rectangle,
and ``make check-floorplan-probe`` shows it on a copy with one pin moved::

    FAIL pin_plan: m_axis_tlast is at (241.566 28.512 241.650 28.536) on M4, planned at (241.566 28.416 241.650 28.440) on M4
    FAIL pin_plan: rx0_valid is a signal pin that the plan does not hold
    FAIL pin_plan: rx4_valid is in the plan but not in the design
    PIN_PROBE PASS: the moved pin, the unplanned pin and the pin missing from the design all fail the check

The views compare the abstract's pins with the plan (``pins.rpt``). Run once
on release 1.0's own abstract, the comparison gave
``PINS PASS: 708 pins equal to the plan``. ``make views`` was not run on run 19, so the new abstract has not been compared yet. On run 19's routed
database the floorplan check (``make floorplan-final``) reports::

    PASS pin_plan: 708 signal pins fixed on their planned layers and rectangles (pin_plan.csv, 708 pins)

Setup at global route
---------------------

Run 18 reached global route at -39.8 ps with 169 failing endpoints, against
run 17's -5.9 ps. Read with global-route parasitics, 50 of its 60 worst
endpoints start at the core reset synchronizer's last stage, not at the read
pointer::

    Startpoint                           Endpoint                               Slack
    u_core_reset_sync.stage2_reg/QN      u_lane3.head_word[6]_reg/D           -39.79
    u_core_reset_sync.stage2_reg/QN      u_lane3.head_word[28]_reg/D          -36.92
    u_core_reset_sync.stage2_reg/QN      u_lane3.head_word[59]_reg/D          -35.57

The release reaches the deskew's pop through ``read_reset_n``,
``lane_ready`` and ``head_valid``, and so the select of every head register.
On the way it passes the buffer tree that repair builds for the core-wide
reset: on the routed run 18 database two BUFx6f of that tree take it from
365.3 ps at the reset's gate to 442.0 ps. The same
paths set run 18's routed setup before the ECO (-15.9 ps at
``u_lane1.head_word[55]_reg``). The read pointer path that the placement
estimate shows worst, ``u_lane3.read_code[4]_reg`` into the head registers,
was -25.1 ps with global-route parasitics.

The RTL now gives the lanes' read side its own kept copy of the synchronizer's
last stage (``obr_reset_sync``, parameter ``COPY``), which releases in the
same cycle and drives only the four lanes' read-side resets. Bench (22 of 24,
the two listed runs failing as before), latency (12.08 worst), coverage
(956 lines, 387 branches, 100%) and mutants (29 of 30, 20 of 20, the survivor
counter bit 18) were run again on it. In run 19 the worst global-route path
is the read pointer path, and the reset copy's paths follow it::

    Startpoint                                     Endpoint                        Slack
    u_lane3.read_code[4]_reg/QN                    u_lane0.head_word[19]_reg/D     -6.10
    u_lane3.read_code[4]_reg/QN                    u_lane0.head_word[21]_reg/D     -1.58
    u_reassembly.h1_count_limit[6]_reg/QN          u_reassembly.g_link[117].u_gate.u_icg/ENA  -0.63
    u_core_reset_sync.g_copy.stage2_copy_reg/QN    u_lane0.head_word[23]_reg/D     -0.63

Sign-off's crossings check rejects that copy, because the synchronizer's
first stage then feeds two flops::

    FAIL  crossings    5 of 6 items passed
            fail reset/rst_core_n: rst_core_n to u_core_reset_sync.stage1_reg: stage 1 of 2 (u_core_reset_sync.stage1_reg) must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset_sync.g_copy.stage2_copy_reg, u_core_reset_sync.stage2_reg

Commit f555ffc replaces the copy by a third stage behind ``stage2``, so the
lanes' read side leaves reset one cycle after the rest of the core, as after
a lane reset that lasts one cycle longer. It feeds the same few loads, so
the timing gain of run 19 should carry over, but that has not been routed.
``make bench`` passes 22 of its 24 runs with ``abort_backlog`` and
``stray_lead`` failing as before, latency stays at 12.08 core cycles worst,
and the four-state reset simulation passes. Coverage, mutants, equivalence
and crossings on it come with the release run.

The remaining -6.1 ps is clock skew. The lane 3 read pointer sits below the
late quadrant of the tree (launch clock at 288.8 ps) and the lane 0 head
register below an early one (222.7 ps), 66 ps apart, in run 18 as in run 19.
Grouping these registers in the tree was not changed.

Shift mode in the flow
----------------------

The flow held ``scan_en`` at the port in shift. An ASAP7 clock gate with SE
at 1 then passes only the falling edge in OpenSTA, so the clock stage's shift
hold repair, the placed check and the ECO saw no register behind a gate, and
the ECO swapped the 33 port-path cells of the scan inputs to RVT by rule. The
Makefile now writes the flow's shift constraints from the signed-off ones
with ``scan_en`` held at its loads but not at the clock gates
(``flow/scan_enable_loads.tcl``, shared with the timing models), and the
clock stage, the placed check and the ECO read them. The placed check holds
shift to the same checks as func. Its first run failed on the 367 clock-gate
test enables, which stand unconstrained in shift because ``scan_en`` has no
timing there, and the check now accepts those alone::

    CHECK FAIL: shift: Warning: There are 367 unconstrained endpoints. {u_config.u_core.g_counter[0].u_clock_gate.u_icg/SE} ...
    CHECK PASS: shift: no unconstrained endpoint, unclocked register or loop, beside 367 static clock-gate test enables

The clock stage now repairs shift hold with the gated registers timed. The
ECO repairs hold in both modes by slack, swapping LVT cells on each path
under 10 ps to RVT where the functional setup slack keeps 40 ps::

    CTS, func:  [INFO RSZ-0032] Inserted 9 hold buffers.    (run 18: 7)
    CTS, shift: worst hold -5.4 ps before repair, [INFO RSZ-0032] Inserted 15 hold buffers.    (run 18: -0.7 ps, 1)
    [INFO FLW-0984] ECO func hold round 1: 0 endpoints under 10.0 ps (worst none ps), 0 of 0 path cells to RVT.
    [INFO FLW-0984] ECO shift hold round 1: 0 endpoints under 10.0 ps (worst none ps), 0 of 0 path cells to RVT.
    [INFO FLW-0987] ECO: 0 cells to SLVT on setup paths, 0 cells to RVT on hold paths.

Two faults of the flow showed in this run, and both are mended in commit
46ce094, after it. First, ``read_sdc`` adds to the constraints in a session,
so the case analysis that shift puts on the 13,895 ``scan_en`` loads stayed
when the clock stage went back to func. ``4_cts.sdc`` and every later stage
timed func with the flops' SE held at 1. A clock stage made again on run 19's
placement with the fix writes ``4_cts.sdc`` with only the two port case
analyses and gives the same repair figures. Second, the ECO gave
``find_timing_paths`` its slack bounds in seconds where it takes the
library's unit (ps), so its 5 ps setup and 10 ps hold margins have stood at
zero since the ECO was written. That is why the ECO above found nothing under
10 ps while the flow's own routed hold was +1.3 ps. On a copy of run 19's
routed database with clean constraints the fixed ECO gave::

    [INFO FLW-0984] ECO func hold round 1: 1 endpoints under 10 ps (worst 1.338831823183284 ps), 2 of 2 path cells to RVT.
    [INFO FLW-0984] ECO shift hold round 1: 3 endpoints under 10 ps (worst 9.02257435431153 ps), 4 of 4 path cells to RVT.
    [INFO FLW-0987] ECO: 0 cells to SLVT on setup paths, 6 cells to RVT on hold paths.

Macro clocks from the tree
--------------------------

Run 18's tree set the earliest macro clock 83.1 ps before the latest flop at
SS, and the ECO swapped a macro clock buffer to RVT after routing. The clock
stage now sizes each macro's clock buffer down a ladder (BUFx6f to BUFx2),
and moves it one level down the tree if that is not enough, until the macro
lands at most 70 ps before the latest flop at SS and FF, 10 ps inside the
limit. The ECO no longer touches the clock::

    [INFO FLW-0952] core_clk macro clocks, round 0: latest register 295.2 ps slow, 169.2 ps fast, 7 buffers changed.
    [INFO FLW-0952] core_clk macro clocks, round 3: latest register 295.2 ps slow, 169.2 ps fast, 0 buffers changed.
    [INFO FLW-0953] Macro clock buffer core_clk_macro_u_reassembly.u_bank1_lo.u_macro BUFx4f_ASAP7_75t_L 68.6 ps before the latest register.
    [INFO FLW-0953] Macro clock buffer core_clk_macro_u_reassembly.u_bank0_hi.u_macro BUFx3_ASAP7_75t_L 69.2 ps before the latest register.

Six of the ten buffers ended at BUFx3 and four at BUFx4f, none moved down the
tree. A buffer that had to slow down never speeds up again, which ends the
rounds. Bank pairs share the net above their buffers, so resizing one moves
the other, and some macros end up to 10 ps later than the window needs.

The clock report on the routed database before the ECO (``5_route.odb``
with the extracted parasitics that the ECO reads)::

    Clock      Sinks   Min ps  Mean ps   Max ps  Skew ps  Result
    core_clk    9760    215.9    254.7    288.9     73.0  pass     (slow)
    core_clk    9760    122.8    152.0    185.6     62.8  pass     (fast)
    core_clk  earliest 215.9 ps u_reassembly.u_bank1_lo.u_macro/clk   (slow)
    CLOCK_REPORT PASS: 6 clocks, slow corner
    CLOCK_REPORT PASS: 6 clocks, fast corner

The routed skew came out 3 ps above the 70 ps that the clock stage aimed at,
so the 10 ps allowance held with 7 ps to spare. The ECO changed no clock cell,
and the report on the final database is the same.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
   * - signal pins on release 1.0's rectangles
     - 146 of 708
     - 708 of 708
   * - cells at synthesis (flops)
     - 57,542 (13,915)
     - 57,935 (13,916)
   * - global route, flow setup after repair (failing endpoints)
     - -39.8 ps (169)
     - -6.1 ps (2)
   * - routed, flow setup before the ECO
     - -15.9 ps
     - +8.1 ps
   * - ECO swaps
     - 197 to SLVT, 33 to RVT by rule, 1 macro clock buffer to RVT
     - none
   * - worst setup (sign-off, func, SS)
     - +12.1 ps
     - +8.1 ps
   * - worst hold, func (sign-off, SS / TT / FF)
     - +25.2 / +13.7 / +8.9 ps
     - +30.8 / +21.4 / +1.3 ps
   * - worst hold, shift (sign-off, SS / TT / FF)
     - +24.7 / +13.7 / +5.5 ps
     - +11.4 / +10.6 / +1.3 ps
   * - hold repair: clock stage func, clock stage shift, global route
     - 7, 1, 71 buffers
     - 9, 15, 89 buffers
   * - cells named as hold cells in the final netlist
     - 2,257
     - 2,598
   * - core_clk skew before the ECO, SS / FF
     - 83.1 / not measured
     - 73.0 / 62.8 ps
   * - Gray buses, worst delay and spread (SS)
     - 129.5 ps, 59.2 ps
     - 116.3 ps, 32.9 ps
   * - SLVT share
     - 0.3%
     - 0.0%
   * - cell area, utilization
     - 9,950 um2, 57.4%
     - 9,999 um2, 57.6%
   * - wire length
     - 482,943 um
     - 487,561 um
   * - detailed routing violations by iteration
     - 24,615, 3,501, 2,587, 111, 16, 3, 3, 0
     - 24,172, 3,886, 2,867, 124, 3, 2, 2, 0

The worst hold at FF in both modes is the same path, into bank 3's low
macro (``u_reassembly.g_write[3].data[27]_reg`` to ``wd_in[27]``). The
macros' clock now comes later than in run 18, which costs their inputs hold
margin, and the ECO's hold margin stood at zero in this run. The worst hold
at a scan input is ``scan_in[9]``, +11.4 ps at SS and +10.6 ps at TT.

Sign-off's lines, as printed::

    FAIL  electrical   11 of 13 items passed, 562 s
            fail slew/func/SS: 4 pins over; worst _79547_/A 0.3419 ns (at most 0.32), hold10109/Y 0.3401 ns (at most 0.32)
            fail slew/shift/SS: 4 pins over; worst _79547_/A 0.3419 ns (at most 0.32), hold10109/Y 0.3401 ns (at most 0.32)
    PASS  slack        39 of 39 items passed, 570 s
    FAIL  crossings    5 of 6 items passed, 612 s
            fail reset/rst_core_n: rst_core_n to u_core_reset_sync.stage1_reg: stage 1 of 2 (u_core_reset_sync.stage1_reg) must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset_sync.g_copy.stage2_copy_reg, u_core_reset_sync.stage2_reg
    PASS  power        8 of 8 items passed, 4005 s
    PASS  ir           2 of 2 items passed, 5754 s
    PASS  drc          3 of 3 items passed, 5998 s
    PASS  mutants      2 of 2 items passed, 6150 s
    PASS  clocks       40 of 40 items passed, 6280 s
    PASS  gatesim      24 of 24 items passed, 6353 s
    SIGNOFF FAIL haddock_obr (not signed off): 25 passed; failed: crossings, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The other checks passed: power 98.5 mW on the workload, IR drop 0.99% on
VDD and 1.29% on VSS, DRC with no marker in the judged rules, clock slew at
most 54.7 ps, port register skew at most 24.0 ps against 47.1 ps, and
gatesim, equivalence and RTL match on both netlists. The record check is not
applicable in a run that writes the record, and run 19's ``runs/signoff.csv``
was not kept, because its RTL is not main's. The slack figures above come
from ``signoff run --only slack -v`` on the same folder, which repeated the
full run's slack lines.

Not checked in this run: the release bars (``--release``) and ``make
views``, which belong to the release run from a clean checkout. The run was
made in a clone of the branch, not in a clean checkout of main.
