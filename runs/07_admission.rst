Run 07: admission from registers, setup repair at placement
===========================================================

Sources: commit ecc0f00 (the run 06 netlist with the reassembly's H1 admission
rewritten to compare registers only), on the floorplan of run 04. Timing is at
the slow corner from placement parasitics, with ideal clocks, before and after
the flow's post-placement repair (``repair_timing``, 53 s on 4 threads).

Cause
-----

The admission path of run 06 left the links at -58.9 ps. With two adders gone
from H1 it no longer leads, and the worst path before repair is the pop into
the head register's one-hot select (-79.2 ps). The pop there depends on
``lane_ready``, which comes from the core reset synchronizer through its
fan-out tree, and the select then drives 66 mux inputs per bit through a
BUFx2 with a slew of 138 ps. These are sizing faults, and the repair mends
them by resizing 35 cells and adding 4 buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07, placed
     - Run 07, repaired
   * - cells at synthesis
     - 54,989
     - 59,571
     - \-
   * - crossing bound WNS (ps)
     - +350.4
     - +341.1
     - +341.1
   * - ``core_clk`` WNS (ps)
     - -58.9
     - -79.2
     - -13.5
   * - ``cfg_clk`` WNS (ps)
     - +233.8
     - +252.9
     - +251.4
   * - TNS, all groups (ps)
     - -3,074
     - -6,012
     - -100
   * - placed utilization
     - \-
     - 56.0%
     - \-

Report lines after repair::

    u_lane0.head_word[48]_reg/D (SDFHx1_ASAP7_75t_L)  556.64  215.51  341.13 (MET)
    u_lane0.head_word[18]_reg/D (SDFHx1_ASAP7_75t_L)  875.73  889.22  -13.50 (VIOLATED)
    u_config.s_axil_rdata[0]_reg/D (SDFHx1_ASAP7_75t_L) 1802.71 1551.28  251.42 (MET)

Placed slow-corner timing is now within 5% of every period (``core_clk`` at
-13.5 ps against the -47 ps bar). The flow gets its own setup-only repair
after detailed placement (``flow/place_repair.tcl``), because the stock step
also repairs hold on ideal clocks and put 1,004 buffers on the macro inputs
here.

The synthesis grew by 4,582 cells over run 06 for 24 more flops. The cell mix
moved everywhere (AOI21 +1,822, INV +1,111, OAI21 +1,054), which points at
ABC's delay mapping of the whole flat netlist rather than at the admission
logic. We keep it as a noted weakness: the count is 19% over the plan's
50,000, well inside the limit.

Not checked
-----------

Hold is not meaningful before the tree. ``scan_en`` is still unbuffered and the
chains are not stitched in this run. No global route was made.
