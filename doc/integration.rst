Haddock-OBR integration notes
=============================

Haddock-OBR is delivered as one hard block, ``haddock_obr``, with its layout,
abstract, timing models and constraints. The chip places one per optical
uplink. These notes give what the chip needs around the block. The function of
every port and register is in the interface specification.

The block is not signed off yet. Every figure below comes from the routed
database of run 10 (RTL at commit 9a56465, elastic buffer depth 14) and is
marked as a run 10 figure. The closing run will replace them. Figures that
pass through an SRAM macro rest on its typical-only view, derated by 10%, and
are estimates.

Outline and ports
-----------------

The block is 241.65 x 162.27 um (run 10). Lanes enter on the west edge, the
stream leaves on the east edge, and clocks, resets, the register slave and the
test ports are on the north edge. The south edge has no pins. Pins sit on the
block's edge on M4 (west and east) and M5 (north).

.. list-table:: Signal pins by edge (run 10 abstract)
   :header-rows: 1
   :widths: 10 8 54 10 18

   * - Edge
     - Layer
     - Ports
     - Count
     - Clock
   * - west
     - M4
     - ``rxclk0`` .. ``rxclk3``, ``rst_rx0_n`` .. ``rst_rx3_n``,
       ``rx0_data[63:0]``, ``rx0_valid`` .. ``rx3_data[63:0]``,
       ``rx3_valid``, in lane order from lane 0
     - 268
     - each lane's own ``rxclkN``
   * - east
     - M4
     - ``m_axis_tdata[255:0]``, ``m_axis_tkeep[31:0]``, ``m_axis_tlast``,
       ``m_axis_tid[4:0]``, ``m_axis_tvalid``, ``m_axis_tready``
     - 296
     - ``core_clk``
   * - north
     - M5
     - ``core_clk``, ``cfg_clk``, ``rst_core_n``, ``rst_cfg_n``,
       ``s_axil_*``
     - 110
     - ``cfg_clk`` for ``s_axil_*``
   * - north
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - static, or the chain's clock in ``shift``

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide
and running the full height of the core (22 of each, alternating at a
5.4 um pitch). The chip grid connects to them from the Pad layer above.
Signals inside use M2 to M7, and the block's own mesh fills M8, so the
abstract obstructs M1 to M8 over the whole outline. M9 outside the straps is
free, but the chip must not put signals there, because the straps must stay
reachable from above.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Relation
   * - ``core_clk``
     - chip tree, north
     - 1.0625 GHz
     - main
   * - ``cfg_clk``
     - chip tree, north
     - 531.25 MHz
     - rising edges on every second ``core_clk`` rising edge, timed
       synchronous
   * - ``rxclk0`` .. ``rxclk3``
     - PHY recovered clock, west
     - 781.25 MHz, ±100 ppm
     - asynchronous to every other clock

``cfg_clk`` must come from the same chip tree as ``core_clk``, aligned at
the block's pins, because the pair is timed as one synchronous system inside.
It is a divided clock, and the block takes it on its own pin so that the
AXI4-Lite ports are timed against the clock that the host side uses. The
block's ``cfg_clk`` tree matches its ``core_clk`` tree within 11 ps of mean
insertion at both corners (run 10).

The egress switch neighbor balances to the ``core_clk`` insertion. The table
gives the insertion from each clock pin to the flop and macro clock pins, at
the late rising edge with 5% derate, with the pin driven ideally as in the
timing models. Sign-off drives each clock pin through a ``BUFx2_ASAP7_75t_L``,
which adds about 32 ps at the slow corner and 14 ps at the fast corner (the
sign-off figure for ``core_clk`` is 259.8 to 403.4 ps at the slow corner).

