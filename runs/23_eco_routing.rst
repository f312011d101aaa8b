Run 23: the deskew ECO routed with every other net held
=========================================================

Sources: release 1.1's routed database in run 20's build folder, and the
fourth version of the deskew fix (``eco/deskew_rtl.patch`` as of commit
a112aca), taken through ``make eco`` at commit 1773aee in that folder, at
eight threads. The fifth version of the fix, which is in the patch now, came
later and has not been through the ECO. This run is a trial of the ECO
flow, not a release.

Cause
-----

In run 22 the detailed router worked on the frozen database itself. It
ripped up untouched nets near its violations and stopped on their pins
(DRT-1231), a different pin in each try, about 45 minutes in, and each pass
walked the whole die at the cost of a full route's pass. Finding the pins
up front did not work: every pin of the frozen database has an access
point, and the stuck pins had no new neighbour, only a scan enable net that
the router had ripped up near a violation.

Fix
---

The changed nets are now routed in a session of their own
(``eco/route_changed.tcl``). It reads the edited design's DEF, turns every
net that kept its wire into a special net with its shapes as special wires,
and routes what is left. The router can neither move nor rip up a held net,
so untouched wires stay exactly as signed off. ``eco/splice_def.py`` then
puts the routed nets into the edited design's DEF, and
``eco/eco_assemble.tcl`` reads that DEF back, restores the placement
status that DEF cannot carry, places the fillers and writes the database.
The ECO rips up every net whose pins changed and every net with wire on M1
or M2 over or within 0.1 um of a new cell, since a held net cannot make
room for new pins. Clock nets are ripped and routed like signal nets. The
ECO is split into the stages ``eco-place``, ``eco-route`` and
``eco-assemble``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22, second fix
     - Run 23, fourth fix
   * - registers added, register inputs changed
     - 17, 46
     - 29, 70
   * - cells added, removed by the sweep
     - 859, 204
     - 952, 242
   * - nets routed again (of them over or beside new cells)
     - 1,977 (629)
     - 2,359 (936)
   * - nets held
     - none
     - 60,729
   * - detailed routing at eight threads
     - stopped on DRT-1231 after 47 min, 191 violations
     - 29 min after 7 min of pin access, peak 13.1 GB; 3,693, 726, 614,
       72, 10 and 5 violations, 0 after the eighth pass; 0 antenna
       violations
   * - nets spliced, new vias, nets without wire
     - \-
     - 2,355, 0, 4 (the unread address bits, one pin each)

The router's own lines::

    [INFO FLW-0970] ECO routing: 60729 nets held, 2359 nets to route.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:04:22, elapsed time = 00:29:26, memory = 11093.70 (MB), peak = 13119.13 (MB)
    [INFO ANT-0002] Found 0 net violations.
    splice_def: 2355 nets routed in the scratch session, 0 new vias, 4 nets left without wire

Equivalence
-----------

Sign-off's equivalence check found 435 of 13,945 registers whose next state
differs from the patched synthesis: the lanes' read side (``head_word``,
``read_select``, ``read_code``, ``read_index``) and most of the deskew's
registers, among them every added one but three. The same 435 differ
against the cut synthesis that the edits came from, so the edits are applied
wrongly, or they are wrong. The power and drop checks failed on the same
netlist, because their workload failed on it (``admission of burst 42
depends on release timing``).

One fault was found in the edits. The patched deskew still needs the old
``pop`` logic in places, so 20 inputs of the new cones reuse the four old
``pop`` nets, and the edit that hands each old ``pop`` net's loads to the new
logic moved those 20 inputs as well, after which the old ``pop`` logic drove
nothing and was swept. The edit now moves only the frozen database's loads.
With that change the ECO was made again (237 cells removed, 2,341 nets
routed, again no violation that the router reports), and the check still
found 441 registers that differ, in the same places.

