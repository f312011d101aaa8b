Haddock-OBR integration notes
=============================

Haddock-OBR is delivered as one hard block, ``haddock_obr``, with its layout,
abstract, timing models and constraints. The chip places one per optical
uplink. These notes give what the chip needs around the block. The function of
every port and register is in the interface specification.

These notes are for release 1.1 and give the figures of run 20, its build:
``make signoff`` in a clean checkout of commit 0a3beaa, every stage from
synthesis to the timing ECO and the merged layout made there at eight threads
in one empty build folder, then ``make views`` in the same folder. Every
figure below is from run 20 unless another run is named. Release 1.1 is
commit 1dadf7f, which changes no stage input of 0a3beaa: at that commit the
sign-off run and the release bars, in run 20's build folder, both ended in
``SIGNOFF PASS`` (Sign-off, below).
The timing ECO (``flow/eco.tcl``) swaps cells to their SLVT and RVT twins and
moves no wire, so the netlist holds LVT, SLVT and RVT cells, and the chip
must load all three libraries. Figures that pass through an SRAM macro rest
on its typical-only view, derated by 10%, and are estimates.

Release 1.0 is commit 6581b10, made by run 17. What changed for the chip
since then:

* Behaviour: the deskew fix of the interface specification, section Deskew.
  After a trailer, a reset or an abort that left a lane empty, the deskew
  checks each lane's first words for the next marker, and a lane found to have
  lost it makes the other lanes drop their copy of that marker at once, so a
  marker lost on one lane costs only its own burst in the cases that release
  1.0 lost (the testbench's ``long_abort`` and ``stray_words`` runs, 4 and 8 of
  16 bursts lost in release 1.0, none now). Two cases still lose a good burst
  (Open items, below).
* Resets: the lanes' read side in the core domain leaves a core reset one
  ``core_clk`` edge after the rest of the core, three edges after
  ``rst_core_n`` rises instead of two (Resets, below). The minimum low time
  and the order rules are unchanged.
* Ports: none. The ports, their directions and widths, the constraints of both
  modes and the port budgets are those of release 1.0, and every signal pin
  stands where release 1.0 put it. The flow places each pin from a pin plan
  written from release 1.0's routed database (the plan, section Floorplan),
  and ``make views`` compares the new abstract's pins with it: 708 pins
  equal to the plan. Run 20's abstract is byte for byte release 1.0's.
* Timing: the clock tree, the insertion, the models' arcs and the slack below
  are run 20's, from a new placement and tree. The chip must take the new
  timing models and balance its neighbors to the new insertion.

Changes after release 1.1
-------------------------

The RTL on main differs from release 1.1 in the lanes and the deskew, and the
next release will carry these changes. The ports, their directions, widths
and pin positions stay as they are, and so do the register map and the minimum
reset length. What the chip sees:

* Lane reset: the lane's read side in the core domain enters reset two
  ``core_clk`` edges after ``rst_rxN_n`` falls, where release 1.1 entered it
  at once, so the other lanes and the deskew see the lane leave the ready
  state only at a core edge. The rx side is still cleared at once. A burst in
  flight is aborted two core edges later than before.
* Deskew: the fix of the interface specification's Deskew section. A marker
  lost on one lane costs only its own burst in the cases of the testbench's
  ``abort_backlog`` and ``stray_lead`` runs, which release 1.1 lost. After a
  reset of at least 32 ns, every burst whose words all arrive on every lane
  after the lanes have left reset is delivered, with the one known exception
  that the section gives.
* Counters: ``MARKER_DISCARDS`` also counts the markers that the deskew
  drops while a lane is not ready. ``LANE0_LOSSES`` to ``LANE3_LOSSES`` do
  not count the entry with which a lane reports a marker dropped in reset.
* Constraints: the lane reset pins ``rst_rx0_n`` .. ``rst_rx3_n`` have a
  zero input delay on ``core_clk`` in both modes, beside the 600 ps bound
  that every reset pin has, because each now reaches the data input of its
  read side's first synchronizer stage.
