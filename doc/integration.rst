Haddock-OBR integration notes
=============================

Haddock-OBR is delivered as one hard block, ``haddock_obr``, with its layout,
abstract, timing models and constraints. The chip places one per optical
uplink. These notes give what the chip needs around the block. The function of
every port and register is in the interface specification.

The design is not signed off. Run 29's sign-off run failed only its record
check, which compared with run 27's figures, and passed when run again with
``--record``; the project's floorplan check fails on its routed cell area, 1.240 times the outline's figure
against a bound of 1.2 (Open items).

These notes are for run 29's layout, built from a clean checkout of commit
26b8a85 at twelve threads, synthesis to GDS. Its final stage and sign-off
ran again at commit 6f1b959, which changes only the timing ECO. The
sections Changes in run 29's layout, Sign-off, Open items and the clock
insertion figures are from run 29; ``make views`` ran in the same folder at 6f1b959 and read every view back (708 pins equal to the plan, 324 port groups and arcs in 4 models), but the tables of views, ports, power, IR drop, scan chains and Gray buses below still give run 28's figures where they name run 28. The ports, pins and outline
are release 1.3's.
The timing ECO (``flow/eco.tcl``) swaps cells to their SLVT and RVT twins and
moves no wire, so the netlist holds LVT, SLVT and RVT cells, three clock gates
among them, and the chip must load all three libraries. Figures that pass through an SRAM macro rest
on its typical-only view, derated by 10%, and are estimates.

Release 1.0 (commit 6581b10, run 17) was followed by release 1.1 (commit
1dadf7f, run 20), release 1.2 (commit c08003e, run 26) and release 1.3
(commit abb4faa, run 27). Release 1.1 brought the first deskew fix, which stopped the
losses of the testbench's ``long_abort`` and ``stray_words`` runs, and let the
lanes' read side leave a core reset one ``core_clk`` edge after the rest of
the core. It kept every port and pin of release 1.0 and came with a new
placement and clock tree.

Changes in run 29's layout
--------------------------

Run 29's layout changes the deskew's handling of lane resets against run
28's. The ports, their directions, widths and pin positions (the pin plan,
708 pins), the outline, the register map, the counters and the minimum
reset length are unchanged. What the chip sees:

* Deskew: after power-up, and after a core reset in which no lane word
  arrived, every lane starts at place 0, so a lane reset during the first
  burst after the schedule is started is placed from its report and the
  other lanes drop the copies of the markers that it lost. Run 28 fell back
  on a range of tags there, and with one-burst epochs, whose tags repeat
  every four bursts, or with payload words that carry the marker pattern in
  the reset's last words, it dropped good bursts that arrived whole after
  the reset.
* Deskew: a lane reset again before the deskew has read its report is
  placed from the next report, which also carries the stop count of the
  first reset and every word lost since. Run 28 left such a lane without a
  place. The exceptions left (a loss mark since the last burst start, a
  core reset in which lane words arrived, a word dropped on a full buffer
  between two resets of one lane, and two lane resets close together) are
  given in the interface specification's Deskew section and under Open
  items.
* Layout and views: a new placement and clock tree, so the chip must take
  the new timing models and balance its neighbors to the new insertion
  (Clocks, below).

Changes in run 28's layout
--------------------------

Run 28's layout changes the deskew's handling of a lane reset against
release 1.3. The ports, their directions, widths and pin positions (the pin
plan, 708 pins), the outline, the register map, the counters and the minimum
reset length are unchanged. What the chip sees:

* Deskew: the other lanes drop the markers at the places of the words that a
  reset lane lost, whatever their tags, where release 1.3 dropped markers by
  a range of tags. After a lane reset of at least 32 ns, every burst whose
  words all arrive on every lane after the lanes have left reset is
  delivered at leads of up to 6 words, also with one-burst epochs, whose
  tags repeat every four bursts, and with payload words that carry the
  marker pattern in the reset's last words, which release 1.3 lost. The
  exceptions left, two lane resets close together and a core reset with
  repeated tags, are given in the interface specification's Deskew section
  and under Open items.
