Run 02: first placement of the full netlist
===========================================

Sources: commit 38518ab with the uncommitted reassembly, epoch release and
configuration RTL of the same day (``rtl/obr_reassembly.sv`` sha256 3655388),
and the floorplan scripts as described here: a 34 um west column, the bank row
centred, lane pins along the whole west edge, tables at x = 36.2 um.
``FLOOR_CELL_AREA`` was set from this synthesis before the run.

Synthesis gave 54,177 cells (13,796 flops) and 7,819 um2. After the scan swap
the netlist holds 8,826 um2 of standard cells, which replaces the plan's
10,000 um2 estimate. At 54% with the 11,411 um2 of macros the core is
237.3 x 158.0 um.

Results
-------

Placed timing at the slow corner with ideal clocks, worst path of each group:

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ps)
     - Failing endpoints
     - Worst path
   * - crossing bound (600 ps)
     - -91.1
     - 147
     - ``u_lane0.g_entry[9].word[5]_reg`` to ``u_lane3.read_index[2]_reg``
   * - ``core_clk``
     - -53.4
     - 756 in the release, 456 in the reassembly
     - ``m_axis_tready`` to ``u_epoch_release.buffer_data[0][57]_reg``
   * - ``cfg_clk``
     - +219.2
     - 0
     - ``s_axil_awaddr[4]`` to ``u_config.s_axil_rdata[22]_reg``
   * - ``rxclk0`` to ``rxclk3``
     - +607.5
     - 0
     - port to port register

The worst reassembly path is -28.1 ps (``h1_count`` to the page links), inside
the 5% margin. The global placer ended at a weighted congestion of 1.005 with
349 overflowed tiles (0.29%)::

    [INFO GPL-0042] Number of overflowed tiles: 349 (0.29%)
    [INFO GPL-0043] Average top 0.5% routing congestion: 1.0122

A global route of this placement was stopped after about 15 minutes in its overflow
iterations. ``scan_en`` reaches 14,152 pins unbuffered, because the functional
constraints hold it by case analysis and the repair leaves such nets alone.

Diagnosis
---------

The crossing paths run from the elastic buffer of one lane through the marker
tag compare of the deskew into the read pointers of all four lanes, 20 gates
deep. Lane 0 sat at y = 119 um, the deskew at 72 um and lane 3 at 27 um, so
about 150 ps of the 668 ps were repeaters on 90 um of wire. The rest is logic
that no placement removes.

The ``core_clk`` failures start at ``m_axis_tready``, whose port budget leaves
372 ps. It selects the load of the 256-bit release buffer through eight gates
and two fan-out buffers (fan-out 12 and 30). The buffer registers spread over
64 x 45 um at the east edge. This is also an RTL matter.

The picture showed the north band full (3,199 um2 of cells in 6,360 um2) and
the south band nearly empty (922 um2 in 6,720 um2). The read side of the banks
is small in this RTL, and the completed-frame queue sits with the frame state
in the north. The two tables had the largest supply drop in the IR estimate
(2.42% on VDD and 2.91% on VSS, cells 1.1%), because only two strap pairs
cross each of them.

Fixes for the next run
----------------------

* The bank row moves down to a 24 um south band (``FLOOR_SOUTH_BAND``), so
  the north band grows from 37 to 50 um.
* The lane pins keep to the middle 100 um of the west edge
  (``FLOOR_LANE_SPAN``), which brings the four elastic buffers 44 um closer.
* The tables start on the M5 strap pitch, so that three strap pairs cross each.

Sent back as RTL matters: register ``m_axis_tready`` (or drive the buffer
load from a registered ready), take the deskew tag compare off the crossing
path, and buffer ``scan_en`` in the flow.

Not checked
-----------

No clock tree, routing or DRC. Timing uses placement parasitics and ideal
clocks, and the macro timing is the typical view derated, so every figure on a
macro path is an estimate. Hold is not meaningful before the tree.