* Layout and views: the next release is a new placement and clock tree, so
  the chip must take its timing models and balance its neighbors to its
  insertion. The pin plan keeps every signal pin where release 1.0 put it.

Outline and ports
-----------------

The block is 241.65 x 162.27 um. Lanes enter on the west edge, the stream
leaves on the east edge, and clocks, resets, the register slave and the test
ports are on the north edge. The south edge has no pins. Every signal pin sits
on the block's edge, on M4 (west and east) or M5 (north). Positions are from
the south-west corner of the outline.

.. list-table:: Signal pins by edge (release 1.0's abstract, which run 20's equals byte for byte)
   :header-rows: 1
   :widths: 8 7 45 8 14 18

   * - Edge
     - Layer
     - Ports
     - Count
     - Span
     - Clock
   * - west
     - M4
     - ``rxclk0`` .. ``rxclk3``, ``rst_rx0_n`` .. ``rst_rx3_n``,
       ``rx0_data[63:0]``, ``rx0_valid`` .. ``rx3_data[63:0]``,
       ``rx3_valid``, lane 0 at the top
     - 268
     - y 49.7 to 131.1 um
     - each lane's own ``rxclkN``
   * - east
     - M4
     - ``m_axis_tdata[255:0]``, ``m_axis_tkeep[31:0]``, ``m_axis_tlast``,
       ``m_axis_tid[4:0]``, ``m_axis_tvalid``, ``m_axis_tready``
     - 296
     - y 10.9 to 87.0 um
     - ``core_clk``
   * - north
     - M5
     - ``core_clk`` (x 125.8 um), ``cfg_clk`` (x 115.9 um),
       ``rst_core_n``, ``rst_cfg_n``, ``s_axil_*``
     - 110
     - x 58.2 to 240.8 um
     - ``cfg_clk`` for ``s_axil_*``
   * - north
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - x 3.3 to 238.9 um
     - static, or the chain's clock in ``shift``

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 22 of each,
1.6 um wide and running from y 2.15 to 160.12 um. They come in pairs, each
``VSS`` strap 2.8 um left of its ``VDD`` strap, repeated every 10.8 um. The
chip grid connects to them from the Pad layer above. Signals inside use M2 to
M7 and the block's own mesh fills M8, so the abstract obstructs M1 to M8 over
the whole outline. M9 outside the straps is free, but the chip must not put
signals there, because the straps must stay reachable from above.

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
AXI4-Lite ports are timed against the clock that the host side uses.

The egress switch neighbor balances to the ``core_clk`` insertion. The table
gives the insertion from each clock pin to the flop and macro clock pins, at
the late rising edge with 5% derate, with the pin driven ideally as in the
timing models. These are the figures that the models carry.

.. list-table:: Clock insertion, run 20 (min, mean and max over the sinks, ps)
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow corner
     - Fast corner
     - Skew, slow and fast
   * - ``core_clk``
     - 9,760
     - 194.7, 223.4, 253.1
     - 114.3, 138.6, 173.3
     - 58.4, 59.0
   * - ``cfg_clk``
     - 118
     - 206.7, 213.2, 216.6
     - 120.8, 127.5, 131.3
     - 9.9, 10.5
   * - ``rxclk0``
     - 1,012
     - 159.9, 171.8, 182.4
     - 95.3, 101.6, 109.1
     - 22.5, 13.8
   * - ``rxclk1``
     - 1,012
     - 154.0, 163.5, 173.8
     - 90.1, 96.5, 104.2
     - 19.9, 14.1
   * - ``rxclk2``
     - 1,012
     - 155.1, 163.7, 172.7
     - 91.4, 97.0, 103.4
     - 17.6, 12.0
   * - ``rxclk3``
     - 1,012
     - 162.1, 175.5, 184.6
     - 97.3, 104.3, 109.9
     - 22.5, 12.6