* Counters: ``MARKER_DISCARDS`` counts the markers dropped at those places.
  A lane now stores a report entry after every reset, and
  ``LANE0_LOSSES`` to ``LANE3_LOSSES`` do not count it.
* Layout and views: a new placement and clock tree, so the chip must take
  the new timing models and balance its neighbors to the new insertion
  (Clocks, below). Three clock gates of the reassembly are SLVT cells.

Changes in release 1.3
----------------------

Release 1.3 changes the deskew's handling of markers dropped in a lane reset
and the ageing of frames against release 1.2. The ports, their directions,
widths and pin positions, the register map, the counters and the minimum
reset length are unchanged. What the chip sees:

* Deskew: a lane's first entry after a reset carries the tags of the first
  and the last marker that it dropped in the last 12 lane edges of the
  reset, and the other lanes discard the copies of those markers that they
  store within 14 core cycles, as they reach the head. After a lane or core
  reset of at least 32 ns, every burst whose words all arrive on every lane
  after the lanes have left reset is delivered at leads of up to 6 words,
  also where release 1.2 lost bursts (short bursts back to back at leads of
  5.5 and 6 words, several markers dropped in one reset, and payload words
  with the marker pattern in a reset's last words with the next burst well
  after the rise). The exceptions left, payload words with the marker
  pattern close to the rise and two lane resets close together, are given
  in the interface specification's Deskew section and under Open items.
* Ageing: every frame aged at a boundary is dropped, counted in
  ``FRAMES_AGED`` and its pages returned within 125 core cycles, however
  short the epochs that follow. In release 1.2 a boundary started the sweep
  again at source 0, so epochs shorter than the sweep could leave aged
  frames of high-numbered sources holding their pages, and a later frame
  could then lose a fragment for lack of pages (``NO_PAGES``).
* Layout and views: a new placement and ``core_clk`` tree (run 27), so the
  chip must take the new timing models and balance its neighbors to the new
  insertion (Clocks, below).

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

