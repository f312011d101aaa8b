Haddock-OBR integration notes
=============================

Haddock-OBR is delivered as one hard block, ``haddock_obr``, with its layout,
abstract, timing models and constraints. The chip places one per optical
uplink. These notes give what the chip needs around the block. The function of
every port and register is in the interface specification.

These notes are for release 1.2 and give the figures of run 26, its build.
Synthesis, floorplan and placement are run 25's, made from a clean checkout
of commit 6ff4854 at twelve threads, and that build folder was copied up to
placement. A clean checkout of commit 9327935, whose stage inputs up to
placement equal 6ff4854's by content, then made the clock tree, global and
detailed routing, the timing ECO and the merged layout at twelve threads.
``make signoff`` at commit c852aab, which changes no stage input, found every
stage up to date and ran the sign-off run and the project's checks, and
``make views`` ran in the same folder. Every figure below is from run 26
unless another run is named. Release 1.2 is commit c08003e.
The timing ECO (``flow/eco.tcl``) swaps cells to their SLVT and RVT twins and
moves no wire, so the netlist holds LVT, SLVT and RVT cells, and the chip
must load all three libraries. Figures that pass through an SRAM macro rest
on its typical-only view, derated by 10%, and are estimates.

Release 1.0 (commit 6581b10, run 17) was followed by release 1.1 (commit
1dadf7f, run 20). Release 1.1 brought the first deskew fix, which stopped the
losses of the testbench's ``long_abort`` and ``stray_words`` runs, and let the
lanes' read side leave a core reset one ``core_clk`` edge after the rest of
the core. It kept every port and pin of release 1.0 and came with a new
placement and clock tree.

Changes in release 1.2
----------------------

Release 1.2 changes the lanes and the deskew against release 1.1. The ports,
their directions, widths and pin positions are unchanged, and so are the
register map and the minimum reset length. What the chip sees:

* Lane reset: the lane's read side in the core domain enters reset two
  ``core_clk`` edges after ``rst_rxN_n`` falls, where release 1.1 entered it
  at once, so the other lanes and the deskew see the lane leave the ready
  state only at a core edge. The rx side is still cleared at once. A burst in
  flight is aborted two core edges later than in release 1.1.
* Deskew: the fix of the interface specification's Deskew section. A marker
  lost on one lane costs only its own burst in the cases of the testbench's
  ``abort_backlog`` and ``stray_lead`` runs, which release 1.1 lost. After a
  reset of at least 32 ns, every burst whose words all arrive on every lane
  after the lanes have left reset is delivered. The known exceptions are
  given in that section and under Open items, below.
* Counters: ``MARKER_DISCARDS`` also counts the markers that the deskew
  drops while a lane is not ready. ``LANE0_LOSSES`` to ``LANE3_LOSSES`` do
  not count the entry with which a lane reports a marker dropped in reset.
* Constraints: the lane reset pins ``rst_rx0_n`` .. ``rst_rx3_n`` have a
  zero input delay on ``core_clk`` in both modes, beside the 600 ps bound
  that every reset pin has, because each now reaches the data input of its
  read side's first synchronizer stage.
* Layout and views: a new placement and a new ``core_clk`` tree, so the chip
  must take the new timing models and balance its neighbors to the new
  insertion (Clocks, below). The pin plan keeps every signal pin where
  release 1.0 put it.

Outline and ports
-----------------

The block is 241.65 x 162.27 um. Lanes enter on the west edge, the stream
leaves on the east edge, and clocks, resets, the register slave and the test
ports are on the north edge. The south edge has no pins. Every signal pin sits
on the block's edge, on M4 (west and east) or M5 (north). Positions are from
the south-west corner of the outline.

