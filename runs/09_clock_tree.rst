Run 09: clock trees
===================

Sources: the detailed placement of each netlist, run through ``make cts`` in
build folders of their own, eight threads. Runs 09a to 09d used the netlist
before the deskew change of the leading-lane case (59,571 cells), runs 09e
and 09f the current one (60,074 cells). Arrivals are at the slow corner with
the clock wires estimated on M5, as the tree builder sees them, from the clock
pin to each flop and macro clock pin. Setup and hold are the flow's own
figures after the repair at the end of the stage, with both corners loaded.

Cause
-----

The first tree, with the gates driving their registers directly and the
macros on the nearest register leaf, reached a mean of 354 ps on
``core_clk``. Three things stood out in its paths::

        83.9 clkbuf_0_core_clk/A
       326.0 clkbuf_leaf_46_core_clk_regs/A (BUFx12_ASAP7_75t_L)
       400.9 clkbuf_leaf_46_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
       428.2 u_reassembly.u_bank2_lo.u_macro/clk (fakeram_256x128)

The port's small driver took 84 ps to reach the first buffer in the middle of
the die, a bank macro on a leaf came 60 ps after that leaf's flops, and the
free registers sat one buffer deeper than the gated ones. Hold repair needed
4,709 cells even with the delay cells freed, 9,077 of the later runs' hold
cells sat on scan inputs (chain neighbors on different leaves), and the rest
at the bank inputs, which need 50 ps of hold.

Fixes and trials
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - core_clk min / mean / max
     - Hold cells
     - Setup, hold after repair
   * - 09a
     - first tree, HB delay cells freed for hold
     - 329 / 354 / 428
     - 4,709
     - -25.7, -43.1
   * - 09b
     - root buffer at each pin, macro buffer at the macro's pin
     - 301 / 328 / 439
     - 8,955
     - -24.7, -84.3
   * - 09c
     - gates below trees of their own (``-balance_levels``)
     - mean 683, 478 delay buffers
     - stopped
     - \-
   * - 09d
     - macro buffer beside the leaf's driver
     - 301 / 321 / 384
     - 9,003
     - -25.4, -26.1
   * - 09e
     - as 09d, current netlist
     - 292 / 344 / 428
     - 8,404
     - -21.9, -25.8
   * - 09f
     - as 09e, free registers' tree joined to the port
     - 268 / 344 / 405
     - 4,552
     - -22.2, -25.8

Run 09b put the macros' own buffers at their pins, fed from the net above
their leaf. The input wires of those buffers slowed every leaf of that net by
up to 100 ps, so 09d puts each buffer beside the leaf's driver. Run 09c let
the tree builder build trees below the gates and balance them, which doubled
the insertion. On the current netlist the tree builder delayed the gates'
tree by one buffer instead, so removing the extra buffer above the free
registers (09f) lowered their arrival but did not narrow the spread. We went
on with 09f, which needed half the hold cells and had the best setup.

At global routing 09f had a worst setup slack of -18.6 ps on a clock gate's
enable (TNS -225 ps) and a hold slack of +14.1 ps. Run 09d on the earlier
netlist had -47.0 ps on the stream outputs at the same stage::

    final |  -46.990 |    -5451.1 |    -5852.5 |    386 | m_axis_tdata[186]

Open
----

The spread between leaves is the tree builder's. Within a leaf the flops land
within 5 ps of each other, and 258 leaves of ``core_clk`` range from 287 to
402 ps. The latest group (about 20 leaves in the east half)
hangs behind one long-wire buffer that drives 20 leaves::

       230.8 clkbuf_3_7_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
       304.9 wire10311/Y (BUFx24_ASAP7_75t_L)
       378.0 clkbuf_leaf_82_core_clk_regs/Y (BUFx12_ASAP7_75t_L)

A script that moved each leaf's input to the tree net that brings it nearest
the median moved only early leaves. No net near the late group arrives early
enough, so the late group needs a trunk of its own. The insertion cap and the
skew limit on ``core_clk`` are not met by these trees (the routed figures are
in the run of the first full pass).
