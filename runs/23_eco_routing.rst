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

The worst paths run from the lane read side through the new ``pop`` logic
into the lane front ends' head registers. Release 1.1 had about 10 ps on
these paths, and the fix adds logic in front of ``pop``. The slew misses are
at the added registers and at the scan hookup, where an added register's
output drives its chain neighbour's scan input across the die. The ECO
needs a repair step on the new cells before routing (buffering and sizing,
and scan hookup to a near neighbour), which it does not have yet.
