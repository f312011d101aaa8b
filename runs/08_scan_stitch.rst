Run 08: scan chains stitched on the global placement
====================================================

Sources: the global placement of the depth-14 netlist from before the lane
head register (``3_3_place_gp.odb`` of 22 December), copied into its own build
folder, with ``flow/scan_stitch.tcl`` run on it and then the flow's
``3_4_place_resized`` and ``3_5_place_dp`` (four threads). The shift
simulation and the flow checks were repeated on the main flow's placement of
the current netlist, which already runs the stitch.

Cause
-----

``scan_en`` reached 14,151 pins (13,776 scan flops and 375 clock gates) on one
net with a 176 ns slew at placement. Both mode files hold ``scan_en`` by case
analysis, and ``repair_design`` leaves a net alone when its driver is constant.
On the same placement, the stock repair and a repair with the case analysis
lifted gave::

    [INFO RSZ-0034] Found 11 slew violations.
    [INFO RSZ-0038] Inserted 23 buffers in 11 nets.

    [INFO RSZ-0034] Found 14 slew violations.
    [INFO RSZ-0038] Inserted 1098 buffers in 14 nets.

Fix
---

The stitch runs right after global placement. It sorts the scan flops by the
clock port behind their clock gates, gives each domain one chain and every
further chain to the domain with the longest chains, orders each domain by a
serpentine over rows or columns of about the flop spacing (the shortest of
twelve tries), and cuts it into chains of equal length. Each scan port gets a
buffer at its pin and an AND with ``test_mode``, so ``scan_out`` stays low in
functional mode as in the RTL. The pins move to the free north-edge track
nearest their chain ends. The script then lifts the case analysis of
``scan_en`` and ``test_mode`` and runs the flow's ``repair_design`` a step
early::

    [INFO FLW-0955] core_clk: 9092 flops in 8 chains, columns of 2.92 um, 18156 um of chain wire.
    [INFO FLW-0958] Scan stitch: 13776 flops in 16 chains, 25571 um of scan wire by Manhattan distance.
    [INFO RSZ-0038] Inserted 1111 buffers in 18 nets.
    [INFO FLW-0959] scan_en now drives 9 pins.

Results
-------

Both columns are on the same netlist, after detailed placement, with the
constraints of that netlist's commit. Timing is from placement parasitics
with ideal clocks, at both corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - chains, longest
     - none
     - 16, 1,142 flops
   * - ``scan_en`` pins on the port's net
     - 14,151
     - 9 (1,070 buffers, fanout at most 25)
   * - worst slew at a scan enable pin
     - 176 ns
     - 151 ps
   * - slew violations, all nets
     - 14,251 (14,152 on scan nets)
     - 20, none on a scan net
   * - scan wire, pin to pin through buffers
     - \-
     - 23,961 um
   * - placed utilization
     - 54.7%
     - 55.4%
   * - ``func`` WNS, TNS (ps)
     - -108.3, -22,947
     - -115.4, -27,101
   * - ``shift`` scan port slack, setup in and out (ps)
     - \-
     - +2,756, +2,719
   * - ``shift`` scan port slack, hold in and out (ps)
     - \-
     - +20.4, +50.0
   * - shift simulation
     - \-
     - 16 of 16 chains return the pattern

On the current netlist the main flow gives 16 chains of at most 1,010 flops
(13,840 scan flops), ``scan_en`` on 6 pins with a worst slew of 109 ps at the
scan enable pins, and a shift simulation in which all 16 chains return the
pattern. The flow checks of both modes and ``signoff run --early`` pass on its
stitched global placement.

Diagnosis
---------

The worst ``func`` paths start at buffer entries whose QN now also drives the
next SI. The added pin and wire raise the QN delay by about 5 ps on a
``SDFHx1`` (fanout 2 to 3, 1.7 fF to 2.4 fF), which is most of the 7 ps that
the 600 ps crossing bound lost. Sizing the scan flops on those paths is left to
the setup repair after placement.

Lifting the case analysis of ``test_mode`` also let the repair buffer the
inverted ``test_mode`` net, an ``INVx1`` with 62 loads in the lanes' reset
logic and a 1.3 ns slew, which the stock repair had passed over as constant.

Not checked
-----------

No clock tree, so scan hold is judged with ideal clocks only. The flow's hold
repair reads the ``func`` constraints, in which ``scan_in`` is gated off, so a
short path from a scan pin to its first flop is not repaired there. The 20
remaining slew violations are functional nets that the stock repair also
leaves. No capture cycle (``scan_en`` low in ``shift``) is simulated.
