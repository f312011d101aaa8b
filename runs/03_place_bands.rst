Run 03: bank row lowered, lanes gathered, tables on the strap pitch
===================================================================

Sources: the same netlist as run 02, with the three floorplan fixes of that
record (``FLOOR_SOUTH_BAND`` = 24, ``FLOOR_LANE_SPAN`` = 100, tables at
x = 34.56 um on the M5 strap pitch).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - crossing bound WNS (ps)
     - -91.1
     - -98.2
   * - ``core_clk`` WNS (ps)
     - -53.4
     - -59.3
   * - ``cfg_clk`` WNS (ps)
     - +219.2
     - +263.5
   * - TNS, all groups (ps)
     - -28,868
     - -31,718
   * - reassembly endpoints failing, worst (ps)
     - 456, -28.1
     - 302, -27.7
   * - release endpoints failing
     - 756
     - 813
   * - overflowed tiles in global placement
     - 349 (0.29%)
     - 187 (0.16%)
   * - weighted routing congestion
     - 1.005
     - 0.985
   * - global route overflow (``scan_en`` left out)
     - not finished
     - 0, 15.1% of the resources used
   * - placed utilization
     - 54.7%
     - 54.6%

The global route took 54 seconds once ``scan_en`` was disconnected in the
analysis session::

    Total          4529567        685626           15.14%             0 /  0 /  0

Diagnosis
---------

The larger north band eased the congestion and the reassembly, as intended.
The lane pins moved, but the four elastic buffers still fill the 34 um column
over about 110 um of height, because their 2,400 um2 of cells need it. So the
crossing paths kept their length, and their worst slack moved only with the
placer's noise. The release now spreads from the bank 3 channel to the south
east corner, and ``m_axis_tready`` still selects 813 registers through two
weak fan-out buffers (BUFx2 with 23 loads, 86 ps).

Both remaining failures are deep logic on a fixed budget (a 600 ps crossing
bound, and 372 ps after the stream port's 518 ps), and no floorplan move
recovers 50 to 100 ps on them. The flow's placement stage does not repair
setup at all, so the figures above also carry unsized fan-out buffers.

Worst paths by group, for the RTL owners:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst (ps)
     - Path
     - Suggested change
   * - crossing bound
     - -98.2
     - ``u_lane0.g_entry[1].word[1]_reg`` through the deskew's tag compare to
       ``u_lane3.read_select[15]_reg``
     - register the head word or its marker and tag in the core domain before
       the compare across lanes
   * - ``core_clk``
     - -59.3
     - ``m_axis_tready`` to ``u_epoch_release.buffer_keep[0][36]_reg``
     - register ``m_axis_tready`` and steer the 256-bit buffer load from the
       registered ready
   * - ``core_clk``
     - -27.7
     - ``u_reassembly.h1_count[1]_reg`` to ``u_reassembly.g_link[31].value[0]_reg``
     - inside the margin, no change needed
   * - ``core_clk``
     - -16.8
     - ``u_config.access_select[1]_reg`` to ``u_config.u_core.core_rdata[29]_reg``
     - inside the margin

Not checked
-----------

No clock tree, routing or DRC. Ideal clocks and placement parasitics, macro
timing from the typical view, so macro path figures are estimates.
