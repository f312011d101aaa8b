Run 10: first full pass to GDS and the whole sign-off run
=========================================================

Sources: commit 9a56465 (RTL) with the flow of this commit, eight threads.
Synthesis, floorplan and placement ran in the main build folder. The clock
tree (run 09f), global routing and detailed routing ran in a build folder of
their own with the same scripts, and the routed database was copied back for
the final stage, so that make finds every stage up to date by content. The
whole sign-off run is ``signoff run signoff/haddock_obr.toml --record`` on
the final database, both modes, slow, typical and fast corners, and the
project's own checks are ``make -k checks``.

Results
-------

Global routing ended with no overflow (20.0% of the M2 to M7 capacity), and
detailed routing with no violation in 46 minutes::

    Total          4322890        864177           19.99%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

Sign-off passed 25 checks, DRC, LVS, routing, equivalence, the RTL match,
gate-level simulation, crossings, power and IR drop among them, and failed
three::

    FAIL  slack        32 of 39 items passed
    fail setup/func/SS: -0.016988 ns, u_reassembly.sweep_source[0]_reg/QN to u_reassembly.g_link[34].u_gate.u_icg/ENA; 10 of 29654 endpoints miss
    fail output_setup/func/SS: -0.019156 ns, _102262_/QN to m_axis_tdata[38]; 24 of 336 endpoints miss
    fail hold/shift/FF: -0.007724 ns, scan_in[7] to u_reassembly.g_write[0].data[54]_reg/SI; 10 of 29629 endpoints miss
    FAIL  clocks       35 of 40 items passed
    fail port_skew/func/SS/core_clk: 0.052259 ns (at most 0.047059); 192 of 1189 port registers over
    fail slew/func/TT: 172.19 ps (at most 60), u_reassembly.g_write[3].data[32]_reg/CLK; 63 of 13868 pins over
    FAIL  electrical   11 of 13 items passed
    fail slew/func/SS: 14 pins over; worst u_reassembly.g_write[3].data[44]_reg/D 0.3637 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (run 07 flow)
     - Routed
   * - standard cells, area
     - 60,856, 9,404 um2
     - 73,069 placed, 11,099 um2
   * - utilization (cells, taps, macros)
     - 56.7%
     - 60.5%
   * - worst setup, slow corner
     - -7.7 ps (estimate)
     - -19.2 ps (outputs), -17.0 ps (gate enable)
   * - worst hold
     - \-
     - -12.0 ps (shift, scan input)
   * - wire length, vias
     - \-
     - 497,598 um, 747,308
   * - power, workload run
     - \-
     - 98.9 mW (80.2 mW macros)
   * - static IR drop
     - 1.22% (estimate)
     - 1.29% (9.0 mV)
   * - core_clk insertion, slow corner
     - \-
     - 259.8 to 403.4 ps, skew 143.6 ps
   * - rx clocks, slow corner
     - \-
     - 211.1 to 279.9 ps, skew at most 32.9 ps

The own checks: the four-state reset simulation, the Gray bus report (both
corners), the SLVT share (0%) and the shift simulation through all 16 chains
pass. The clock report fails on ``core_clk`` insertion and skew, and the
floorplan check fails on the cell area (11,099 um2 against the outline's
8,830). The shift simulation first failed on the ICGx2 and ICGx4 gates that
the clock stage sizes in, whose Liberty latch has no function, and now takes
the ICGx1 model for every drive strength.

What failed or went unchecked
-----------------------------

A timing ECO on the routed database (setup and hold repair on extracted
parasitics, then incremental global and detailed routing) ran twice. The
first crashed in the setup repair's buffer removal (a stack overflow in the
slew estimate), and the second stopped in detailed routing on a pin with no
access point (DRT-1231) on a net that the ECO had not touched. The ECO stage
is therefore not in this flow, and the misses above stand in
``signoff/pending``. The clock tree names some buffers and nets alike, which
no Verilog netlist can hold, so the final stage renames those eight nets; a
first sign-off run on the routed database without that step failed gate
simulation, equivalence, structure, crossings, power and IR drop on the
netlist's parse.

.. image:: layout.png