The rest of the cause lies in the cut at the deskew's ports. In the two cut
syntheses every lane register reads ``pop`` only through the port net, but
the routed database comes from the flat synthesis and was then repaired,
and there the lanes also read ``pop`` in other forms. Each port net was
paired with one net of the routed database (``lane_pop[0]`` with
``_43165_``, and so on), and only that net's loads went to the new logic.
In the routed database ``_43165_`` is an inverter's output whose input
(``net10976``, a name that the flow gave) is the complement of ``pop`` and
has loads of its own, and the driver of ``lane_pop[1]``'s net has a clone
from timing repair (``clone10990``) that drives other loads. Those loads keep
the old ``pop``. The pairing only looks at nets that the frozen synthesis
names, so it cannot see either. Next, the ECO has to find every net of the
routed netlist itself that carries a changed port net or its complement, and
give all of their loads the new logic, and a sink that reads a changed net
inside a merged gate needs its cone copied.

Routing rules
-------------

Sign-off's routing check found 196 violations that the ECO's router did not
report: corner spacing on M2 (56), M3 (124) and M4 (5), and end-of-line
keep-out and spacing on M3 (11). Every one is between a rerouted net and a
held one, for example::

    Corner Spacing/M2: _00818_ and eco_net_142 at 14.677 93.051 um

So the detailed router does not hold a regular wire to these rules against a
special wire. Holding the untouched nets as special wire keeps their wires
as signed off and lets the ECO route in half an hour, but the routed nets
need a cleanup pass in the assembled database, where every wire is regular
again.

Timing
------

The new cones come from synthesis unsized and unbuffered, and only the
final stage's swaps of threshold flavor ran on them. Setup at SS is far
from met:

.. list-table::
   :header-rows: 1

   * - Figure (func, SS setup, FF hold)
     - Release 1.1 (run 20)
     - Run 23, routed
     - Run 23, after the swaps
   * - worst setup slack
     - +9.9 ps
     - -228.1 ps (``u_lane3.head_word[35]_reg/D``)
     - -61.5 ps (``u_lane0.head_word[29]_reg/D``)
   * - total negative setup slack
     - 0
     - -79.1 ns
     - -3.9 ns
   * - worst hold slack
     - +10.0 ps
     - -3.7 ps (7 endpoints)
     - -3.7 ps
   * - cells swapped to SLVT
     - \-
     - \-
     - 4,743
   * - pins over the 290 ps slew limit
     - 0
     - 59
     - 55

The second database of this run (after the ``eco_drive_net`` change) came
out alike: -220.0 ps routed, -50.9 ps (-2.6 ns in all) after 4,678 swaps to
SLVT, hold -8.8 ps at FF, and 53 pins over the slew limit.

The worst paths run from the read-side core reset through the new ``pop`` logic
into the lane front ends' head registers. Release 1.1 had about 10 ps on
these paths, and the fix adds logic in front of ``pop``. The slew misses are
at the added registers and at the scan hookup, where an added register's
output drives its chain neighbour's scan input across the die. The ECO
needs a repair step on the new cells before routing (buffering and sizing,
and scan hookup to a near neighbour), which it does not have yet.

Checks run
----------

The ECO's sign-off configuration was run on the first database of this run,
at ten cores, with the ``[frozen]`` except list that ``eco/frozen_except.py``
wrote from the change list (29 added registers, 242 removed cells). It
passed design, placement, grid, size, structure, parasitics, corners,
frozen, crossings, lvs, macros, coverage, bench, exceptions, constrained,
clocks and sdc, and failed equiv, slack, electrical, routing, power and ir as
above. It was stopped after the routing check, since the netlist was known
to be wrong by then, so drc, rtl, gatesim and mutants did not run. On the
second database only equiv ran (441 registers differ). The project's checks
with ``VARIANT=eco`` passed on the first database: clock report at SS and FF
(core_clk skew 58.4 and 59.1 ps, as in release 1.1), Gray report, SLVT share
(7.7%), scan shift through all 16 chains (core_clk chains of 976 and 977
flops with the 29 added registers), floorplan and pin plan, the reset
simulation, and the except list against the change list. The second ECO used
``eco/functional_eco.tcl`` as of commit f8b3e86 and otherwise the sources
of commit 1773aee. The ``[frozen]`` goals and the except list for the
fifth version of the patch are not written yet.