The specification caps the insertion of ``core_clk`` and the rx clocks at
350 ps, the skew at 80 ps in every domain, and the distance between the mean
insertions of ``cfg_clk`` and ``core_clk`` at 80 ps. Every clock meets its
caps at both corners. The neighbor should be balanced to the ``core_clk``
mean, 223.4 ps at the slow corner and 138.6 ps at the fast corner, plus
whatever the chip's own driver adds at the pin. Release 1.0's means were
219.7 ps and 136.5 ps. Sign-off drives each clock pin through a
``BUFx2_ASAP7_75t_L``, which adds 30 to 36 ps at the slow corner and 14 to
16 ps at the fast corner. With that driver ``core_clk`` reaches its sinks in
230.8 to 289.1 ps (mean 259.4) at the slow corner and 130.5 to 189.5 ps
(mean 154.9) at the fast corner (``make clock-report``).

The ``cfg_clk`` tree is short and padded at its root, so its mean insertion
lies 10.2 ps (slow) and 11.2 ps (fast) below that of ``core_clk`` from an
ideal pin, and 15.8 ps and 13.7 ps below with the sign-off driver.

Sign-off also checks how far each port register's clock arrival lies from the
mean arrival over the port registers of its interface, because the port
budgets below count from that mean. The table gives the worst register of
each clock in ``func``. In ``shift`` the scan ports add a few registers, and
the worst is 28.4 ps (``core_clk``, fast corner, against 250 ps). The worst
clock slew at a register clock pin is 51.4 ps against 60 ps, at the typical
corner.

.. list-table:: Port register clock arrival against the mean, ``func``, run 20 (ps)
   :header-rows: 1

   * - Clock
     - Port registers
     - Slow
     - Typical
     - Fast
     - Limit
   * - ``core_clk``
     - 300
     - 5.6
     - 13.3
     - 16.8
     - 47.1
   * - ``cfg_clk``
     - 116
     - 5.9
     - 5.9
     - 5.9
     - 94.1
   * - ``rxclk0``
     - 65
     - 7.8
     - 5.0
     - 3.4
     - 64.0
   * - ``rxclk1``
     - 65
     - 1.8
     - 1.9
     - 2.5
     - 64.0
   * - ``rxclk2``
     - 65
     - 2.4
     - 1.5
     - 1.9
     - 64.0
   * - ``rxclk3``
     - 65
     - 9.1
     - 6.0
     - 4.4
     - 64.0

Port timing budgets
-------------------

The budgets are those of the sign-off constraints of both modes. Each counts
from the mean clock arrival at the port registers of its interface, because
the chip balances each neighbor to the block's insertion. Every input is
driven by a ``BUFx2_ASAP7_75t_L`` and every pin is loaded with 5 fF.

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
     - the clock of the chain's end flop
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

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum low time
   * - ``rst_core_n``
     - the ``core_clk`` domain and both ends of every lane's elastic buffer
     - 32 ns
   * - ``rst_rx0_n`` .. ``rst_rx3_n``
     - both ends of that lane's elastic buffer
     - 32 ns
   * - ``rst_cfg_n``
     - the ``cfg_clk`` domain
     - 32 ns

All six resets are active low and asserted asynchronously. Each must stay low
for at least 32 ns with its clocks running, because the pointers and state are
cleared synchronously behind the reset synchronizers. Each domain that a reset
clears leaves reset two edges of its own clock after the pin rises, except the
lanes' read side in the core domain, which leaves a core reset one
``core_clk`` edge later (new in release 1.1). No order
between the resets is required, and each may be asserted alone. A port accepts
no transfer while the logic behind it is in reset.

At power-up we hold all six low until every clock runs, release them, and then
load the schedule through the shadow table and ``CONTROL.swap``. After any
core reset the host must load the schedule again, and ``STICKY.core_reset``
tells it so. In ``test_mode`` the synchronized resets stay inactive.

Scan
----

Sixteen scan chains were stitched by location after global placement and put
in clock-tree order after the clock stage. Each keeps to one clock domain and
inverts at every flop, because the ASAP7 scan flops have only an inverted
output. Chain N runs from ``scan_in[N]`` to ``scan_out[N]``.

