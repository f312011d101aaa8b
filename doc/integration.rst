Haddock-OBR integration notes
=============================

Haddock-OBR is delivered as one hard block, ``haddock_obr``, with its layout,
abstract, timing models and constraints. The chip places one per optical
uplink. These notes give what the chip needs around the block. The function of
every port and register is in the interface specification.

Every figure below is from run 15, the closing database of the block. Its
stages from synthesis to detailed routing were made by ``make signoff`` in a
clean checkout of commit 35db913, whose stage inputs up to routing equal those
of commit 6d45680. The final stage was then made again at 6d45680 with the
timing ECO (``flow/eco.tcl``), which swapped 209 cells to SLVT on setup paths
and 34 cells on the 16 scan-input port paths to RVT and moved no wire. The
netlist therefore holds LVT, SLVT and RVT cells, and the chip must load all
three libraries. The block is signed off: run 16, ``make signoff`` in a clean
checkout of commit 6d45680, rebuilt the same database and ended in
``SIGNOFF PASS`` with the same figures (see the last section).
Figures that pass through an SRAM macro rest on its typical-only view,
derated by 10%, and are estimates.

These notes describe release 1.0 (run 17, tag ``v1.0``). Run 18 adds the
deskew fix of the interface specification, section on the deskew, and
changes no port and no constraint. Its pins stay on the same edges and
layers, but the pin placer put 562 of the 708 signal pins at other positions
along their edges, so a top that takes run 18 must take its own abstract. Its
views were made and read back by ``make views``, but the figures below were
not carried over to it. Run 18's own clock insertion and Gray bus figures are
in its run record. After run 18 the flow was changed to fix every signal pin
from a plan copied from release 1.0's routed database (the plan, section
Floorplan), so that a later build keeps release 1.0's pins exactly, and
``make views`` fails on any pin of the abstract that differs from the plan.
No routed build has been made with the plan yet.

Outline and ports
-----------------

The block is 241.65 x 162.27 um. Lanes enter on the west edge, the stream
leaves on the east edge, and clocks, resets, the register slave and the test
ports are on the north edge. The south edge has no pins. Every signal pin sits
on the block's edge, on M4 (west and east) or M5 (north). Positions are from
the south-west corner of the outline.

.. list-table:: Signal pins by edge (run 15 abstract)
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

.. list-table:: Clock insertion, run 15 (min, mean and max over the sinks, ps)
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow corner
     - Fast corner
     - Skew, slow and fast
   * - ``core_clk``
     - 9,747
     - 173.6, 219.7, 251.3
     - 102.4, 136.5, 178.7
     - 77.8, 76.3
   * - ``cfg_clk``
     - 118
     - 208.5, 210.4, 212.7
     - 122.2, 124.2, 126.3
     - 4.1, 4.1
   * - ``rxclk0``
     - 1,012
     - 158.8, 168.2, 178.1
     - 94.5, 99.5, 106.2
     - 19.3, 11.7
   * - ``rxclk1``
     - 1,012
     - 154.5, 164.5, 175.0
     - 90.6, 96.9, 103.6
     - 20.5, 12.9
   * - ``rxclk2``
     - 1,012
     - 157.4, 166.0, 176.4
     - 92.6, 98.4, 104.6
     - 19.0, 12.0
   * - ``rxclk3``
     - 1,012
     - 165.3, 176.3, 188.5
     - 99.4, 105.5, 114.1
     - 23.2, 14.7

The specification caps the insertion of ``core_clk`` and the rx clocks at
350 ps, the skew at 80 ps in every domain, and the distance between the mean
insertions of ``cfg_clk`` and ``core_clk`` at 80 ps. Every clock meets its
caps at both corners. The neighbor should be balanced to the ``core_clk``
mean, 219.7 ps at the slow corner and 136.5 ps at the fast corner, plus
whatever the chip's own driver adds at the pin. Sign-off drives each clock
pin through a ``BUFx2_ASAP7_75t_L``, which adds 30 to 36 ps at the slow
corner and 14 to 16 ps at the fast corner. With that driver ``core_clk``
reaches its sinks in 209.7 to 287.3 ps (mean 255.7) at the slow corner and
118.7 to 195.0 ps (mean 152.8) at the fast corner.

