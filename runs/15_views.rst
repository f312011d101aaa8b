Run 15: hand-off views of the closing database
==============================================

Sources: run 15's routed database. Its stages up to detailed routing are run
14's (``make signoff`` in a clean checkout of commit 35db913), and its final
stage was made again at commit 6d45680 with the timing ECO, which swapped 209
cells to SLVT and 34 cells on the scan-input port paths to RVT. The views
were made by ``make views`` with the views scripts of commit 74c9b34 in that
build folder, from ``6_final.odb`` with its ``6_final.gds`` and
``6_final.spef``, two tool runs at a time with four threads each. Every view
was written and read back in 2187 s::

    ARCS PASS: 304 port groups and arcs in 4 models
    Views in .../build/views, made and read back in 2187 s

``make clock-report`` and ``make scan-shift`` ran on the same database.

The first attempt, at 6d45680, stopped after 34 minutes in the LEF read-back
with ``[ERROR ORD-2013] instance _060582_ LEF master NOR2x1_ASAP7_75t_SL not
found``, because the check linked the physical netlist against the LVT LEF
alone and the ECO had put in 29 SLVT and RVT masters. Commit 74c9b34 fixed it
by reading the LEF of every flavor that the block uses, as the netlist check
already did, and the run above is the one after that fix.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - View
     - Read back
     - Result
   * - GDS
     - KLayout: top cell ``haddock_obr``, 136 cells, 241.650 x 162.270 um,
       equal to the die, only the two SRAM masters empty
     - pass
   * - LEF
     - OpenROAD: outline, 710 pins (north M5 144, east M4 296, west M4 268,
       supply M9), obstructions M1 to M8, then the physical netlist linked
       with all three flavors, 167,879 instances as in the database
     - pass
   * - Liberty, ``func`` and ``shift``
     - both corners, clock tree paths and ``pg_pin`` set, each model read
       back into OpenSTA and its port arcs timed
     - pass
   * - netlist, ``func`` and ``shift``
     - OpenROAD with all three flavors, slow SPEF and the mode's SDC: worst
       setup 11.5 ps (``func``) and 435.1 ps (``shift``), worst hold 33.4 ps
     - pass
   * - SPEF
     - read in the netlist, model and block sessions
     - pass
   * - clock reports
     - six clocks at both corners, from an ideal pin
     - pass
   * - Gray report
     - 8 buses, 40 bits, at both corners
     - pass
   * - arc comparison
     - ``reports/arcs.rpt``, 304 port groups and arcs in 4 models
     - pass

The LEF read-back now ends::

    Obstructions: M1 M2 M3 M4 M5 M6 M7 M8
    Physical netlist: 167879 instances, as in the routed database
    LEF_CHECK PASS

Its log also holds 110 ORD-2011 warnings, one for each master in the
netlist, because that session reads no Liberty. ``make views`` allows that
warning in this log only.

The netlist check reported 118 drivers without parasitics. They are the 114
clock-tree load cells (``clkload*``), whose outputs are open, and the four
unread low address bits of ``s_axil_awaddr`` and ``s_axil_araddr``, so no
real net is missing from the SPEF.

The Gray buses at both corners (``reports/gray_report.rpt``), against 600 ps
of delay and 150 ps of spread::

    Gray pointer buses at the slow corner, propagated clocks
    Bus          Bits   Worst ps  Spread ps  Result
    lane0 write     5       87.7       18.9  pass
    lane0 read      5      128.4       42.4  pass
    lane3 write     5       95.1       25.2  pass
    lane3 read      5      130.9       45.4  pass
    GRAY_REPORT PASS: 8 buses, 40 bits, slow corner

    Gray pointer buses at the fast corner, propagated clocks
    lane0 read      5       66.4       20.6  pass
    lane2 read      5       67.5       23.2  pass
    lane3 write     5       48.1       11.5  pass
    lane3 read      5       67.9       22.4  pass
    GRAY_REPORT PASS: 8 buses, 40 bits, fast corner

The read buses are the longer ones at both corners, and bit 4 is the latest
bit of every read bus.

The clock reports of the views, from an ideal pin, which the models carry::

    Clock      Sinks   Min ps  Mean ps   Max ps  Skew ps  Result
    core_clk    9747    173.6    219.7    251.3     77.8  pass
    cfg_clk      118    208.5    210.4    212.7      4.1  pass
    rxclk0      1012    158.8    168.2    178.1     19.3  pass
    rxclk3      1012    165.3    176.3    188.5     23.2  pass
    Mean insertion of cfg_clk less that of core_clk: -9.3 ps, pass
    CLOCK_REPORT PASS: 6 clocks, slow corner

    core_clk    9747    102.4    136.5    178.7     76.3  pass
    cfg_clk      118    122.2    124.2    126.3      4.1  pass
    rxclk3      1012     99.4    105.5    114.1     14.7  pass
    Mean insertion of cfg_clk less that of core_clk: -12.4 ps, pass
    CLOCK_REPORT PASS: 6 clocks, fast corner

``make clock-report`` times the same tree with the sign-off driver on each
clock pin, which adds 30 to 36 ps at the slow corner and 14 to 16 ps at the
fast corner. It gives ``core_clk`` 209.7 to 287.3 ps (skew 77.6) at the slow
corner and 118.7 to 195.0 ps (skew 76.3) at the fast corner, as in run 14,
since the ECO touched no clock cell. ``make scan-shift`` shifted a pattern
through all 16 chains of the routed netlist (``SCAN_SHIFT PASS``, 1,266 shift
cycles).

The largest differences in ``reports/arcs.rpt``, model less block::

    shift_slow  scan_out         core_clk  output_min  +50.0
    shift_slow  m_axis_tlast     core_clk  output_min  +46.6
    func_slow   m_axis_tlast     core_clk  output_min  +46.6
    func_slow   m_axis_tvalid    core_clk  output_min  +45.9
    ARCS PASS: 304 port groups and arcs in 4 models

and the largest setup and hold differences, both in the functional model at
the slow corner::

    s_axil_araddr    cfg_clk   setup           379.8     416.3    -36.5
    m_axis_tready    core_clk  hold             83.3     100.7    -17.4

.. list-table:: Views of run 10 and run 15
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 15
   * - ``core_clk`` insertion, ideal pin, slow corner
     - 228.1 to 371.5 ps, skew 143.5
     - 173.6 to 251.3 ps, skew 77.8
   * - ``cfg_clk`` mean less ``core_clk`` mean, slow corner
     - +10.6 ps
     - -9.3 ps
   * - earliest ``m_axis_t*`` output of the block, slow and fast
     - 348.6 and 211.0 ps
     - 289.1 and 177.2 ps
   * - largest model less block, early output
     - +288.6 ps
     - +50.0 ps
   * - largest model less block, setup
     - -43.5 ps
     - -36.5 ps

What failed or went unchecked
-----------------------------

- Timing on paths that touch an SRAM macro, in the netlist check and in the
  models alike, rests on the macro's typical-only view derated by 10%, so it
  is an estimate.
- In ``shift`` OpenSTA passes no clock edge through a clock gate whose test
  enable is held high, so the block has arcs for only 6 of the 16
  ``scan_in`` and 10 of the 16 ``scan_out`` ports, and the models and the
  comparison have none for the others.
- The GDS holds the SRAM macros as empty cells, so nothing of their layout
  was read back.