.. list-table:: Scan chains, run 20
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0
     - ``rxclk2``
     - 1,010
   * - 1
     - ``rxclk1``
     - 1,010
   * - 4
     - ``rxclk3``
     - 1,010
   * - 2, 5
     - ``rxclk0``
     - 505
   * - 6
     - ``cfg_clk``
     - 116
   * - 3, 7 to 14
     - ``core_clk``
     - 974
   * - 15
     - ``core_clk``
     - 973

In ``shift`` all six clocks run at 200 MHz from one tester edge, with 150 ps
of setup uncertainty and 8 ps of hold uncertainty. ``scan_en`` and
``test_mode`` are held high, which opens every clock gate and holds the
synchronized resets inactive. Each scan port is timed against the clock of
the flop at its end of the chain, from that clock's mean arrival, with 2.0 ns
outside (max) and 0 ps (min). The lane, stream and register budgets above
hold in ``shift`` as well. In functional mode both test inputs must be tied
low. The chain order follows the placement, so the stitch's chain report
(chain, clock, length, first and last flop) is handed off with the netlist.
The project's scan shift simulation on the routed netlist of run 15 shifted a
pattern through all 16 chains and got it back on each (1,266 shift cycles).

Power
-----

On the sustained full-rate workload of the testbench (6.15 us in ``func``,
typical corner) the block draws 98.3 mW. The SRAM macros take most of it,
and their figure is only what their models give, so the total is an
estimate. Glitch power is not counted, because the activity comes from a
simulation without cell delays.

.. list-table:: Power on the workload, run 20
   :header-rows: 1

   * - Group
     - mW
   * - SRAM macros
     - 80.2
   * - registers
     - 6.5
   * - clock tree
     - 6.1
   * - other logic
     - 5.4
   * - total
     - 98.3

The static IR drop is counted from the block's 22 M9 pins of each rail with
ideal supplies, and with 6 mW for each ``fakeram_256x128`` and 1 mW for each
``fakeram7_64x28``. Both rails are well inside the limit of 2.5%, and both
worst points lie at the schedule table ``u_slot_check.u_table0`` near the
north edge. These figures rest on the macro estimates as well.

.. list-table:: Static IR drop, run 20
   :header-rows: 1

   * - Rail
     - Drop
     - Limit
   * - ``VDD``
     - 0.99% (6.9 mV)
     - 2.5%
   * - ``VSS``
     - 1.29% (9.0 mV)
     - 2.5%

The drop of the chip grid down to the block's pins comes on top of these, so
the chip must budget its own share separately.

Hand-off views
--------------

