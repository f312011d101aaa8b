Run 01: power grid against the deck and an IR estimate
======================================================

Sources: working tree before the first commit, with ``flow/pdn.tcl`` as in
the last row of the table below (run 04 later halved the M5 pitch). The
reassembly RTL did not exist yet, so the grid was built on a development
netlist that has the top's ports, the ten macros under their planned names and
about 12,700 flops of filler logic (8,700 um2 of cells), in a 243.9 x 162.5 um
core. That netlist is not kept. The grid depends only on the outline and the
macros, so the findings carry over.

What was run
------------

Each grid was built by the flow's floorplan step, written as DEF with the
standard cells removed and streamed with the flow's ``def2stream.py``. The
KLayout deck of the platform then ran with the rules of M3, M4, M5 to M9 and
V2 to V8 (the M1 and M2 rules took too long on the whole die and were left
out). A second session loaded the placed database, set the M8 and M9 sheet
resistance to M7's (the platform has none), gave each ``fakeram_256x128``
6 mW and each ``fakeram7_64x28`` 1 mW with ``set_pdnsim_inst_power``, and ran
``analyze_power_grid`` for VDD and VSS with the M9 pins as sources. It used
the slow corner (0.63 V) and the default switching activity, so the cell
power (24 mW) is an estimate of its own.

Cause and fix
-------------

The first grid had 1.6 um M8 straps that met the M5 straps through stacked
vias. Every stack left an M6 pad as tall as the M8 strap is wide, and M6 may
be at most 0.64 um tall::

    M6.W.2 : Max. vertical width of M6 : 640nm     736 markers
    polygon: (245.433,134.973;245.433,136.547;245.487,136.547;245.487,134.973)

M8 went down to 0.6 um and was placed between the M6 straps. The same grid
dropped 3.8% on VDD and 4.5% on VSS, worst at the two table macros at the
north edge, which meet few M8 straps. A 0.12 um M5 strap has about 3.9 ohm per
um, so the table current runs far along M5 before it reaches a stack. We
halved the M8 pitch to 5.4 um, put M9 at 10.8 um and widened M5 to 0.216 um.
The wider M5 gave three columns of cuts in each stack, whose M7 pads were
192 nm wide, a multiple of the 64 nm minimum that the deck refuses::

    M7.W.3 : M7 horizontal width may not be an even integer multiple of its minimum width     5520 markers

A cut pitch of 90 nm across the strap makes the pads 212 nm wide.

.. list-table::
   :header-rows: 1

   * - Grid
     - M6.W.2
     - M7.W.3
     - V6 to V8 spacing
     - Worst drop VDD / VSS
   * - M5 0.12 um, M8 1.6 um at 21.6 um, M9 1.6 um at 21.6 um
     - 736
     - 0
     - 0
     - 3.8% / 4.5%
   * - M8 0.6 um at 10.8 um
     - 0
     - 0
     - 0
     - 5.5% / 6.0%
   * - M8 at 5.4 um, M9 at 10.8 um
     - 0
     - 0
     - 0
     - 3.1% / 3.1%
   * - M5 0.216 um
     - 0
     - 5520
     - 0
     - 1.9% / 2.0%
   * - cut pitch 90 x 80 nm on the M5 to M8 stacks (kept)
     - 0
     - 0
     - 0
     - 2.1% / 2.1%

The remaining markers are in rules that stock blocks break too (V4.M5.AUX.2,
V5.M6.AUX.2, V7.M8.AUX.2 and V2.M3.AUX.2), plus M4.W.3 on the M4 pads of the
vias onto the macro supply pins, which lie inside those pins.

Not checked
-----------

The M1, M2, V0 and V1 rules were not run. The IR figures rest on the
development netlist's cell power at default activity and on the macro figures
of the limits, not on the workload, and they are estimates. The tables stayed
the weakest point of this grid at about 2.1%, which left little margin under
2.5%, and run 04 took that up again.
