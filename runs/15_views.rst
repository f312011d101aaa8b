Run 15: hand-off views of the closing database
==============================================

Sources: run 15's routed database. Its stages up to detailed routing are run
14's (``make signoff`` in a clean checkout of commit 35db913), and its final
stage was made again at commit 6d45680 with the timing ECO, which swapped 209
cells to SLVT and 34 cells on the scan-input port paths to RVT. The views
were made by ``make views`` at 6d45680 in that build folder, from
``6_final.odb`` with its ``6_final.gds`` and ``6_final.spef``, two tool runs
at a time with four threads each. ``make clock-report`` and ``make
scan-shift`` ran on the same database afterwards.

``make views`` did not finish. After 34 minutes it stopped on the LEF
read-back::

    [ERROR ORD-2013] instance _060582_ LEF master NOR2x1_ASAP7_75t_SL not found.
    Error: views_lef_check.tcl, 85 ORD-2013
    make[1]: *** [Makefile:298: .../build/views/work/lef_check.log] Error 1
    make: *** [Makefile:258: views] Error 2

Cause
-----

The LEF check (``flow/views_lef_check.tcl``) links the physical netlist
against the LVT cell abstracts only. Before the ECO the block held LVT cells
alone, so that was enough. The ECO's SLVT and RVT cells now have no master,
and the link fails on the first of them (29 masters are missing). The
abstract itself passed every test before the link: outline, 710 pins on their
edges and layers, and obstructions on M1 to M8. The netlist check already
reads the abstracts and Liberty of every flavor in the block, so the LEF check
must do the same. Until it does, ``make views`` fails on any database with
the ECO.

Make deletes the log of a failed step, so the tool lines above are from the
same session repeated outside the build folder.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - View
     - Read back
     - Result
   * - GDS
     - KLayout: top cell ``haddock_obr``, 136 cells, 241.650 x 162.270 um,
       equal to the die, only the two SRAM masters empty
     - pass
   * - LEF
     - OpenROAD: outline, 710 pins (north M5 144, east M4 296, west M4 268,
       supply M9), obstructions M1 to M8, then the physical netlist
     - fail, ORD-2013 in the link
   * - Liberty, ``shift``
     - written for both corners, clock tree paths and ``pg_pin`` set
     - not read back
   * - Liberty, ``func``
     - raw models written, make stopped before the final step
     - not made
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
   * - block arcs
     - the block's own port arcs in all four cases
     - made
   * - arc comparison
     - ``reports/arcs.rpt``
     - not made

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

Because make stopped before the read-back, the arc comparison was made with
the views' own steps (``scripts/views.py liberty`` and ``compare``,
``flow/views_readback.tcl``) on the raw models and block arcs left in the
work folder, outside the build folder. The ``shift`` models made that way
equal the ones that ``make views`` wrote. Its largest differences, model less
block::

    shift_slow  scan_out         core_clk  output_min  +50.0
    func_slow   m_axis_tlast     core_clk  output_min  +46.6
    func_slow   m_axis_tvalid    core_clk  output_min  +45.9
    func_slow   m_axis_tkeep     core_clk  output_min  +45.5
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
     - +50.0 ps (not from make views)
   * - largest model less block, setup
     - -43.5 ps
     - -36.5 ps (not from make views)

What failed or went unchecked
-----------------------------

- ``make views`` failed, so run 15 has no complete set of views: the
  functional Liberty models and ``reports/arcs.rpt`` are missing, and no
  model was read back by it. The figures marked as not from make views rest
  on the same steps run by hand, and must be replaced once it passes.
- The physical netlist was not linked against the abstracts, so its
  instance count (167,879 in the database) was not compared.