``make views`` writes every view afresh from the routed database into the
build folder's ``views`` directory and reads each one back with the tool that
the top will use. A view that can't be written or read back, or a tool
warning in its log, fails the target. In run 20 it ran on the release
build's ``6_final.odb``, with its merged ``6_final.gds`` and its
``6_final.spef``, made and read back every view in 2385 s, and ended in
``ARCS PASS: 324 port groups and arcs in 4 models`` and ``PINS PASS: 708
pins equal to the plan``. The abstract ``haddock_obr.lef`` is byte for byte
release 1.0's (compared with ``cmp``): the same outline, pins and
obstructions.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - View
     - Contents and how it is made
     - Read back in run 20
   * - GDS
     - ``haddock_obr.gds``, the flow's final layout, already merged with the
       cell and macro layouts
     - KLayout: one top cell ``haddock_obr`` of 241.650 x 162.270 um, equal
       to the die, 120 cells, no empty cell but the two SRAM masters. Passes.
   * - LEF
     - ``haddock_obr.lef``, from OpenROAD ``write_abstract_lef
       -bloat_occupied_layers``, then obstructions set over the whole
       outline on M1 to M8
     - OpenROAD: outline equal to the die, 710 pins, one for each port on
       the same layer and edge, supply pins on M9 only, obstructions on M1
       to M8, and the physical netlist linked against the abstracts of all
       three flavors, 163,332 instances as in the database. The 708 signal
       pins equal the pin plan in name, direction, layer and rectangle.
       Passes.
   * - Liberty
     - ``haddock_obr_MODE_CORNER.lib`` for ``func`` and ``shift`` at the slow
       and fast corners, from OpenSTA ``write_timing_model``, each in a
       session with only that corner's Liberty and parasitics and the mode's
       SDC without ``set_driving_cell``, in ``shift`` with ``scan_en`` held
       on its loads (see the timing models below)
     - OpenSTA: each of the four models alone in a wrapper, its port arcs
       timed and compared with the block's own (below). Passes.
   * - netlist
     - ``haddock_obr.v`` without fill, tap and decap cells, and
       ``haddock_obr_physical.v`` with them, from ``write_verilog``
     - OpenROAD: the first linked with the slow corner's Liberty of all three
       flavors, the SPEF and each mode's SDC. Passes in both modes (worst
       setup 9.9 ps in ``func`` and worst hold 34.7 ps, at the slow
       corner). The second is linked in the LEF check.
   * - SPEF
     - ``haddock_obr_slow.spef`` and ``haddock_obr_fast.spef``, the flow's
       extraction. ASAP7 has one set of rules, so both corners carry the same
       parasitics, as in sign-off.
     - OpenROAD, in the netlist, model and block sessions. 116 drivers have
       no parasitics (118 in release 1.0's views, where 114 of them were
       unconnected clock-tree load cells, ``clkload*``, and four the unread
       low address bits of ``s_axil_awaddr`` and ``s_axil_araddr``). Run 20's
       netlist holds 112 ``clkload*`` cells.
   * - SDC
     - ``sdc/haddock_obr_func.sdc`` and ``sdc/haddock_obr_shift.sdc``, each
       mode's constraints as used in sign-off, with the shared part inlined
     - OpenROAD, on the netlist with its parasitics, and in the Gray report
   * - Gray report
     - ``reports/gray_report.rpt``: for all 40 pointer bits (four lanes, write
       and read, five bits each), the datapath delay at the slow and fast
       corners against 600 ps, and each bit's share of its bus's spread
       against 150 ps
     - none, it is a report. Every bus passes at both corners (below).

The kit has only abstracts of the ``fakeram_256x128`` and ``fakeram7_64x28``
macros, so the GDS holds them as empty cells of those names. The chip must
put the macro layouts in at its own merge.

Each model carries the clock insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on its clock pins, and its setup, hold and clock
to output arcs already contain that insertion. ``write_timing_model`` writes
the max arc without the late derate, so the views replace both arcs with the
measured minimum and maximum of the insertion table above (the functional
figures in both modes, which share the tree). The supply pins, which the tool
writes as signal inputs, become ``pg_pin`` entries. Note that OpenSTA reads the arcs
as they stand only with propagated clocks. With an ideal clock on the block's
pin, it takes the clock tree path back out of every arc, so the top sees the
block as if its clock arrived at the registers with the edge.

Gray pointer buses
~~~~~~~~~~~~~~~~~~

Each lane has a write pointer bus into ``core_clk`` and a read pointer bus
back to its lane clock, five bits each. The delay runs from the launching
flop's clock pin to the first synchronizer stage, and the spread is the
latest bit's late delay less the earliest bit's early delay.

.. list-table:: Gray buses, run 20, worst delay and spread (ps)
   :header-rows: 1

   * - Bus
     - Slow corner
     - Fast corner
   * - write pointers, lanes 0 to 3
     - 86.9 to 89.1, spread 19.0 to 20.6
     - 44.7 to 45.5, spread 8.9 to 9.5
   * - read pointers, lanes 0 to 3
     - 119.4 to 128.9, spread 31.3 to 47.6
     - 61.6 to 66.4, spread 14.9 to 21.5

The limits are 600 ps of delay on every bit and 150 ps of spread within a bus.

Timing models against the block
-------------------------------