.. list-table:: Clock insertion, run 10 (min, mean and max over the sinks, ps)
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow corner
     - Fast corner
     - Skew, slow and fast
   * - ``core_clk``
     - 9,712
     - 228.1, 293.4, 371.5
     - 144.9, 181.3, 241.6
     - 143.5, 96.7
   * - ``cfg_clk``
     - 118
     - 300.2, 304.0, 308.7
     - 176.7, 179.7, 182.8
     - 8.6, 6.0
   * - ``rxclk0``
     - 1,012
     - 170.2, 179.0, 192.4
     - 104.2, 108.4, 116.7
     - 22.2, 12.5
   * - ``rxclk1``
     - 1,012
     - 182.6, 189.3, 198.5
     - 113.5, 118.2, 124.0
     - 16.0, 10.6
   * - ``rxclk2``
     - 1,012
     - 194.7, 199.1, 206.8
     - 124.1, 127.9, 132.6
     - 12.1, 8.5
   * - ``rxclk3``
     - 1,012
     - 191.0, 215.3, 224.0
     - 128.3, 141.0, 146.3
     - 32.9, 18.0

The specification caps the insertion at 350 ps and the skew at 80 ps in every
domain. Run 10 misses both on ``core_clk`` (a late group of leaves behind one
long-wire buffer), so the chip should balance the neighbor to the mean, and
the figure will move in the closing run.

Port timing budgets
-------------------

The budgets count from the mean clock arrival at the port registers, because
the chip balances each neighbor to the block's insertion. Every input is
assumed driven by a ``BUFx2_ASAP7_75t_L`` and every pin loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Max
     - Min
     - Modes
   * - ``rxN_data``, ``rxN_valid`` (input)
     - ``rxclkN``
     - 512 ps
     - 60 ps
     - ``func``, ``shift``
   * - ``m_axis_t*`` outputs
     - ``core_clk``
     - 518 ps
     - -20 ps
     - ``func``, ``shift``
   * - ``m_axis_tready`` (input)
     - ``core_clk``
     - 518 ps
     - -20 ps
     - ``func``, ``shift``
   * - ``s_axil_*``, in and out
     - ``cfg_clk``
     - 900 ps
     - 40 ps
     - ``func``, ``shift``
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 2.0 ns
     - 0 ps
     - ``shift``
   * - resets
     - none
     - 600 ps to every register they reach, clock latency ignored
     - no hold check
     - ``func``, ``shift``

``m_axis_tready`` has the same window as the stream outputs because it crosses
the same distance from the switch. Inside, it goes only into the load enable of
the stream register and the read side of the output buffer, and every stream
output is driven straight from the stream register. The lanes have no
back-pressure, and the stream must take the released frames in time, as the
schedule rule of the interface specification states. The switch must therefore
not hold ``m_axis_tready`` low for longer than that rule allows.

Resets
------

All six resets are active low and asserted asynchronously. Each must stay low
for at least 32 ns with its clocks running, because the pointers and state are
cleared synchronously behind the reset synchronizers. Each domain leaves reset
two edges of its own clock after its pin rises. No order between the resets is
required, and each may be asserted alone. A port accepts no transfer while the
logic behind it is in reset.

At power-up we hold all six low until every clock runs, release them, and then
load the schedule through the shadow table and ``CONTROL.swap``. After any
core reset the host must load the schedule again, and ``STICKY.core_reset``
tells it so. In ``test_mode`` the synchronized resets stay inactive.

Scan
----

Sixteen scan chains are stitched by location after global placement. Each
keeps to one clock domain and inverts at every flop, because the ASAP7 scan
flops have only an inverted output. Chain N runs from ``scan_in[N]`` to
``scan_out[N]``.

.. list-table:: Scan chains, run 10
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0
     - ``rxclk1``
     - 1,010
   * - 1
     - ``rxclk3``
     - 1,010
   * - 2
     - ``rxclk2``
     - 1,010
   * - 4, 6
     - ``rxclk0``
     - 505
   * - 5
     - ``cfg_clk``
     - 116
   * - 3, 7
     - ``core_clk``
     - 970
   * - 8 to 15
     - ``core_clk``
     - 969