The ``cfg_clk`` tree is short and padded at its root, so its mean insertion
lies 9.3 ps (slow) and 12.4 ps (fast) below that of ``core_clk`` from an ideal
pin, and 15.4 ps and 15.1 ps below with the sign-off driver.

Sign-off also checks how far each port register's clock arrival lies from the
mean arrival over the port registers of its interface, because the port
budgets below count from that mean. The table gives the worst register of
each clock in ``func``. In ``shift`` the scan ports add a few registers, and
the worst is 30.3 ps (``core_clk``, against 250 ps). The worst clock slew at
a register clock pin is 54.8 ps against 60 ps, at the typical corner.

.. list-table:: Port register clock arrival against the mean, ``func``, run 15 (ps)
   :header-rows: 1

   * - Clock
     - Port registers
     - Slow
     - Typical
     - Fast
     - Limit
   * - ``core_clk``
     - 300
     - 9.9
     - 16.8
     - 19.8
     - 47.1
   * - ``cfg_clk``
     - 116
     - 1.9
     - 1.9
     - 1.9
     - 94.1
   * - ``rxclk0``
     - 65
     - 6.7
     - 4.1
     - 2.9
     - 64.0
   * - ``rxclk1``
     - 65
     - 2.2
     - 2.7
     - 3.2
     - 64.0
   * - ``rxclk2``
     - 65
     - 4.6
     - 2.5
     - 1.6
     - 64.0
   * - ``rxclk3``
     - 65
     - 8.5
     - 6.1
     - 4.9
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
clears leaves reset two edges of its own clock after the pin rises. No order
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

.. list-table:: Scan chains, run 15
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
   * - 3, 7 to 12
     - ``core_clk``
     - 973
   * - 13 to 15
     - ``core_clk``
     - 972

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
typical corner) the block draws 98.5 mW. The SRAM macros take most of it,
and their figure is only what their models give, so the total is an
estimate. Glitch power is not counted, because the activity comes from a
simulation without cell delays.

.. list-table:: Power on the workload, run 15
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
     - 5.6
   * - total
     - 98.5

The static IR drop is counted from the block's 22 M9 pins of each rail with
ideal supplies, and with 6 mW for each ``fakeram_256x128`` and 1 mW for each
``fakeram7_64x28``. Both rails are well inside the limit of 2.5%, and both
worst points lie at the schedule table ``u_slot_check.u_table0`` near the
north edge. These figures rest on the macro estimates as well.

.. list-table:: Static IR drop, run 15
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
warning in its log, fails the target. For run 15 it ran on run 15's
``6_final.odb``, with its merged ``6_final.gds`` and its ``6_final.spef``,
and every view was made and read back. The run is recorded in the run 15
views record. Made again on the same database with the scan port arcs of the
``shift`` models (below), the views took 2412 s and ended in ``ARCS PASS: 324
port groups and arcs in 4 models``.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - View
     - Contents and how it is made
     - Read back in run 15
   * - GDS
     - ``haddock_obr.gds``, the flow's final layout, already merged with the
       cell and macro layouts
     - KLayout: one top cell ``haddock_obr`` of 241.650 x 162.270 um, equal
       to the die, 136 cells, no empty cell but the two SRAM masters. Passes.
   * - LEF
     - ``haddock_obr.lef``, from OpenROAD ``write_abstract_lef
       -bloat_occupied_layers``, then obstructions set over the whole
       outline on M1 to M8
     - OpenROAD: outline equal to the die, 710 pins, one for each port on
       the same layer and edge, supply pins on M9 only, obstructions on M1
       to M8, and the physical netlist linked against the abstracts of all
       three flavors, 167,879 instances as in the database. Passes.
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
       setup 11.5 ps in ``func`` and worst hold 33.4 ps, at the slow
       corner). The second is linked in the LEF check.
   * - SPEF
     - ``haddock_obr_slow.spef`` and ``haddock_obr_fast.spef``, the flow's
       extraction. ASAP7 has one set of rules, so both corners carry the same
       parasitics, as in sign-off.
     - OpenROAD, in the netlist, model and block sessions. 118 drivers have
       no parasitics: 114 unconnected clock-tree load cells (``clkload*``)
       and the four unread low address bits of ``s_axil_awaddr`` and
       ``s_axil_araddr``.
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