Each model is compared with the block by reading it back into OpenSTA, alone
in a wrapper with propagated clocks, and timing its port arcs exactly as the
block's own: every data port from or to the edge of each clock at its pin,
with 5 fF on the outputs, no input driver and no clock uncertainty. The
figures below are model less block, over the port groups of each interface,
in the models of run 20's database (``reports/arcs.rpt``). The ``shift``
models give the functional figures on the functional ports, and have no reset
arcs because ``test_mode`` holds the synchronized resets inactive.

.. list-table:: Model less block (ps, run 20's database)
   :header-rows: 1

   * - Ports
     - Arc
     - Slow corner
     - Fast corner
   * - lanes
     - setup, hold
     - -9.5 to -8.3, -9.9 to -8.6
     - -5.7 to -5.0, -5.8 to -5.1
   * - ``m_axis_tready``
     - setup, hold
     - -24.2, -17.1
     - -15.4, -10.3
   * - ``m_axis`` outputs
     - clock to output, late
     - -5.0 to -3.8
     - -5.1 to -3.9
   * - ``m_axis`` outputs
     - clock to output, early
     - +44.6 to +49.2
     - +25.0 to +26.8
   * - ``s_axil`` inputs
     - setup, hold
     - -39.6 to -13.4, -14.0 to -12.5
     - -21.8 to -7.8, -8.2 to -7.4
   * - ``s_axil`` outputs
     - clock to output, late and early
     - -4.1 to -2.1, +40.9 to +45.2
     - -3.4 to -2.7, +22.0 to +24.1
   * - resets
     - setup (600 ps bound)
     - -21.7 to -10.8
     - -13.0 to -6.2
   * - ``scan_in`` (``shift``)
     - setup, hold
     - -17.6 to -10.0, -15.1 to -10.7
     - -9.0 to -6.0, -9.4 to -6.2
   * - ``scan_out`` (``shift``)
     - clock to output, late and early
     - -12.3 to -5.5, +38.8 to +47.6
     - -9.1 to -3.5, +20.1 to +24.4

Every model arc is optimistic against the block, because the model's setup,
hold and late output arcs come out a few percent below the block's own derated
paths. The top should therefore keep 40 ps of margin at the slow corner and
22 ps at the fast corner on every setup path to or from the block, and 18 ps
and 11 ps on every hold path into it.

The early clock to output is the largest difference. A model has one table
per output arc, built from the late path, so the top's hold checks at the
stream and register receivers see the block's outputs change up to 50 ps
(slow) or 27 ps (fast) later than they really can, and up to 48 ps on
``scan_out`` in ``shift``. The top must time hold at
the switch with the block's own early figures. The fastest ``m_axis_t*``
output changes 286.5 ps after the ``core_clk`` edge at the pin at the slow
corner and 174.1 ps at the fast corner, and the fastest ``s_axil_*`` output
280.3 ps and 159.0 ps after the ``cfg_clk`` edge (run 20).

The signed-off ``shift`` constraints hold ``scan_en`` at 1 on its port, and
OpenSTA then passes only the falling clock edge through every clock gate.
With SE held at 1, the ASAP7 gate's conditional clock arc, which has only a
falling edge, takes the place of its plain arc, so OpenSTA leaves the
registers behind the clock gates untimed, and with them the scan ports whose
chain starts or ends on one. Sign-off times these registers itself. For the
``shift`` models and the block's own arcs, the views therefore hold
``scan_en`` at 1 on the SE pins of the scan flops, found through its
buffer tree, and leave it free on the clock gates, which are open in shift
all the same. A false path from ``scan_en`` keeps it without arcs of its own,
and ``test_mode`` stays held at its port, so the resets still have none.

.. list-table:: Scan ports with arcs in ``shift``, release 1.0's database (run 15)
   :header-rows: 1

   * - Ports
     - ``scan_en`` held at its port
     - ``scan_en`` held at its loads
   * - ``scan_in``
     - 6 of 16
     - 16 of 16
   * - ``scan_out``
     - 10 of 16
     - 16 of 16

Both ``shift`` models and the block agree on this at both corners, and
``make views`` fails if a scan port has no arcs in ``shift``. In run 20's
views every scan port has arcs in both ``shift`` models, as in release 1.0's.
A top that times the netlist flat in ``shift`` with the delivered SDC meets
the same limit of OpenSTA and needs the same change.

Sign-off
--------

At commit 1dadf7f, ``make signoff`` in run 20's build folder found every
stage up to date by content and ran the sign-off run (``signoff run
signoff/haddock_obr.toml``) and the project's checks; the release bars
(``signoff run signoff/haddock_obr.toml --release``) ran beside it in the
same folder::

    SIGNOFF PASS haddock_obr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

for the sign-off run, and the same for the release bars, which passed all
28 checks under the release rules (an open item fails)::

    SIGNOFF PASS haddock_obr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compares the run's main figures with ``runs/signoff.csv``,
which holds run 20's figures, written from its build folder with
``--record``. Run 20's first sign-off run, at commit 0a3beaa, had passed
every check of the design and failed the record check alone, on 1,270
endpoints under the constraints' exceptions against run 18's recorded 1,268:
the third stage of the core reset synchronizer is one more register that the
resets' bounded paths reach (run 19, with a copy of that stage, had 1,270 as
well).