.. list-table:: Signal pins by edge (the pin plan, which run 28's abstract equals)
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

.. list-table:: Clock insertion, run 29 (min, mean and max over the sinks, ps)
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow corner
     - Fast corner
     - Skew, slow and fast
   * - ``core_clk``
     - 10,001
     - 196.5, 224.6, 252.8
     - 114.7, 140.0, 172.9
     - 56.3, 58.2
   * - ``cfg_clk``
     - 118
     - 204.2, 206.4, 210.1
     - 121.0, 122.5, 125.1
     - 5.9, 4.1
   * - ``rxclk0``
     - 1,086
     - 146.9, 164.3, 177.6
     - 87.3, 97.4, 106.4
     - 30.7, 19.1
   * - ``rxclk1``
     - 1,086
     - 157.0, 165.7, 178.1
     - 93.3, 98.1, 105.5
     - 21.1, 12.2
   * - ``rxclk2``
     - 1,086
     - 152.0, 171.5, 186.2
     - 90.6, 102.8, 112.6
     - 34.2, 22.0
   * - ``rxclk3``
     - 1,086
     - 160.9, 187.8, 204.2
     - 98.6, 116.0, 127.9
     - 43.3, 29.3

The specification caps the insertion of ``core_clk`` and the rx clocks at
350 ps, the skew at 80 ps in every domain, and the distance between the mean
insertions of ``cfg_clk`` and ``core_clk`` at 80 ps. Every clock meets its
caps at both corners. The neighbor should be balanced to the ``core_clk``
mean, 224.6 ps at the slow corner and 140.0 ps at the fast corner, plus
whatever the chip's own driver adds at the pin. Run 28's means were 222.7 ps
and 137.6 ps.
Sign-off drives each clock pin through a ``BUFx2_ASAP7_75t_L``, which adds
about 36 ps at the slow corner and 16 ps at the fast corner. With that
driver ``core_clk`` reaches its sinks in 232.4 to 288.7 ps (mean 260.5, skew
56.3) at the slow corner and 131.0 to 189.1 ps (mean 156.2, skew 58.1) at the
fast corner in run 29 (``make clock-report``; run 28: 205.5 to 284.9 ps and
115.3 to 181.0 ps).

The ``cfg_clk`` tree is short and padded at its root, so its mean insertion
lies 18.2 ps (slow) and 17.5 ps (fast) below that of ``core_clk`` from an
ideal pin, and 23.7 ps and 19.9 ps below with the sign-off driver.

Sign-off also checks how far each port register's clock arrival lies from the
mean arrival over the port registers of its interface, because the port
budgets below count from that mean. The table gives the worst register of
each clock in ``func``. In ``shift`` the scan ports add a few registers, and
the worst is 25.0 ps (``rxclk3``, slow corner, against 250 ps). The worst
clock slew at a register clock pin is 55.5 ps against 60 ps, at the typical
corner, in run 29 (run 28: 58.1 ps).

.. list-table:: Port register clock arrival against the mean, ``func``, run 28 (ps)
   :header-rows: 1

   * - Clock
     - Port registers
     - Slow
     - Typical
     - Fast
     - Limit
   * - ``core_clk``
     - 300
     - 8.4
     - 15.7
     - 18.8
     - 47.1
   * - ``cfg_clk``
     - 116
     - 3.0
     - 2.7
     - 2.6
     - 94.1
   * - ``rxclk0``
     - 65
     - 15.3
     - 10.9
     - 8.3
     - 64.0
   * - ``rxclk1``
     - 65
     - 18.2
     - 13.2
     - 10.5
     - 64.0
   * - ``rxclk2``
     - 65
     - 13.1
     - 9.5
     - 7.2
     - 64.0
   * - ``rxclk3``
     - 65
     - 24.6
     - 18.7
     - 15.3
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

.. list-table:: Scan chains, run 28
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0, 1, 4
     - ``rxclk2``, ``rxclk1``, ``rxclk3``
     - 1,068
   * - 2, 5
     - ``rxclk0``
     - 534
   * - 6
     - ``cfg_clk``
     - 116
   * - 3, 7 to 15
     - ``core_clk``
     - 998

In ``shift`` all six clocks run at 200 MHz from one tester edge, with 150 ps
of setup uncertainty and 8 ps of hold uncertainty. ``scan_en`` and
``test_mode`` are held high, which opens every clock gate and holds the
synchronized resets inactive. Each scan port is timed against the clock of
the flop at its end of the chain, from that clock's mean arrival, with 2.0 ns
outside (max) and 0 ps (min). The lane, stream and register budgets above
hold in ``shift`` as well. In functional mode both test inputs must be tied
low. The chain order follows the placement, so the stitch's chain report
(chain, clock, length, first and last flop) is handed off with the netlist.
The project's scan shift simulation on the routed netlist of run 28 shifted a
pattern through all 16 chains and got it back on each (1,324 shift cycles).

Power
-----

On the sustained full-rate workload of the testbench (6.15 us in ``func``,
typical corner) the block draws 100.3 mW. The SRAM macros take most of it,
and their figure is only what their models give, so the total is an
estimate. Glitch power is not counted, because the activity comes from a
simulation without cell delays.

.. list-table:: Power on the workload, run 28
   :header-rows: 1

   * - Group
     - mW
   * - SRAM macros
     - 80.2
   * - registers
     - 7.2
   * - clock tree
     - 6.6
   * - other logic
     - 6.3
   * - total
     - 100.3

The static IR drop is counted from the block's 22 M9 pins of each rail with
ideal supplies, and with 6 mW for each ``fakeram_256x128`` and 1 mW for each
``fakeram7_64x28``. Both rails are well inside the limit of 2.5%, and both
worst points lie at the schedule table ``u_slot_check.u_table0`` near the
north edge. These figures rest on the macro estimates as well.

.. list-table:: Static IR drop, run 28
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
warning in its log, fails the target. In run 28 it ran on the build's
``6_final.odb``, with its merged ``6_final.gds`` and its extraction, at commit
6a6f46a, made and read back every view in 1,184 s, and ended in ``ARCS PASS:
324 port groups and arcs in 4 models`` and ``PINS PASS: 708 pins equal to
the plan``. The 708 signal pins of the abstract ``haddock_obr.lef`` equal the
pin plan in name, direction, layer and rectangle, so they stand where
release 1.0 put them.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - View
     - Contents and how it is made
     - Read back in run 28
   * - GDS
     - ``haddock_obr.gds``, the flow's final layout, already merged with the
       cell and macro layouts
     - KLayout: one top cell ``haddock_obr`` of 241.650 x 162.270 um, equal
       to the die, 153 cells, no empty cell but the two SRAM masters. Passes.
   * - LEF
     - ``haddock_obr.lef``, from OpenROAD ``write_abstract_lef
       -bloat_occupied_layers``, then obstructions set over the whole
       outline on M1 to M8
     - OpenROAD: outline equal to the die, 710 pins, one for each port on
       the same layer and edge, supply pins on M9 only, obstructions on M1
       to M8, and the physical netlist linked against the abstracts of all
       three flavors, 174,995 instances as in the database. The 708 signal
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
       setup 5.6 ps in ``func`` and worst hold 28.3 ps, at the slow
       corner, and worst setup 440.2 ps and worst hold 29.7 ps in ``shift``).
       The second is linked in the LEF check.
   * - SPEF
     - ``haddock_obr_slow.spef`` and ``haddock_obr_fast.spef``, the flow's
       extraction. ASAP7 has one set of rules, so both corners carry the same
       parasitics, as in sign-off.
     - OpenROAD, in the netlist, model and block sessions. 133 drivers have
       no parasitics (146 in run 27's views, 115 in run 26's and 116 in run
       20's), which were not traced in run 28. In release 1.0's views they were unconnected
       clock-tree load cells (``clkload*``) and the four unread low address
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

.. list-table:: Gray buses, run 28, worst delay and spread (ps)
   :header-rows: 1

   * - Bus
     - Slow corner
     - Fast corner
   * - write pointers, lanes 0 to 3
     - 89.0 to 110.1, spread 17.7 to 37.6
     - 45.6 to 56.0, spread 8.4 to 17.9
   * - read pointers, lanes 0 to 3
     - 103.0 to 128.2, spread 31.7 to 43.0
     - 53.3 to 65.4, spread 12.9 to 19.2

The limits are 600 ps of delay on every bit and 150 ps of spread within a bus.

Timing models against the block
-------------------------------

Each model is compared with the block by reading it back into OpenSTA, alone
in a wrapper with propagated clocks, and timing its port arcs exactly as the
block's own: every data port from or to the edge of each clock at its pin,
with 5 fF on the outputs, no input driver and no clock uncertainty. The
figures below are model less block, over the port groups of each interface,
in the models of run 28's database (``reports/arcs.rpt``). The ``shift``
models give the functional figures on the functional ports, and have no reset
arcs because ``test_mode`` holds the synchronized resets inactive.

.. list-table:: Model less block (ps, run 28's database)
   :header-rows: 1

   * - Ports
     - Arc
     - Slow corner
     - Fast corner
   * - lanes
     - setup, hold
     - -10.8 to -7.3, -9.8 to -7.8
     - -6.5 to -4.4, -6.0 to -4.5
   * - ``m_axis_tready``
     - setup, hold
     - -23.6, -18.0
     - -15.3, -11.5
   * - ``m_axis`` outputs
     - clock to output, late
     - -5.1 to -4.1
     - -5.2 to -4.7
   * - ``m_axis`` outputs
     - clock to output, early
     - +42.0 to +47.0
     - +24.2 to +27.1
   * - ``s_axil`` inputs
     - setup, hold
     - -36.8 to -13.0, -13.3 to -12.2
     - -20.2 to -7.5, -7.7 to -7.1
   * - ``s_axil`` outputs
     - clock to output, late and early
     - -2.5 to -1.4, +37.9 to +42.0
     - -2.7 to -2.3, +20.3 to +22.2
   * - resets
     - setup (600 ps bound)
     - -21.9 to -10.2
     - -12.9 to -6.0
   * - ``scan_in`` (``shift``)
     - setup, hold
     - -17.4 to -9.6, -14.3 to -10.8
     - -11.5 to -6.2, -8.8 to -6.4
   * - ``scan_out`` (``shift``)
     - clock to output, late and early
     - -11.5 to -4.2, +41.3 to +52.4
     - -8.5 to -2.6, +21.0 to +26.0

Every model arc is optimistic against the block, because the model's setup,
hold and late output arcs come out a few percent below the block's own derated
paths. The top should therefore keep 37 ps of margin at the slow corner and
21 ps at the fast corner on every setup path to or from the block, and 18 ps
and 12 ps on every hold path into it.

The early clock to output is the largest difference. A model has one table
per output arc, built from the late path, so the top's hold checks at the
stream and register receivers see the block's outputs change up to 47 ps
(slow) or 27 ps (fast) later than they really can, and up to 52 ps on
``scan_out`` in ``shift``. The top must time hold at
the switch with the block's own early figures. The fastest ``m_axis_t*``
output changes 286.1 ps after the ``core_clk`` edge at the pin at the slow
corner and 177.9 ps at the fast corner, and the fastest ``s_axil_*`` output
276.9 ps and 158.0 ps after the ``cfg_clk`` edge.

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
``make views`` fails if a scan port has no arcs in ``shift``. In run 28's
views all 32 scan ports have arcs in both ``shift`` models and in the block,
as in release 1.0's.
A top that times the netlist flat in ``shift`` with the delivered SDC meets
the same limit of OpenSTA and needs the same change.

Sign-off
--------

``make signoff`` built run 29 from a clean checkout of commit 26b8a85 and
ran the sign-off run (``signoff run signoff/haddock_obr.toml``) and the
project's checks. Routed, the lanes' ``head_dead`` flags stood at -101.5 ps,
and the timing ECO of that commit left them at -47.6 ps. At commit 6f1b959
the ECO takes the 20 worst paths of each short endpoint for up to eight
rounds; the final stage and the sign-off ran again in the same folder and
ended in::

    FAIL  record       19 of 21 items passed, 0 s
            fail synth_cells: 66175, recorded as 64214 (within 1.28e+03)
            fail wire_length_um: 5.4283e+05, recorded as 5.2672e+05 (within 1.05e+04)
    SIGNOFF FAIL haddock_obr (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compares with run 27's figures; this RTL synthesizes to 1,961 more cells with 3% more wire. The sign-off ran again in the same folder with ``--record``, which writes run 29's figures to the record, and ended in ``SIGNOFF PASS`` with 27 checks passed. Every project check passed but the floorplan check on the
routed design, whose cell area (10,949 um2) is 1.240 times the 8,830 um2
from which the outline was sized, over its bound of 1.2 (``signoff/pending``,
``routed_cell_area``). The release bars (``--release``) were not run.

.. list-table:: Worst slack, run 29 (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - slow
     - 4.4
     - 29.7
   * - ``func``
     - typical
     - 124.4
     - 19.2
   * - ``func``
     - fast
     - 168.1
     - 10.9
   * - ``shift``
     - slow
     - 144.5
     - 29.7
   * - ``shift``
     - typical
     - 287.6
     - 17.6
   * - ``shift``
     - fast
     - 363.8
     - 10.9

The worst setup path runs from lane 2's kept read count (``stop_read``)
through the report's gap and the places into lane 3's ``head_dead`` flag.
The ECO swapped 2,020 cells to SLVT for setup and 3 to RVT for one
shift-mode hold path; no clock driver needed its SLVT twin. The worst hold
in ``shift`` at the typical corner runs from ``scan_in[7]`` to the first flop
of its chain.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Checks
     - Run 29
   * - design, bench, coverage, mutants, gate-level bench, size,
       equivalence, RTL match, structure, crossings, placement, macros,
       grid, routing, power, IR drop, LVS, corners, parasitics, clocks,
       electrical, SDC, constrained, exceptions, goals, slack
     - pass
   * - DRC
     - pass. No marker in the judged rules. 86,597 markers in rules that
       stock blocks also break were not judged.
   * - record
     - fails against run 27's figures (synthesized cells, wire length); not applicable in the run with ``--record``, which wrote run 29's figures.
   * - lock, frozen, antenna, rebuilt, levels, faults
     - not applicable. The kit has no antenna rules and no macro is a
       hardened block. The configuration freezes nothing and lists no
       rebuilt view or fault. The lock is compared in CI, not in these
       build folders.

Run 28 (stages from commit cd7fade, final stage and sign-off at 04966b6)
ended in ``SIGNOFF PASS`` with 28 checks passed, and failed the same
floorplan check at 1.203 times. Release 1.3 (commit abb4faa, run 27) and release 1.2 (commit c08003e, run
26) ended in ``SIGNOFF PASS`` with 27 checks passed, after a record run, and
without the release bars. Release 1.1 (commit 1dadf7f, run 20) and release 1.0 (commit 6581b10, run
17) each ended in ``SIGNOFF PASS`` with 28 checks passed, in the sign-off
run and in the release bars.

Open items
----------

Seven items stand open in ``signoff/pending``. None changes the block's
ports or views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - Routed cell area against the outline (``routed_cell_area``)
     - 10,949 um2, 1.240 times the 8,830 um2 from which the outline was
       sized, over the floorplan check's bound of 1.2. The specification's
       limit fixes the die, and the netlist with its scan flops holds 10,030
       um2 at the floorplan, so the starting utilization at that outline is
       57.7% against the plan's 54%. The block meets timing and routes clean
       in it.
   * - A second lane reset close to the first (``deskew_second_reset``)
     - The other lanes hold their copies of the second lane's dropped
       markers for the two to four cycles until its report is read, and a
       lane back from the first reset can meanwhile reach the release level.
       A harness beside the bench lost a required burst in 1 of 1,440 cases
       of two lane resets up to 24 ns apart at ``EB_DEPTH`` 14 (commit
       cd7fade). The bench run ``reset_second_lane``, written from that
       description (816 cases), loses none, so the case is not reproduced.
   * - Resets of a lane that has no place (``deskew_unplaced_reset``)
     - A lane that read a word with the loss mark since the last burst
       started, every lane after a core reset in which a lane word arrived
       (until the first burst starts), and a lane reset again before its
       report was read with a word dropped on its full buffer in between
       fall back on the reported range of tags, which one-burst epochs and
       payload words with the marker pattern can mislead. After power-up,
       after a core reset with the lanes idle and for a lane reset again
       before its report was read, every lane is placed.
   * - Stray words before a lane reset (``deskew_stray_places``)
     - Stray words in front of a marker move a lane's place until the next
       burst starts, so after stray words on the reset lane a burst that
       starts within that many words after the reset can be dropped on a
       lane with fewer. Found by reasoning, in no bench run.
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
   * - Mutant survivors in the deskew and the lanes
       (``deskew_mutant_survivors``)
     - The mutants check passes its bars (26 of 30 and 16 of 20 caught).
       Beside counter bit 18 seven mutants survive: ``in_step``'s arming
       after an abort in ``u_deskew``, the tag fallback's merge of first
       tags (``flush_first``), the chained flag in ``head_clean``'s select
       and ``row_open``'s clear, which only bench runs outside the sign-off
       bench reach, the count of words dropped in reset on a lane gap, and
       two places in lane 3's next-marker select. No test in the sign-off
       bench tells them apart yet.