.. list-table:: Signal pins by edge (the pin plan, which run 26's abstract equals)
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

.. list-table:: Clock insertion, run 26 (min, mean and max over the sinks, ps)
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow corner
     - Fast corner
     - Skew, slow and fast
   * - ``core_clk``
     - 9,796
     - 194.2, 223.9, 261.1
     - 114.3, 139.0, 188.0
     - 66.9, 73.7
   * - ``cfg_clk``
     - 118
     - 209.0, 213.0, 216.8
     - 122.2, 126.2, 130.2
     - 7.8, 8.1
   * - ``rxclk0``
     - 1,033
     - 158.1, 166.3, 176.2
     - 93.4, 98.5, 105.5
     - 18.1, 12.1
   * - ``rxclk1``
     - 1,033
     - 157.2, 167.0, 181.5
     - 93.0, 98.8, 107.3
     - 24.3, 14.3
   * - ``rxclk2``
     - 1,033
     - 155.4, 163.9, 174.9
     - 91.8, 97.0, 104.2
     - 19.5, 12.4
   * - ``rxclk3``
     - 1,033
     - 164.9, 181.5, 196.9
     - 98.8, 110.3, 123.2
     - 32.0, 24.3

The specification caps the insertion of ``core_clk`` and the rx clocks at
350 ps, the skew at 80 ps in every domain, and the distance between the mean
insertions of ``cfg_clk`` and ``core_clk`` at 80 ps. Every clock meets its
caps at both corners. The neighbor should be balanced to the ``core_clk``
mean, 223.9 ps at the slow corner and 139.0 ps at the fast corner, plus
whatever the chip's own driver adds at the pin. Release 1.1's means were
223.4 ps and 138.6 ps. Sign-off drives each clock pin through a
``BUFx2_ASAP7_75t_L``, which adds 30 to 36 ps at the slow corner and 14 to
16 ps at the fast corner. With that driver ``core_clk`` reaches its sinks in
230.4 to 297.1 ps (mean 259.9) at the slow corner and 130.6 to 204.2 ps
(mean 155.3) at the fast corner (``make clock-report``).

The ``cfg_clk`` tree is short and padded at its root, so its mean insertion
lies 10.9 ps (slow) and 12.9 ps (fast) below that of ``core_clk`` from an
ideal pin, and 16.8 ps and 15.5 ps below with the sign-off driver.

Sign-off also checks how far each port register's clock arrival lies from the
mean arrival over the port registers of its interface, because the port
budgets below count from that mean. The table gives the worst register of
each clock in ``func``. In ``shift`` the scan ports add a few registers, and
the worst is 42.2 ps (``core_clk``, fast corner, against 250 ps). The worst
clock slew at a register clock pin is 54.1 ps against 60 ps, at the typical
corner.

.. list-table:: Port register clock arrival against the mean, ``func``, run 26 (ps)
   :header-rows: 1

   * - Clock
     - Port registers
     - Slow
     - Typical
     - Fast
     - Limit
   * - ``core_clk``
     - 300
     - 16.3
     - 19.1
     - 22.0
     - 47.1
   * - ``cfg_clk``
     - 116
     - 3.5
     - 3.4
     - 3.6
     - 94.1
   * - ``rxclk0``
     - 65
     - 3.2
     - 1.5
     - 2.5
     - 64.0
   * - ``rxclk1``
     - 65
     - 3.4
     - 1.4
     - 1.9
     - 64.0
   * - ``rxclk2``
     - 65
     - 1.8
     - 2.5
     - 3.2
     - 64.0
   * - ``rxclk3``
     - 65
     - 13.4
     - 10.6
     - 9.4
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
``core_clk`` edge later. That read side also enters a lane reset only two
``core_clk`` edges after ``rst_rxN_n`` falls, while the lane's rx side is
cleared at once. No order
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

.. list-table:: Scan chains, run 26
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0
     - ``rxclk2``
     - 1,031
   * - 1
     - ``rxclk1``
     - 1,031
   * - 4
     - ``rxclk3``
     - 1,031
   * - 2
     - ``rxclk0``
     - 516
   * - 5
     - ``rxclk0``
     - 515
   * - 6
     - ``cfg_clk``
     - 116
   * - 3, 7, 8
     - ``core_clk``
     - 979
   * - 9 to 15
     - ``core_clk``
     - 978

In ``shift`` all six clocks run at 200 MHz from one tester edge, with 150 ps
of setup uncertainty and 8 ps of hold uncertainty. ``scan_en`` and
``test_mode`` are held high, which opens every clock gate and holds the
synchronized resets inactive. Each scan port is timed against the clock of
the flop at its end of the chain, from that clock's mean arrival, with 2.0 ns
outside (max) and 0 ps (min). The lane, stream and register budgets above
hold in ``shift`` as well. In functional mode both test inputs must be tied
low. The chain order follows the placement, so the stitch's chain report
(chain, clock, length, first and last flop) is handed off with the netlist.
The project's scan shift simulation on the routed netlist of run 26 shifted a
pattern through all 16 chains and got it back on each (1,287 shift cycles).

Power
-----

On the sustained full-rate workload of the testbench (6.15 us in ``func``,
typical corner) the block draws 98.8 mW. The SRAM macros take most of it,
and their figure is only what their models give, so the total is an
estimate. Glitch power is not counted, because the activity comes from a
simulation without cell delays.

.. list-table:: Power on the workload, run 26
   :header-rows: 1

   * - Group
     - mW
   * - SRAM macros
     - 80.2
   * - registers
     - 6.7
   * - clock tree
     - 6.3
   * - other logic
     - 5.7
   * - total
     - 98.8

The static IR drop is counted from the block's 22 M9 pins of each rail with
ideal supplies, and with 6 mW for each ``fakeram_256x128`` and 1 mW for each
``fakeram7_64x28``. Both rails are well inside the limit of 2.5%, and both
worst points lie at the schedule table ``u_slot_check.u_table0`` near the
north edge. These figures rest on the macro estimates as well.

.. list-table:: Static IR drop, run 26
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
warning in its log, fails the target. In run 26 it ran on the build's
``6_final.odb``, with its merged ``6_final.gds`` and its extraction, made
and read back every view in 2279 s, and ended in ``ARCS PASS: 324 port
groups and arcs in 4 models`` and ``PINS PASS: 708 pins equal to the
plan``. The 708 signal pins of the abstract ``haddock_obr.lef`` equal the
pin plan in name, direction, layer and rectangle, so they stand where
release 1.0 put them.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - View
     - Contents and how it is made
     - Read back in run 26
   * - GDS
     - ``haddock_obr.gds``, the flow's final layout, already merged with the
       cell and macro layouts
     - KLayout: one top cell ``haddock_obr`` of 241.650 x 162.270 um, equal
       to the die, 128 cells, no empty cell but the two SRAM masters. Passes.
   * - LEF
     - ``haddock_obr.lef``, from OpenROAD ``write_abstract_lef
       -bloat_occupied_layers``, then obstructions set over the whole
       outline on M1 to M8
     - OpenROAD: outline equal to the die, 710 pins, one for each port on
       the same layer and edge, supply pins on M9 only, obstructions on M1
       to M8, and the physical netlist linked against the abstracts of all
       three flavors, 166,409 instances as in the database. The 708 signal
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
       setup 7.2 ps in ``func`` and worst hold 32.2 ps, at the slow
       corner, and worst setup 447.2 ps and worst hold 28.1 ps in ``shift``).
       The second is linked in the LEF check.
   * - SPEF
     - ``haddock_obr_slow.spef`` and ``haddock_obr_fast.spef``, the flow's
       extraction. ASAP7 has one set of rules, so both corners carry the same
       parasitics, as in sign-off.
     - OpenROAD, in the netlist, model and block sessions. 115 drivers have
       no parasitics (116 in run 20's views). Run 26's netlist holds 111
       unconnected clock-tree load cells (``clkload*``), and in release
       1.0's views the drivers beside these were the four unread low address
       bits of ``s_axil_awaddr`` and ``s_axil_araddr``.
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

.. list-table:: Gray buses, run 26, worst delay and spread (ps)
   :header-rows: 1

   * - Bus
     - Slow corner
     - Fast corner
   * - write pointers, lanes 0 to 3
     - 89.3 to 96.4, spread 19.9 to 26.7
     - 45.9 to 49.4, spread 9.5 to 12.9
   * - read pointers, lanes 0 to 3
     - 119.3 to 120.8, spread 36.9 to 37.9
     - 61.7 to 62.6, spread 17.9 to 18.5

The limits are 600 ps of delay on every bit and 150 ps of spread within a bus.

Timing models against the block
-------------------------------

Each model is compared with the block by reading it back into OpenSTA, alone
in a wrapper with propagated clocks, and timing its port arcs exactly as the
block's own: every data port from or to the edge of each clock at its pin,
with 5 fF on the outputs, no input driver and no clock uncertainty. The
figures below are model less block, over the port groups of each interface,
in the models of run 26's database (``reports/arcs.rpt``). The ``shift``
models give the functional figures on the functional ports, and have no reset
arcs because ``test_mode`` holds the synchronized resets inactive.

.. list-table:: Model less block (ps, run 26's database)
   :header-rows: 1

   * - Ports
     - Arc
     - Slow corner
     - Fast corner
   * - lanes
     - setup, hold
     - -8.8 to -8.2, -9.0 to -8.6
     - -5.3 to -5.0, -5.4 to -5.1
   * - ``m_axis_tready``
     - setup, hold
     - -24.2, -15.2
     - -17.6, -9.0
   * - ``m_axis`` outputs
     - clock to output, late
     - -5.6 to -3.3
     - -5.4 to -3.5
   * - ``m_axis`` outputs
     - clock to output, early
     - +41.2 to +49.8
     - +22.9 to +28.8
   * - ``s_axil`` inputs
     - setup, hold
     - -39.8 to -13.3, -13.8 to -12.4
     - -22.0 to -7.8, -8.1 to -7.3
   * - ``s_axil`` outputs
     - clock to output, late and early
     - -2.9 to -2.3, +41.5 to +44.2
     - -3.0 to -2.6, +22.0 to +23.0
   * - resets
     - setup (600 ps bound)
     - -22.9 to -10.6
     - -13.8 to -6.3
   * - ``scan_in`` (``shift``)
     - setup, hold
     - -17.0 to -11.9, -15.5 to -11.4
     - -9.8 to -7.2, -12.5 to -6.5
   * - ``scan_out`` (``shift``)
     - clock to output, late and early
     - -11.5 to -4.0, +40.7 to +50.5
     - -8.6 to -2.6, +20.4 to +24.6

Every model arc is optimistic against the block, because the model's setup,
hold and late output arcs come out a few percent below the block's own derated
paths. The top should therefore keep 40 ps of margin at the slow corner and
22 ps at the fast corner on every setup path to or from the block, and 18 ps
and 13 ps on every hold path into it.

The early clock to output is the largest difference. A model has one table
per output arc, built from the late path, so the top's hold checks at the
stream and register receivers see the block's outputs change up to 50 ps
(slow) or 29 ps (fast) later than they really can, and up to 51 ps on
``scan_out`` in ``shift``. The top must time hold at
the switch with the block's own early figures. The fastest ``m_axis_t*``
output changes 275.0 ps after the ``core_clk`` edge at the pin at the slow
corner and 163.5 ps at the fast corner, and the fastest ``s_axil_*`` output
281.0 ps and 159.2 ps after the ``cfg_clk`` edge.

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
``make views`` fails if a scan port has no arcs in ``shift``. In run 26's
views all 32 scan ports have arcs in both ``shift`` models and in the block,
as in release 1.0's.
A top that times the netlist flat in ``shift`` with the delivered SDC meets
the same limit of OpenSTA and needs the same change.

Sign-off
--------

At commit c852aab, ``make signoff`` in run 26's build folder found every
stage up to date by content and ran the sign-off run (``signoff run
signoff/haddock_obr.toml``) and the project's checks. Every check of the
design passed, and the record check failed only because the bench now
measures four figures of the ``rest_armed`` and ``reset_flush_held`` runs
(all 0) that the record, written from run 25, did not hold::

    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): bench_reset_flush_held_cases_lost, bench_rest_armed_bursts_beyond, bench_rest_armed_cases_over, bench_rest_armed_worst_case_beyond

The sign-off run was made again in the same folder with ``--record``, which
writes the run's figures into ``runs/signoff.csv``, and ended in::

    SIGNOFF PASS haddock_obr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every project check passed. The release bars (``--release``) were started
beside the first sign-off run and stopped, and were not run for release 1.2.

.. list-table:: Worst slack, run 26 (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - slow
     - 7.2
     - 32.2
   * - ``func``
     - typical
     - 110.5
     - 20.5
   * - ``func``
     - fast
     - 149.3
     - 7.7
   * - ``shift``
     - slow
     - 261.6
     - 22.3
   * - ``shift``
     - typical
     - 363.9
     - 17.7
   * - ``shift``
     - fast
     - 423.3
     - 1.4

The worst setup path runs from ``u_reassembly.burst_count[8]`` to
``u_reassembly.g_link[72].value[3]``. The worst hold paths are at the fast
corner. In ``func`` the worst runs from ``u_slot_check.sc_word_data[127]``
into ``u_reassembly.g_write[0].data[127]``, and in ``shift`` from
``scan_in[14]`` into the scan input of
``u_epoch_release.buffer_data[0][663]``. Both stay under the 10 ps that the
ECO aims to keep, because its hold rounds found no cell left to swap on them.
The ECO swapped 136 cells to SLVT for setup and 6 to RVT for hold, and no
driver for slew.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Checks
     - Run 26
   * - design, bench, coverage, mutants, gate-level bench, size,
       equivalence, RTL match, structure, crossings, placement, macros,
       grid, routing, power, IR drop, LVS, corners, parasitics, clocks,
       electrical, SDC, constrained, exceptions, goals, slack
     - pass
   * - DRC
     - pass. No marker in the judged rules, and the GDS holds every wire,
       via, pin and cell of the database. The deck ran on 85 of the die's
       425 windows, and 87,801 markers in 16 rules that stock blocks also
       break were not judged.
   * - record
     - fail, 16 of 17 items. The 15 recorded figures are within tolerance
       of run 25's record, and 4 new bench figures are not in the record
       (above).
   * - lock, frozen, antenna, rebuilt, levels, faults
     - not applicable. The kit has no antenna rules and no macro is a
       hardened block. The configuration freezes nothing and lists no
       rebuilt view or fault. The lock is compared in CI, not in these
       build folders.

Release 1.1 (commit 1dadf7f, run 20) and release 1.0 (commit 6581b10, run
17) each ended in ``SIGNOFF PASS`` with 28 checks passed, in the sign-off
run and in the release bars.

Open items
----------

Five items stand open in ``signoff/pending``. None changes the block's
ports, timing or views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - Mutant survivor, bit 18 of the ``LANE3_LOSSES`` counter
       (``counter_bit_18``)
     - No bench run of the 40-second budget counts 262,144 losses, and no
       counter can be preset. A counter clears only at a core reset.
   * - Bench run ``double_loss`` (``deskew_fix_misses``)
     - Behind a header that failed its check, a lane that leads by 6 words
       and loses two markers in a row, behind dead bursts of 0 and 1 payload
       words, loses the next good burst in 3 of 900 cases. The dead marker
       cannot be dropped sooner, because the four words that the leading lane
       reads past its place could be stray words in front of a good marker.
       The run is in ``make bench`` only, because a failing run in the
       sign-off bench would leave coverage and mutants unmeasured.
   * - Ageing sweep restarts at every epoch boundary
       (``ageing_sweep_restart``)
     - The sweep that drops aged frames after an epoch boundary visits one
       source per cycle from source 0 and pauses at each header, and every
       boundary starts it again at source 0. While epochs are shorter than
       the sweep (40 core cycles without bursts, up to 125 with them), the
       aged frames of high-numbered sources keep their pages. A simulation
       with an aged frame on source 31 and epochs of two bursts dropped it
       only after the traffic stopped. The design is not changed.
   * - Lane reset report a cycle late (``deskew_reset_report_late``)
     - In 3,200 lane-reset cases (the reset lane leading by 3 to 6 words,
       resets of 32 to 40 ns, 25 phases, bursts of 0 to 19 payload words
       back to back), one burst whose words all arrived after the lanes left
       reset was lost, at a lead of 6 words and a reset of 40 ns. The other
       lanes' copy of the dead marker reached their heads in the cycle in
       which the reset lane became ready, one cycle before its report. None
       of 4,000 core-reset cases lost a burst, and the bench run
       ``reset_flush`` passes.
   * - Mutant survivor in the deskew (``deskew_mutant_survivors``)
     - The mutants check passes its bars (28 of 30 caught), and beside
       counter bit 18 one mutant survives in ``u_deskew``: the condition
       ``after_abort && state == HUNT`` inverted in ``u_deskew.in_step``
       (the arming of the later-loss check after an abort). No test tells it
       apart yet. The other deskew survivor of run 24, ``dead_older``
       inverted, is caught in run 26.