.. list-table:: Worst slack, run 20 (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - slow
     - 9.9
     - 34.7
   * - ``func``
     - typical
     - 121.3
     - 20.2
   * - ``func``
     - fast
     - 181.8
     - 10.0
   * - ``shift``
     - slow
     - 348.5
     - 30.7
   * - ``shift``
     - typical
     - 429.1
     - 18.9
   * - ``shift``
     - fast
     - 474.4
     - 10.0

The worst setup path runs from ``u_epoch_release.offset[0]`` to the clock
gate of page link 70. The worst hold path at the fast corner, in both modes,
runs from ``u_reassembly.g_write[1].data[1]`` into bank 1's low macro, at
the 10 ps that the ECO keeps. The ECO swapped 4 cells to RVT for hold and 7
drivers of slow nets to SLVT, and none for setup.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Checks
     - Run 20
   * - design, bench, coverage, mutants, gate-level bench, size,
       equivalence, RTL match, structure, crossings, placement, macros,
       grid, routing, power, IR drop, LVS, corners, parasitics, clocks,
       electrical, SDC, constrained, exceptions, goals, slack
     - pass
   * - DRC
     - pass. No marker in the judged rules, and the GDS holds every wire,
       via, pin and cell of the database. The deck ran on 85 of the die's
       425 windows, and 85,978 markers in 16 rules that stock blocks also
       break were not judged.
   * - record
     - pass, 17 of 17 figures against run 20's record (at commit 0a3beaa,
       before the record held run 20's figures, it failed on the count of
       excepted endpoints; above)
   * - lock, frozen, antenna, rebuilt, levels, faults
     - not applicable. The kit has no antenna rules and no macro is a
       hardened block. The configuration freezes nothing and lists no
       rebuilt view or fault. The lock is compared in CI, not in these
       build folders.

Release 1.0 (commit 6581b10) was made by run 17, ``make signoff`` in a clean
checkout, and its release bars (``signoff run signoff/haddock_obr.toml
--release``) in the same folder. Both ended in ``SIGNOFF PASS``, 28 passed,
with the record check passing against run 15's figures.

Open items
----------

Two items stand open in ``signoff/pending``. Neither changes the block's ports, timing or views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - Bench runs ``abort_backlog`` and ``stray_lead``
     - The deskew can lose a good burst behind a lost marker. After an
       aborted burst, when the next marker is lost on the lane that still
       holds the rest of the aborted burst, the good burst behind a dead
       burst of 8 to 14 words was lost in 12 of 16 cases, at leads of 3 to 6
       words. After a lost marker, 3 of 16 cases lost a good burst with 3 or
       4 stray words in front of its markers on the lost lane at a lead of 5
       or 6 words. In these runs the lost burst's frame was missing from the
       stream, and no frame came out corrupt.
   * - Mutant survivor, bit 18 of the ``LANE3_LOSSES`` counter
     - No bench run of the 40-second budget counts 262,144 losses, and no
       counter can be preset.