.. list-table:: Gray buses, run 15, worst delay and spread (ps)
   :header-rows: 1

   * - Bus
     - Slow corner
     - Fast corner
   * - write pointers, lanes 0 to 3
     - 87.7 to 95.1, spread 17.5 to 25.2
     - 44.7 to 48.1, spread 7.9 to 11.5
   * - read pointers, lanes 0 to 3
     - 115.8 to 130.9, spread 33.5 to 45.4
     - 60.5 to 67.9, spread 16.5 to 23.2

The limits are 600 ps of delay on every bit and 150 ps of spread within a bus.

Timing models against the block
-------------------------------

Each model is compared with the block by reading it back into OpenSTA, alone
in a wrapper with propagated clocks, and timing its port arcs exactly as the
block's own: every data port from or to the edge of each clock at its pin,
with 5 fF on the outputs, no input driver and no clock uncertainty. The
figures below are model less block, over the port groups of each interface,
in the models of run 15's database (``reports/arcs.rpt``). The ``shift``
models give the functional figures on the functional ports, and have no reset
arcs because ``test_mode`` holds the synchronized resets inactive.

.. list-table:: Model less block (ps, run 15's database)
   :header-rows: 1

   * - Ports
     - Arc
     - Slow corner
     - Fast corner
   * - lanes
     - setup, hold
     - -9.7 to -8.3, -10.2 to -8.6
     - -5.9 to -5.0, -6.0 to -5.1
   * - ``m_axis_tready``
     - setup, hold
     - -23.5, -17.4
     - -16.7, -11.0
   * - ``m_axis`` outputs
     - clock to output, late
     - -4.5 to -3.6
     - -4.9 to -4.1
   * - ``m_axis`` outputs
     - clock to output, early
     - +42.4 to +46.6
     - +23.9 to +26.4
   * - ``s_axil`` inputs
     - setup, hold
     - -36.5 to -13.0, -13.9 to -12.2
     - -20.6 to -7.5, -8.0 to -7.1
   * - ``s_axil`` outputs
     - clock to output, late and early
     - -2.8 to -1.6, +40.0 to +44.1
     - -3.0 to -2.5, +21.2 to +22.9
   * - resets
     - setup (600 ps bound)
     - -23.0 to -10.9
     - -13.2 to -6.3
   * - ``scan_in`` (``shift``)
     - setup, hold
     - -18.3 to -11.0, -16.6 to -11.7
     - -10.1 to -6.4, -9.2 to -6.6
   * - ``scan_out`` (``shift``)
     - clock to output, late and early
     - -12.2 to -4.9, +40.9 to +50.0
     - -8.9 to -2.9, +21.5 to +25.1

Every model arc is optimistic against the block, because the model's setup,
hold and late output arcs come out a few percent below the block's own derated
paths. The top should therefore keep 37 ps of margin at the slow corner and
21 ps at the fast corner on every setup path to or from the block, and 18 ps
and 11 ps on every hold path into it.

The early clock to output is the largest difference. A model has one table
per output arc, built from the late path, so the top's hold checks at the
stream and register receivers see the block's outputs change up to 47 ps
(slow) or 26 ps (fast) later than they really can, and up to 50 ps on
``scan_out`` in ``shift``. The top must time hold at
the switch with the block's own early figures. The fastest ``m_axis_t*``
output changes 289.1 ps after the ``core_clk`` edge at the pin at the slow
corner and 177.2 ps at the fast corner, and the fastest ``s_axil_*`` output
280.5 ps and 159.5 ps after the ``cfg_clk`` edge (run 15).

The signed-off ``shift`` constraints hold ``scan_en`` at 1 on its port, and
OpenSTA then passes only the falling clock edge through every clock gate.
With SE held at 1, the ASAP7 gate's conditional clock arc, which has only a
falling edge, takes the place of its plain arc, so OpenSTA leaves the
registers behind the 995 gates untimed, and with them the scan ports whose
chain starts or ends on one. Sign-off times these registers itself. For the
``shift`` models and the block's own arcs, the views therefore hold
``scan_en`` at 1 on the SE pins of the 13,883 scan flops, found through its
buffer tree, and leave it free on the clock gates, which are open in shift
all the same. A false path from ``scan_en`` keeps it without arcs of its own,
and ``test_mode`` stays held at its port, so the resets still have none.

.. list-table:: Scan ports with arcs in ``shift``, run 15's database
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
``make views`` fails if a scan port has no arcs in ``shift``. Each ``shift``
model gains 26 arcs (20 on ``scan_in``, 6 on ``scan_out``) and has 1,028 in
all. Every other arc of the four models is unchanged, and both ``func``
models are identical, byte for byte, to those of the first views of run 15.
A top that times the netlist flat in ``shift`` with the delivered SDC meets
the same limit of OpenSTA and needs the same change.

Sign-off
--------

Run 17, the release run, is ``make signoff`` in a clean checkout, with every
stage made at commit c675b19 and the sign-off run at commit 1349892, which
changes no stage input. Run 16 did the same at commit 6d45680. The routing and
ECO of both repeat run 15's exactly, and both sign-off runs ended with::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS haddock_obr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compares the run's figures with those of run 15 in
``runs/signoff.csv``, so the figures in these notes hold for runs 16 and 17
too. The views of run 17 are byte for byte those made on run 15's database,
apart from time stamps. Release 1.0 is commit 6581b10, and the release bars
(``signoff run signoff/haddock_obr.toml --release``) in run 17's build
folder at that commit ended with the same ``SIGNOFF PASS`` line. The
sign-off run of run 15 itself (``signoff run signoff/haddock_obr.toml
--record``) failed only its slack check, on three pending rows of run 14
that nothing failed under any more and that were then removed. Every one of
its 39 slack items on the design passed.

.. list-table:: Worst slack, run 15 (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - slow
     - 11.5
     - 33.4
   * - ``func``
     - typical
     - 117.6
     - 21.6
   * - ``func``
     - fast
     - 158.5
     - 6.0
   * - ``shift``
     - slow
     - 317.7
     - 16.0
   * - ``shift``
     - typical
     - 407.5
     - 6.6
   * - ``shift``
     - fast
     - 458.3
     - 2.2

The worst setup path runs from ``u_reassembly.burst_count[1]`` to the page
link registers. The worst hold paths in ``shift`` start at ``scan_in[3]``
and ``scan_in[14]``, on the scan-input port paths where the ECO put RVT
cells.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Checks
     - Run 16 (run 15 where it differs)
   * - design, bench, coverage, mutants, gate-level bench, size,
       equivalence, RTL match, structure, crossings, placement, macros,
       grid, routing, power, IR drop, LVS, corners, parasitics, clocks,
       electrical, SDC, constrained, exceptions, goals, slack, record
     - pass
   * - DRC
     - pass. No marker in the judged rules, and the GDS holds every wire,
       via, pin and cell of the database. The deck ran on 85 of the die's
       425 windows, and 87,216 markers in 16 rules that stock blocks also
       break were not judged.
   * - slack, record (run 15)
     - slack failed on the three stale pending rows, 39 of 42 items passed;
       record wrote the 15 figures of ``runs/signoff.csv``
   * - lock, frozen, antenna, rebuilt, levels, faults
     - not applicable. The kit has no antenna rules and no macro is a
       hardened block. The configuration freezes nothing and lists no
       rebuilt view or fault. The lock is compared in CI, not in these
       build folders.

Open items
----------

Two items stand open in ``signoff/pending``. Neither changes the block's
ports, timing or views.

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