In ``shift`` all six clocks run at 200 MHz from one tester edge, with 150 ps
of setup uncertainty. ``scan_en`` and ``test_mode`` are held high, which opens
every clock gate and holds the synchronized resets inactive. Each scan port
is timed against the clock of the flop at its end of the chain, with 2.0 ns
outside (max) and 0 ps (min). In functional mode both test inputs must be tied
low. The chain order follows the placement, so the stitch's chain report
(chain, clock, length, first and last flop) is handed off with the netlist.

Power
-----

The sustained workload draws 98.9 mW at the typical corner, of which 80.2 mW
is in the SRAM macros (run 10). The static drop inside the block, counted
from its M9 pins with 6 mW for each ``fakeram_256x128`` and 1 mW for each
``fakeram7_64x28``, is 6.9 mV (0.99%) on ``VDD`` and 9.0 mV (1.29%) on
``VSS``, against the specification's 2.5% per rail. The drop of the chip grid
down to those pins comes on top of it, so the chip must budget its own share
separately.

Hand-off views
--------------

``make views`` writes every view afresh from the routed database into the
build folder's ``views`` directory and reads each one back with the tool that
the top will use. A view that can't be written or read back, or a tool
warning in its log, fails the target. For run 10 the database was the
routed ``6_final.odb`` of that run, with its merged GDS, its netlist and its
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - View
     - Contents and how it is made
     - Read back
   * - GDS
     - ``haddock_obr.gds``, the flow's final layout, already merged with the
       cell and macro layouts
     - KLayout: one top cell ``haddock_obr`` covering the die, no empty cell
       but the two SRAM masters
   * - LEF
     - ``haddock_obr.lef``, from OpenROAD ``write_abstract_lef
       -bloat_occupied_layers``, then obstructions set over the whole
       outline on M1 to M8
     - OpenROAD: outline equal to the die, one pin for each port on the
       same layer and edge, supply pins on M9 only
   * - Liberty
     - ``haddock_obr_MODE_CORNER.lib`` for ``func`` and ``shift`` at the slow
       and fast corners, from OpenSTA ``write_timing_model``, each in a
       session with only that corner's Liberty and parasitics and the mode's
       SDC without ``set_driving_cell``
     - OpenSTA: the model placed alone in a wrapper, its port arcs compared
       with the block's own (below)
   * - netlist
     - ``haddock_obr.v`` without fill, tap and decap cells, and
       ``haddock_obr_physical.v`` with them, from ``write_verilog``
     - OpenROAD: the first linked with the slow corner's Liberty, the SPEF and
       each mode's SDC, the second linked against the cell LEFs with as many
       instances as the database
   * - SPEF
     - ``haddock_obr_slow.spef`` and ``haddock_obr_fast.spef``, the flow's
       extraction. ASAP7 has one set of rules, so both corners carry the same
       parasitics, as in sign-off.
     - OpenROAD, in the model, arc and netlist sessions
   * - SDC
     - ``sdc/haddock_obr_func.sdc`` and ``sdc/haddock_obr_shift.sdc``, each
       mode's constraints as signed off, with the shared part inlined
     - OpenROAD, on the netlist with its parasitics, and in the Gray report
   * - Gray report
     - ``reports/gray_report.rpt``: for all 40 pointer bits (four lanes, write
       and read, five bits each), the datapath delay at the slow and fast
       corners against 600 ps, and each bit's share of its bus's spread
       against 150 ps
     - none, it is a report

The kit has only abstracts of the ``fakeram_256x128`` and ``fakeram7_64x28``
macros, so the GDS holds them as empty cells of those names. The chip must
put the macro layouts in at its own merge.

Each model carries the clock insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on its clock pins, and its setup, hold and clock
to output arcs already contain that insertion. ``write_timing_model`` writes
the max arc without the late derate, so the views replace both arcs with the
measured minimum and maximum of the table above (the functional figures in
both modes, because OpenSTA passes no clock edge through a clock gate whose
test enable is held high). The supply pins, which the tool writes as signal
inputs, become ``pg_pin`` entries. Note that OpenSTA reads the arcs as they
stand only with propagated clocks. With an ideal clock on the block's pin, it
takes the clock tree path back out of every arc, so the top sees the block as
if its clock arrived at the registers with the edge.

