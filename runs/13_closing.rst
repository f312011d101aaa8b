Runs 13 and 14: buffer head, tready, deskew fixes and the closing run
=====================================================================

Sources: run 14 is ``make signoff`` in a clean checkout of commit 35db913,
every stage from synthesis in one build folder at eight threads. Run 13
(commit 015eb50, without the deskew fixes) reached global routing and was
stopped in detailed routing, so that run 14's detailed routing could start,
because two detailed routes do not fit in memory together. A run of commit
500c203, from before the buffer-head change, was stopped in detailed routing
for the same reason and has no record. Run 14's make was stopped after the
final stage, and its sign-off step was run by hand as ``signoff run
signoff/haddock_obr.toml --record -j 13`` at commit 8da07bf, which changes
only the testbench, design.json, the documents and the pending list against
35db913, so no stage input differs. ``make clock-report`` and ``make
floorplan-final`` ran beside it. Detailed routing took 103 minutes (50 in run
11) on a busier machine, and ended with no violation.

Cause
-----

The RTL match of run 11 failed on 124 registers of the release's buffer
tags. The synthesis netlist showed why: the three-entry arrays
``buffer_data``, ``buffer_keep``, ``buffer_last`` and ``buffer_id``, read by
``read_index``, became four-word memories in the synthesis front end (SIZE 4
for an array of three), so the netlist carried a fourth entry of 293 flops
that nothing writes. The keep memory's bit 0 is always one and was dropped,
which renumbered the other keep flops one bit down, so ``buffer_keep[k][0]``
held RTL bit 1.

Setup from ``m_axis_tready`` missed by 17.4 ps in run 11. At placement the
path went through the load enable's buffer tree and then two gates in which
synthesis had merged the head's 3:1 select with the load enable::

    647.2 ^ _57794_/Y (AND2x4_ASAP7_75t_L)
    798.0 v place5743/Y (BUFx10_ASAP7_75t_L)   fanout 42
    850.8 v _65509_/Y (AO221x1_ASAP7_75t_L)
    885.8 v _65512_/Y (OA22x2_ASAP7_75t_L)
    886.0 v u_epoch_release.m_axis_tdata[69]_reg/D    slack 2.9

Fix
---

The buffer head is a case on ``read_index`` with constant indexes, so each
array stays three registers deep (1,517 flops in the release become 1,224).
A sign-off rtl run on the floorplan netlist then passed every item. The head
wires are kept, and the tags' synchronous reset goes into the head and the
load enable, so each stream flop's input is one AO21 on the load select. At
placement the worst tready path rose from +2.9 ps to +36.7 ps and moved to
``read_index``.

The three failing deskew bench runs were fixed in the RTL (``obr_deskew``
and ``obr_lane_front_end``, 33 flops): a reset arms the first-word check, an
overflow with no lane word behind it stores its loss mark in an empty entry,
and a second lost marker is found by word count. The five deskew fault tests
now run in the last sign-off bench run, one after another from power-up.

Results
-------


.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 14
   * - synthesis
     - 59,392 cells (14,159 flops)
     - 60,011 cells (13,903 flops)
   * - routed standard cells, cell area, utilization
     - 63,362, 10,249 um2, 58.2%
     - 64,203, 10,224 um2, 58.2%
   * - hold cells (clock stage + global route)
     - 7 + 92
     - 6 + 95
   * - detailed route
     - 0 violations, 50 min
     - 0 violations, 103 min
   * - worst setup (sign-off, func, SS)
     - -17.4 ps, ``m_axis_tready`` to the stream register, 60 endpoints
     - -14.5 ps, ``sweep_source[1]`` to ``g_link[70].value[4]``, 69 endpoints
   * - worst hold (sign-off)
     - -25.4 ps shift FF, -2.2 ps func FF
     - -5.5 ps shift FF (2 endpoints), -1.2 ps shift TT (1); func passes
   * - core_clk insertion, routed, SS (own clock report)
     - 203.3 to 358.8 ps, skew 155.5 (fails)
     - 209.7 to 287.3 ps, skew 77.6 (passes; FF 118.7 to 195.0, skew 76.3)
   * - rx clocks, cfg_clk
     - at most 300.1 ps; cfg 9.2 ps from core_clk
     - at most 221.5 ps, skew at most 23.3; cfg -15.4 ps
   * - RTL match
     - 124 registers differ
     - passes on the floorplan netlist of commit 017c64f

