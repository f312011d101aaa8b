Runs 05 and 06: lane head register
==================================

Sources: synthesis and placement of the RTL with a head register in each
lane front end, on the floorplan of run 04. Run 05 loaded the head register
through two read muxes, one at the read pointer and one at the entry after it,
with the pop choosing between them. Run 06 kept one read mux and moved the
pop into its one-hot select (commit dcb230f). Both were timed at the slow
corner from placement parasitics, with ideal clocks.

Cause
-----

In run 04 the deskew made its pop and alignment decisions straight from the
read mux of each elastic buffer. Everything from the tag compare and the
header CRC-8 to the read pointers of all four lanes therefore lay inside the
600 ps crossing bound, 20 gates deep, and missed it by 138 ps. The head
register now samples the entry at the edge where the second synchronizer stage
shows its write pointer, so the crossing ends at the read mux, no cycle is
added, and the deskew's decisions become core_clk paths. The latency
measurement is unchanged at 12.08 cycles worst.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
     - Run 06
   * - cells at synthesis
     - 54,245 (EB_DEPTH 16)
     - 60,629
     - 54,989
   * - crossing bound WNS (ps)
     - -138.4
     - +140.2
     - +350.4
   * - ``core_clk`` WNS (ps)
     - -58.9
     - -8.8
     - -58.9
   * - ``cfg_clk`` WNS (ps)
     - +243.7
     - +212.4
     - +233.8
   * - TNS, all groups (ps)
     - -37,387
     - -170
     - -3,074
   * - worst ``core_clk`` path
     - core reset to page links
     - ``h1_old_sequence`` to page links
     - ``h1_count`` to page links

The second read mux of run 05 cost 5,640 cells, and the read mux came out as a
chain of OA21 gates (425 ps). With the pop in the select, the crossing path is
a tree again and the pop to head register path has 350 ps of slack, so run 06
is the structure kept.

Run 06's worst core_clk path is the reassembly's H1 admission (``h1_count``
through two adders and a compare into the page links, 947 ps against 889).
Run 05 had the same path 50 ps better by placement alone. The admission was
rewritten to compare only registers in H1 (commit ecc0f00), checked against
the old rule for every count, length and free count, and that netlist is
run 07.

Not checked
-----------

No setup repair ran at placement. The core reset fan-out that led run 04 is
now at +44 ps (into the deskew), so it needs no RTL change. ``scan_en`` is
still unbuffered and the chains are not stitched.
