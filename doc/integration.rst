Haddock-OBR integration notes
=============================

Haddock-OBR is delivered as one hard block, ``haddock_obr``, with its layout,
abstract, timing views and constraints. The chip places one per optical
uplink. These notes give what the chip needs around it: ports by edge, clocks,
resets, port budgets, power and the hand-off views. The function of every port
and register is in the interface specification.

Ports by edge
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Edge
     - Ports
     - Clock
     - Count
   * - west
     - ``rxclk0`` .. ``rxclk3``, ``rst_rx0_n`` .. ``rst_rx3_n``,
       ``rx0_data[63:0]``, ``rx0_valid`` .. ``rx3_data[63:0]``,
       ``rx3_valid``, in lane order from lane 0
     - each lane's own ``rxclkN``
     - 268
   * - east
     - ``m_axis_tdata[255:0]``, ``m_axis_tkeep[31:0]``, ``m_axis_tlast``,
       ``m_axis_tid[4:0]``, ``m_axis_tvalid``, ``m_axis_tready``
     - ``core_clk``
     - 296
   * - north
     - ``core_clk``, ``cfg_clk``, ``rst_core_n``, ``rst_cfg_n``,
       ``s_axil_*``
     - ``cfg_clk`` for ``s_axil_*``
     - 110
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - static, or the chain's clock in ``shift``
     - 34

The supply pins are ``VDD`` and ``VSS``, drawn as M9 straps across the whole
block, and the chip grid connects to them from above. Signals use M1 to M7 and
the block's grid fills M8 and M9, so no chip wiring may cross the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Relation
     - Insertion in the block
   * - ``core_clk``
     - chip tree, north
     - 1.0625 GHz
     - main
     - at most 350 ps
   * - ``cfg_clk``
     - chip tree, north
     - 531.25 MHz
     - rising edges on every second ``core_clk`` rising edge, timed
       synchronous
     - within 80 ps of ``core_clk``
   * - ``rxclk0`` .. ``rxclk3``
     - PHY recovered clock, west
     - 781.25 MHz, ±100 ppm
     - asynchronous to every other clock
     - at most 350 ps

The chip balances the egress switch neighbor to the block's ``core_clk``
insertion, which the block's Liberty view and clock report give and which is
at most 350 ps. ``cfg_clk`` must come from the same chip tree as
``core_clk``, aligned at the block's ports, because the pair is timed as
synchronous inside. It is a divided clock, and the block takes it on its own
port so that the AXI4-Lite ports are timed against the clock that the host
side uses. Skew inside the block is at most 80 ps in every domain.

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

``m_axis_tready`` has the same window as the stream outputs because it crosses
the same distance from the switch. Inside, it goes only into the load enable of
the stream register and the read side of the output buffer, and every stream
output is driven straight from the stream register. The lanes have no
back-pressure, and the stream must take the released frames in time, as the
schedule rule of the interface specification states. The switch must therefore
not hold ``m_axis_tready`` low for longer than that rule allows.

Scan
----

Sixteen scan chains are stitched after global placement, each within one clock
domain. In ``shift`` all six clocks run at 200 MHz, ``scan_en`` opens every
clock gate and ``test_mode`` holds the synchronized resets inactive. In
functional mode both must be tied low. Each chain's clock and length follow
from the placement, so the stitch's chain report (chain, clock, length, first
and last flop) is handed off with the netlist. Every chain inverts at each
flop, because the ASAP7 scan flops have only an inverted output.

Power
-----

The static drop inside the block is at most 2.5% per rail, counted from its M9
pins, with 6 mW for each ``fakeram_256x128`` and 1 mW for each
``fakeram7_64x28``. The drop of the chip grid down to those pins comes on top
of it, so the chip must budget its own share separately. The block's power at
full rate comes from the power report of the sustained workload.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - GDS
     - the routed block
   * - LEF
     - outline, pins by edge, M9 supply straps and obstructions on M1 to
       M9
   * - Liberty
     - one view per mode (``func``, ``shift``) and corner (slow, fast)
   * - netlist
     - the final Verilog netlist
   * - SPEF
     - parasitics of the final layout, one file per corner
   * - SDC
     - the block's constraints for ``func`` and ``shift``
   * - Gray report
     - for each of the eight pointer buses (four lanes, write and read), the
       largest bit delay and the spread between its bits, against 600 ps and
       150 ps

Each Liberty view is written from an SDC without the clock port's driving
cell, in a session with one corner, so that the chip's own clock driver is
counted only once. The SRAM macros have only a typical timing view, derated by
10% in the block's constraints, so every figure in the views that passes
through a macro is an estimate.