Sign-off's slack group, in its own words::

    fail setup/func/SS: -0.014508 ns (at least 0), u_reassembly.sweep_source[1]_reg/QN
      to u_reassembly.g_link[70].value[4]_reg/D; 69 of 29931 endpoints miss, by 0.361 ns in all
    fail hold/shift/TT: -0.001216 ns (at least 0), scan_in[14] to
      u_reassembly.g_link[32].value[5]_reg/SI; 1 of 29906 endpoints miss
    fail hold/shift/FF: -0.005455 ns (at least 0), scan_in[3] to
      u_lane2.u_write_sync.stage1[2]_reg/SI; 2 of 29906 endpoints miss

The tready paths now pass (+1.4 ps at the worst stream flop in the
project's own slow-corner timing of the final database). The new worst path
starts at the sweep register and runs through the page-link write logic,
16 gates after the flop, with one select buffered to 60 loads (43.9 ps, then
127.2 ps in the next OA22 on its wire)::

    353.6 v u_reassembly.sweep_source[1]_reg/QN (SDFHx1_ASAP7_75t_L)
    472.1 v place7045/Y (BUFx10_ASAP7_75t_L)   fanout 60
    599.3 v _074864_/Y (OA22x2_ASAP7_75t_L)
   1121.1 ^ u_reassembly.g_link[70].value[4]_reg/D   slack -14.5

The shift-mode hold misses sit on scan inputs that global routing's hold
repair does not see, because it runs under the functional constraints only.

The sign-off run's lines as it printed them, before it was stopped::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 61 s
    PASS  placement    4 of 4 items passed, 64 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  grid         7 of 7 items passed, 96 s
    PASS  crossings    6 of 6 items passed, 184 s
    PASS  equiv        6 of 6 items passed, 289 s
    PASS  parasitics   3 of 3 items passed, 337 s
    PASS  electrical   13 of 13 items passed, 338 s
    PASS  corners      11 of 11 items passed, 340 s
    FAIL  slack        36 of 41 items passed, 341 s
    PASS  lvs          7 of 7 items passed, 396 s
    PASS  macros       11 of 11 items passed, 2231 s
    PASS  bench        20 of 20 items passed, 2509 s
    PASS  power        8 of 8 items passed, 2799 s
    PASS  exceptions   3 of 3 items passed, 2859 s
    PASS  constrained  19 of 19 items passed, 2859 s
    PASS  clocks       40 of 40 items passed, 2859 s
    PASS  sdc          27 of 27 items passed, 2860 s

The sign-off run was stopped before gatesim, rtl, coverage, mutants,
routing, ir, drc, levels, goals, faults and record had ended (their
Verilator builds of the bench took most of its 50 minutes), so it has no verdict and runs/signoff.csv is still run
11's. The lock check was not judged in that build folder; CI runs it.

What failed or went unchecked
-----------------------------

- Run 14's sign-off run has no verdict (see above). The RTL match rests on
  the floorplan netlist of commit 017c64f, and IR drop, DRC, the gray
  report and the views were not run on run 14.

- Run 13 reached global route with -17.0 ps at the enable of
  ``u_reassembly.g_link[60].u_gate.u_icg`` (flow estimate) and was stopped.
  Its clock stage inserted 947 hold cells against run 14's 6, which was not
  looked into.
- The timing ECO stays off. A full detailed route here starts with about
  25,000 violations in its first pass, so the 738,000 that the ECO's
  incremental routing showed on run 10's database suggest that it routed
  every net again on top of the old wires. That was not confirmed.
- The deskew fixes cost 2,839 cells at synthesis (57,172 in run 13 against
  60,011 in run 14), mostly the word-count compare across the four lanes.
