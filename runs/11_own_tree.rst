Run 11: own core_clk tree and a second whole sign-off run
==========================================================

Sources: RTL commit 91a8f15 (the stream register and the registered sweep
flag, both changes after freeze with run 10 as the reason), flow of commit
984f3c9, eight threads, every stage from synthesis in one build folder. The
whole sign-off run is ``signoff run signoff/haddock_obr.toml --record`` on
the final database, and the project's checks are ``make -k checks``. Run 12
is the clock stage and global routing of commit e59ce8b on run 11's
placement, in a build folder of its own; its detailed routing had not ended
when the first draft of this record was written, and it then ended with no
violation; its final stage ran, but no sign-off run. The clock-stage trials below ran on copies of
run 10's and run 11's placement, four threads.

Cause
-----

Run 10's ``core_clk`` tree came from the tree builder with a trunk of its
choosing, and spread from 259.8 to 403.4 ps at the slow corner. Its 4,552
hold cells sat mostly on scan inputs between chain neighbors on different
leaves and on the bank inputs, which need about 50 ps of hold.

Fix
---

``core_clk`` now gets a tree of its own (``flow/clock_tree.tcl``, described
in the plan's clock tree section): free flops behind leaf buffers like the
gated ones, leaf cells quartered three times across the floorplan, a sizing
pass that balances siblings, and macro clock pins one level up. After the
tree the scan chains are put in tree order (``flow/scan_order.tcl``). The
stream output flops start beside their pins on the east edge.

.. list-table:: Clock-stage trials, slow corner, placement estimates
   :header-rows: 1

   * - Trial
     - Change
     - core_clk flops, ps
     - Hold cells
   * - a
     - first own tree, groups of 12 from the die's middle
     - 272.8 to 402.5
     - \-
   * - b
     - compact free-flop clusters, sizing balance
     - 307.5 to 368.4
     - \-
   * - d
     - every leaf at one depth, root drives the quarters
     - 266.1 to 337.1
     - \-
   * - e
     - with the repair and scan chains in leaf order
     - as d
     - 2,746
   * - f
     - macro pins on the net one level up, chains by groups of leaves
     - 270.7 to 366.2
     - 1,575
   * - g
     - macro buffer beside the tree cell one level up
     - 272.0 to 340.5
     - 7
   * - run 11
     - gates cloned to 16 registers (run 11 placement)
     - 268.1 to 359.9 at global route
     - 7 + 92 at global route
   * - j, k
     - balance after legalization; without repair_clock_nets
     - 264.4 to 358.5; 277.6 to 352.2
     - 8
   * - l
     - tree buffers halfway between parent and loads
     - 232.6 to 295.3
     - 5
   * - m (run 12)
     - root buffers nearest their pins, macro buffer BUFx4f
     - 224.2 to 294.0, skew 69.8 with macros
     - 7

Trial f hung the macro clock pins on the net above their group. The long
wires to the macros slowed every sibling on that net, so trial g gives each
macro a buffer beside that net's driver. Trial j showed why quarter 2 stayed
late: ``repair_clock_nets`` had put a long-wire buffer on the root net::

    62.1 core_clk_root/Y (BUFx24_ASAP7_75t_L) fanout 3
    77.2 wire10113/A (BUFx24_ASAP7_75t_L) (161,136)
   140.9 core_clk_tree_2/A (BUFx24_ASAP7_75t_L) (197,53)
   207.3 core_clk_tree_2_2/A (BUFx24_ASAP7_75t_L) (171,112)

The quarter's buffer sat at the middle of its loads in the south-east, and
its child sent the clock north again. Trial l places every buffer above a
group halfway between its parent and its loads, which took 55 ps off the
latest flop. The rx root buffers sat at the north edge of the core above
their west-edge pins (rxclk3 up to 360.9 ps), and trial m moves each to the
point nearest its pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - synthesis
     - 60,074 cells
     - 59,392 cells (14,159 flops)
   * - routed standard cells, area
     - 73,069, 11,099 um2
     - 63,362, 10,249 um2
   * - hold cells (clock stage, global route)
     - 4,552
     - 7, 92
   * - detailed routing
     - 0 violations, 46 min
     - 0 violations, 50 min, 508,489 um
   * - worst setup, slow corner
     - -19.2 ps outputs, -17.0 ps gate enable
     - -17.4 ps, ``m_axis_tready`` to the stream register (60 endpoints)
   * - output setup
     - -19.2 ps at 24 ports
     - pass
   * - worst hold
     - -12.0 ps shift, -8.8 ps func
     - -25.4 ps shift at FF (``scan_in[15]``), -2.2 ps func at FF (1 endpoint)
   * - slew, capacitance, clock slew, port skew
     - 14 slew pins, 63 clock pins, port skew 52 ps
     - pass
   * - power, IR drop
     - 98.9 mW, 1.29%
     - 99.2 mW, 0.99% VDD and 1.29% VSS
   * - core_clk insertion, routed
     - 259.8 to 403.4 ps
     - 203.3 to 358.8 ps (macros at 203.3)
   * - floorplan check (cell area)
     - fail
     - pass, 10,249 um2 against 10,596

Sign-off passed 24 checks and failed four::

    FAIL  slack        34 of 41 items passed
    fail setup/func/SS: -0.017408 ns (at least 0), m_axis_tready to u_epoch_release.m_axis_tdata[49]_reg/D; 60 of 30467 endpoints miss
    fail hold/shift/FF: -0.02538 ns (at least 0), scan_in[15] to u_reassembly.g_queue[44].page[4]_reg/SI; 5 of 30442 endpoints miss
    FAIL  rtl          5 of 6 items passed
    fail registers: 124 of 14162 registers' next states differ from the RTL: u_epoch_release.buffer_keep[0][0], ...

The clocks and electrical groups failed only on their pending rows from
run 10, whose items now pass. The shift-mode hold misses come from the flow
repairing hold under the functional constraints only, where the scan ports
are constant, so the clock stage now repairs hold under the shift
constraints as well (run 12 inserted 2 cells there).

Run 12, at global route (placement-estimate clock wires): ``core_clk`` 224.2
to 294.0 ps, skew 69.8, rx clocks at most 224.2 ps, and the clock report
passes at both corners; 9 hold cells at the clock stage and 61 at global
route; worst setup -24.6 ps, hold +15.0 ps.

What failed or went unchecked
-----------------------------

- The RTL match fails on 124 registers of the release's output buffer tags,
  while gate-level simulation and equivalence pass. The cause is not found.
- The four-state reset simulation failed on the new sweep checks (X == X),
  fixed by comparing with ``===`` after this run.
- The timing ECO (``flow/eco.tcl``) is off (``flow/eco.mk``). On run 10's
  database its incremental detailed routing reported 738,000 violations a
  third of the way into its first pass, and the trial was stopped.
- Setup misses at the stream registers remain: ``m_axis_tready`` arrives
  518 ps into the cycle. A trial that clocked the stream registers 20 ps
  later moved the port budget with them and made the other tready paths
  worse (-30.0 ps), so it was not kept.
- Run 12 routed with no violation. On its final database with the extracted
  parasitics the clock report passes at both corners (``core_clk`` 220.2 to
  292.3 ps at SS, skew 72.1 ps; 123.9 to 192.8 ps at FF, skew 68.9 ps; rx
  clocks at most 218.7 ps), and the flow's own timing reads -11.2 ps setup
  and +9.9 ps hold. No sign-off run was made on it.
- The scan chains in tree order need 44,747 um of flop-to-flop wire, twice
  the 22,408 um of the stitch's order.

.. image:: layout.png
