Run 04: M5 straps at 2.7 um
===========================

Sources: the netlist of runs 02 and 03, and the floorplan scripts as committed
beside this record. Against run 03 only the grid and the table position
changed: M5 straps every 2.7 um instead of 5.4 um, and the tables back at the
west edge of bank 0 (x = 36.16 um), since with the denser straps five pairs
cross a table wherever it stands.

Cause
-----

The IR estimate of run 03 (same method as run 01, on the real netlist at
default activity, 86 mW with the macros at 6 mW and 1 mW) still read 2.51% on
VSS. The worst cells were no longer at the tables but at the row ends just
west of bank 0::

    _77064_,VSS,M1,33.7230,103.1400,0.015801

The rows stop 2 um short of the macro, and with straps every 5.4 um the last
4.4 um of each row hung on its 18 nm M1 and M2 rails alone. Straps every
2.7 um bound every such stub to 2.7 um, in the channels too. M5 was the least
used routing layer in run 03 (6.2% after global routing), so it can give up
the tracks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - worst drop VDD / VSS (estimate)
     - 2.02% / 2.51%
     - 1.22% / 1.59%
   * - M3 / M5 routing resources after derating
     - 922,031 / 797,573
     - 845,563 / 705,272
   * - global route overflow (``scan_en`` left out), usage
     - 0, 15.1%
     - 0, 16.0%
   * - overflowed tiles in global placement
     - 187 (0.16%)
     - 327 (0.27%)
   * - crossing bound WNS (ps)
     - -98.2
     - -138.4
   * - ``core_clk`` WNS (ps)
     - -59.3
     - -58.9
   * - ``cfg_clk`` WNS (ps)
     - +263.5
     - +243.7
   * - TNS, all groups (ps)
     - -31,718
     - -37,387
   * - table read to ``burst_accepted_reg`` (ps)
     - \-
     - +352.4
   * - bank write data into the macros (ps)
     - \-
     - +696.9
   * - placed utilization
     - 54.6%
     - 54.6%

The deck on the new grid (M3, M4, M5 to M9, V2 to V8 rules, as in run 01,
with the tables still at x = 34.56 um) found markers only in rules that stock blocks break, plus M4.W.3 inside the
macro supply pins.

Worst path of each group:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst (ps)
     - Path
   * - crossing bound
     - -138.4
     - ``u_lane0.g_entry[1].word[1]_reg`` to ``u_deskew.remaining[8]_reg``
   * - ``core_clk``
     - -58.9
     - ``u_core_reset_sync.stage2_reg`` to ``u_reassembly.g_link[38].value[6]_reg``
   * - ``core_clk``
     - -55.5
     - ``m_axis_tready`` to ``u_epoch_release.buffer_data[0][200]_reg``
   * - ``cfg_clk``
     - +243.7
     - ``s_axil_awaddr[4]`` to ``u_config.s_axil_rdata[22]_reg``

Diagnosis
---------

The grid change did what it was for. The timing moved by the placer's noise
and by one new worst path, the synchronized core reset, which reaches the
page links through seven unsized buffers (two of them BUFx2 with 28 and 35
loads). The placement stage repairs only slew and capacitance, so no setup
repair has run on any figure here. An attempt at the flow's post-placement
``repair_timing`` (``3_6_place_repair_timing``) was stopped after 17 minutes
without finishing its first pass over 1,268 endpoints.

``core_clk`` misses the 5% bar (-47 ps) by about 12 ps on two paths, and
neither is a floorplan matter. The crossing paths are 20 gates deep inside a
600 ps bound. These go back to the RTL owners, as in run 03, together with
the reset fan-out: a reset register per unit, or a reset that the page links
do not need in the same cycle, would take it off the critical list.

Not checked
-----------

No clock tree, routing or DRC of the placed design. ``scan_en`` is still
unbuffered (211 ns slew at the scan pins, 14,152 loads), so the scan mode has
no meaningful figure and the functional placement carries one huge net. The
scan chains are not stitched yet, so the floorplan check fails its chain rule.
The IR figures are estimates at default activity.