Timing models against the block
-------------------------------

Each model was read back into OpenSTA, alone in a wrapper with propagated
clocks, and its port arcs were timed exactly as the block's own: every data
port from or to the edge of each clock at its pin, with 5 fF on the outputs,
no input driver and no clock uncertainty. ``make views`` writes the full table
(``reports/arcs.rpt``, one row for each port group, clock and arc in each
model). The differences below are model less block, over the port groups of
each interface, in the functional models (run 10). The ``shift`` models give
the same figures on the same ports.

.. list-table:: Model less block (ps, run 10)
   :header-rows: 1

   * - Ports
     - Arc
     - Slow corner
     - Fast corner
   * - lanes
     - setup, hold
     - -10.8 to -8.6, -11.4 to -9.0
     - -7.2 to -5.3, -7.4 to -5.5
   * - ``m_axis_tready``
     - setup, hold
     - -25.5, -18.6
     - -14.8, -15.7
   * - ``m_axis`` outputs
     - clock to output, late
     - -30.2 to -10.1
     - -20.1 to -7.5
   * - ``m_axis`` outputs
     - clock to output, early
     - +57.2 to +288.6
     - +32.9 to +182.0
   * - ``s_axil`` inputs
     - setup, hold
     - -43.5 to -16.6, -20.4 to -16.5
     - -23.7 to -9.6, -11.8 to -9.6
   * - ``s_axil`` outputs
     - clock to output, late and early
     - -8.1 to -6.2, +45.5 to +50.2
     - -6.0 to -5.0, +24.6 to +26.8
   * - resets
     - setup (600 ps bound)
     - -21.0 to -11.8
     - -13.4 to -7.0

Every model arc is a little optimistic against the block, by 5 to 45 ps,
because the model's setup, hold and late output arcs come out a few percent
below the block's own derated paths. The top should therefore keep about
45 ps of margin at the slow corner (25 ps at the fast corner) on every path
to or from the block until the closing run's models are compared again.

The early clock to output is the large difference. A model has one table per
output arc, built from the late path, so the top's hold checks at the stream
receivers see the block's outputs change up to 289 ps (slow) or 182 ps (fast)
later than they really can. For ``m_axis_t*`` the early figures of the block
are 348.6 ps at the slow corner and 211.0 ps at the fast corner for the
fastest bit, and the top must time hold at the switch with those figures, not
with the model's.

Paths through a clock gate whose test enable is held high are not timed by
OpenSTA, so in ``shift`` the models have no arcs for scan ports whose chains
start or end behind a gate. Sign-off times those paths itself.

Open items (run 10)
-------------------

Every miss below stands in the sign-off pending list with its figure, and the
closing run is meant to clear it. None of them changes a view's format, but
each moves its figures.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Run 10 figure
   * - setup, ``func``, slow corner
     - -17.0 ps at a clock gate enable (10 endpoints), -19.2 ps at the
       ``m_axis`` outputs (24 of 336 ports)
   * - hold, ``func``
     - -8.8 ps at the slow corner, -6.5 ps at the fast corner
   * - hold, ``shift``
     - -12.0 ps (slow), -7.3 ps (typical), -7.7 ps (fast), at ``scan_in``
       ports
   * - ``core_clk`` port register skew
     - 52 to 56 ps against 47 ps at every corner
   * - clock slew
     - 172 ps against 60 ps at 63 clock pins (typical)
   * - data slew
     - 14 pins over 320 ps at the slow corner, worst 364 ps
   * - ``core_clk`` insertion and skew
     - 259.8 to 403.4 ps at the slow corner (skew 143.6 ps), 96.7 ps of skew
       at the fast corner, with the sign-off driver
   * - standard cell area
     - 11,099 um2 against the outline's 8,830 um2, from hold cells and the
       tree
