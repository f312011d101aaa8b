Run 22: the deskew fix as a functional ECO, first trials
========================================================

Sources: release 1.1's routed database from run 20's build folder (commit
0a3beaa, the database that release 1.1 signs off), the deskew fix in
``eco/deskew_rtl.patch`` in two versions, and the ECO scripts in ``eco/``
as they stood during the trials. The trials ran by hand, at eight threads,
outside ``make``. No sign-off check was run on an ECO database, and release
1.2 was not made.

Cause
-----

Two ``make bench`` runs lose a good burst behind a faulted one in release
1.1 (``abort_backlog`` 12 of 16 cases, ``stray_lead`` 3 of 16). The layout is
frozen, so the fix goes in as an ECO on the routed database, with the RTL and
testbench changes as patches that make applies to a copy of the sources.

The first version of the fix (4 flops) passed every bench run. A review of it
against the Deskew section alone found two new ways to lose bursts and two
that release 1.1 already had (design review, cases D1 to D4). The second
version, with 17 flops, closes D4, turns D3 into a stated limit, and narrows
D1 and D2. Its bench patch sweeps the phase between the core clock and the lane clocks
and finds no lost burst in 1,650 and 2,212 cases, where release 1.1 loses 646
and 211. Each review case is a run of its own. With the second version,
``reset_in_burst`` (D4) and ``held_marker`` (D3, its stated limit) pass, and
``double_loss`` (D1) and ``reset_abort`` (D2) still lose a good burst in 153
of 900 and 4 of 300 cases.

The ECO scripts
---------------

``eco/cones.py`` compares the frozen synthesis with the synthesis of the
patched copy, made by the frozen script. Flat synthesis maps the whole design
anew, so most register inputs differ in structure. Each one is proved equal or
not by SAT (yosys ``equiv_simple`` on the two cones, cut at registers, macros
and ports), and the cones of the changed ones are copied. A copied cone stops
at any net of the routed database with the same logic behind it, found by
structure or by random simulation and then proved by SAT. The edits go into
``build/`` as Tcl, which ``eco/functional_eco.tcl`` applies to the routed
database. It places the new cells with every other cell locked, hooks each
added register to the leaf clock net of its nearest peer and into the
shortest scan chain of its clock, sweeps the gates that drive nothing, and
routes again only the nets whose pins changed.

Routing
-------

The detailed router is the hard part. With the old guides kept on every net,
it routed all 62,380 nets again (21 GB at a fifth of the first pass, stopped).
With the guides of untouched nets cleared it routes only the new ones, but it
still walks every region of the die in each pass, and ten minutes in it
stopped on a pin that the ECO had not touched::

    [ERROR DRT-1231] Pin u_lane3.g_entry\[5\].word\[35\]_reg/SE does not have access point

The same pin stopped it in two trials with one added buffer, also with the
three nets over that buffer routed again. Its net is now routed again as well (``ECO_STUCK_PINS``), and so is every net
with wire on M1 or M2 over a new cell. The first fix's ECO on release 1.1's
database then routed clean:

.. list-table::
   :header-rows: 1

   * - Figure
     - First fix
   * - register inputs that differ in structure, proved equal, changed
     - 4,322, 4,305, 17
   * - registers added
     - 4
   * - cells added, removed by the sweep
     - 646, 253
   * - nets routed again (of them over new cells, stuck pin)
     - 1,455 (497, 1)
   * - largest move of a new cell in legalization
     - 17.7 um
   * - detailed routing at eight threads
     - 47 min, peak 27.2 GB; violations 3,040, 242, 181 and 10 after the first four passes, 0 after the seventh; 0 antenna violations

Its filler placement then stopped (``DPL-0050 No fillers found for RVTN``),
because the trial listed only the LVT fillers while the database holds the
timing ECO's RVT and SLVT cells. The make stage now passes the three flavors,
as the final stage does. The trial was not run again, since the fix had
changed by then.

The second fix
--------------

The second fix changes when a burst starts, and so the deskew's ``pop``
outputs. Every read-side register of the four lane front ends follows
``pop``, and their cones hold the elastic buffers' 14-way read multiplexers:

.. list-table::
   :header-rows: 1

   * - Cut of the new cones
     - Changed register inputs
     - Cells copied
   * - at registers and proved-equal nets of the flat netlist
     - 442 (264 of them ``head_word`` bits)
     - 7,966 (570 of 1,799 signature pairs proved)
   * - at the deskew's ports
     - 42 registers and the 4 ``pop`` nets, 17 registers added
     - 842 (359 of 405 signature pairs proved)

An ECO of 7,966 cells is no ECO. Flat synthesis lets ABC copy the ``pop``
logic into the lane registers' cones, so in both flat netlists those cones
run through the changed logic, even with the nets at the deskew's ports kept.
The ECO now compares two more
syntheses by the frozen script, of the frozen and of the patched RTL, with
the deskew mapped as a block of its own and flattened after mapping. The nets
at its ports are then a cut in both: the deskew's inputs are leaves, and each
changed ``pop`` bit is a sink of its own. Of the 285 port bits, 280 were
paired by signature with a net of the routed database and proved equal by
SAT, the four ``pop`` nets among them. The new ``pop`` logic takes over the
loads of those four nets, and the lane registers keep their cones.

On release 1.1's database that ECO added 859 cells (17 registers), removed
204 by the sweep, and routed 1,977 nets again (629 of them over new cells).
The 17 new registers went into all 10 core_clk chains, one or two each, each
time into the shortest, so the chains stay within one flop (975 and 976).
Its detailed routing went from 3,829 violations after the first pass to 191
in the third, and then stopped, 47 minutes in, on another pin that the ECO
had not touched::

    [ERROR DRT-1231] Pin u_reassembly.g_write\[0\].data\[211\]_reg/SE does not have access point

So the router can reach an untouched net anywhere that a violation makes it
rip up, and routing again the nets over the new cells does not settle it. A
second try, with that net routed again as well, was started and had not
ended when this record was written. Finding all such pins before the router
starts is the next step.

Not run
-------

Timing, the timing ECO, the sign-off configuration ``haddock_obr_eco`` beyond
its ``design`` and ``bench`` checks, the scan shift through the new chains,
and the checks of the frozen figures. Of the make targets, ``eco-source``,
``eco-bench`` and ``eco-cut-synth`` were run (the last gave netlists equal to
the trials' own, apart from source attributes); ``make eco`` and ``make
signoff-eco`` have not been run. The ``[frozen]`` table of the ECO's
configuration has an empty ``except`` list and no goals yet, because they
follow from the ECO's final change list.
