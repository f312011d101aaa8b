Haddock-OBR plan
================

Haddock-OBR is the egress port of the rack interconnect chip. It receives
bursts from four PHY lanes, aligns the lanes on each burst's marker, checks the
burst against the slot schedule and its CRC, joins the fragments of each source
into frames in a paged buffer, and sends the completed frames out on a 256-bit
AXI4-Stream master at every epoch boundary. The block is one flat level,
``haddock_obr``, on ASAP7 at 1.0625 GHz, with ten SRAM macros and about 50,000
placed cells. Everything seen at the ports and registers is in the interface
specification. Here we describe how the block is built and derive its main
sizes and margins.

The first synthesis, at an elastic buffer depth of 16, gave 54,245 cells
(50,085 without buffers), of which 13,796 are flops and 375 are clock gates,
and 7,824 um2 of standard cells. Taps and repair add to that at placement, so
we took the depth down to 14, the smallest that holds 6 words of skew.

How a burst goes through
------------------------

A burst is a marker word on every lane, a header word, 0 to 511 payload words
and a trailer. Each 256-bit word is carried as four 64-bit lane words, one per
lane. The lanes run at 781.25 MHz, so together they bring 200 Gb/s. The core
takes one 256-bit word per cycle at 1.0625 GHz (272 Gb/s), so in steady traffic
a lane word arrives on 73.5% of core cycles and the core has room to spare.

Take a burst of 16 payload words from source 7 in slot 5. Each lane sees 19
words (marker, header, 16 payload words, trailer), which take 24.3 ns. The four
lane front ends write them into their elastic buffers. The deskew holds each
lane at its marker until all four show one with the same tag, then reads the
lanes in step as 256-bit words. The slot check verifies the header's CRC-8,
looks up slot 5 in the active schedule table and compares source and length.
The reassembly takes two pages (16 words) for the fragment and writes the words
as they come, and the trailer's CRC-32 commits the fragment to source 7's frame.
When the frame's last fragment commits, the frame joins the queue of completed
frames, and at the next epoch boundary the release sends it out on the stream.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Unit
     - Clock
     - Contents
   * - ``obr_lane_front_end`` (four)
     - rxclkN, core
     - port register, marker flag, elastic buffer of ``EB_DEPTH`` x 66 bits
       in flops, Gray write and read pointers with two-flop synchronizers
   * - ``obr_deskew``
     - core
     - marker hunt and tag compare, lockstep lane read, header CRC-8
   * - ``obr_slot_check``
     - core
     - two 64 x 28 schedule tables, header lookup, epoch boundary and swap,
       256-bit-per-cycle CRC-32
   * - ``obr_reassembly``
     - core
     - page manager, per-source frame state, per-bank write registers,
       completed-frame queue
   * - ``obr_epoch_release``
     - core
     - release mark, bank read, output buffer, stream register
   * - ``obr_config``
     - cfg, core
     - AXI4-Lite slave, register file, table access, counters
   * - wrappers
     -
     - ``obr_sram_256x128``, ``obr_sram_64x28``, ``obr_clock_gate``,
       ``obr_sync``, ``obr_reset_sync``

Lane front end
~~~~~~~~~~~~~~

Each lane's port register takes ``rxN_data`` and ``rxN_valid`` on ``rxclkN``.
The marker compare (bits 63:16 against the pattern) is made on the port
register's output, so the buffer stores a marker flag with each word and the
deskew never compares 48 bits in its own cycle. On the next edge the word, the
marker flag and the lost flag are written into the elastic buffer and the Gray
write pointer steps. The core side sees the write pointer after two
synchronizer flops and offers the oldest entry to the deskew (``head_valid``,
``head_data``, ``head_marker``, ``head_lost``) from a head register. That
register is loaded on every core edge with the entry that the read pointer
will show in the next cycle, the entry after the head when the deskew pops.
It samples a new entry at the same edge at which the second synchronizer
stage shows it, so it adds no cycle, and the only logic between the lane
flops and the core is the read mux. Run 04 had the deskew's decisions on the
unregistered read mux and missed the 600 ps crossing bound by 138 ps. A ``pop`` steps the read
pointer, which crosses back to the lane clock the same way. When the buffer is
full, the arriving word is dropped and the next stored word carries the lost
flag. ``lane_ready`` tells the deskew that the lane is out of reset on both
sides. Two more flags serve the deskew's checks for lost markers.
``head_pattern`` is the stored marker flag before the fill limit hides it, and
``head_backlog`` is a register that is set while at least two words wait
behind the head.

Deskew
~~~~~~

Between bursts the deskew pops every lane word that is not a marker and holds
each lane at its first marker. When all four hold one and the tags match, the
markers are dropped and the next word of every lane is read together as the
header. Unequal tags discard the older markers, and a marker held for
``EB_DEPTH`` cycles while another lane shows none is released. The header's
CRC-8 is computed from the lane heads in the same cycle, so ``dsk_hdr_ok``
comes out with the header. After a good header the deskew reads exactly
``length`` payload words and the trailer in step and then hunts again. A word
read with the lost flag, or a lane reset, ends the burst with ``dsk_abort``.
The lane read and the alignment share one register, because the latency budget
below has no room for a second. The checks for a lost marker after a trailer,
a reset or an abort work on registered flags and counts beside this path, and
none of them adds a stage or a gate level to the pops.

Slot check
~~~~~~~~~~

The slot check owns the two schedule tables. A checked header is looked up at
its own slot number in the active table, and the entry's valid bit, source and
length are compared with the header. The slot check also finds the epoch
boundaries (a slot number that does not rise, or the end of a burst whose entry
has ``end_of_epoch`` set) and performs an armed swap at the boundary, so the
header that caused it is already checked against the new table. The CRC-32
runs over the header and payload at 256 bits per cycle and is ready when the
trailer arrives. Only matched bursts pass their payload on to the reassembly.

Reassembly
~~~~~~~~~~

The reassembly keeps, in flops, the open frame of each of the 32 sources (head
page, tail page, length, last sequence, and whether it committed a fragment in
this epoch), the page links and the free list. On each matched header it
checks the sequence, the frame length and the free pages, and it reserves the
pages that the fragment will add. Payload words go through a per-bank write
register into the bank that ``offset[1:0]`` selects, so consecutive words
rotate through the four banks. At the trailer a good CRC commits the fragment,
and a bad one returns the chain to the free list after the fragment's last
write. A completed frame enters a 128-entry queue. At each boundary the open
frames that committed nothing during the epoch are dropped.

When the release reads a bank in the cycle in which a write wants it, the read
wins and the write waits in its bank's write register. A write that has waited
one cycle wins the next cycle and the read waits. The next write to the same
bank is at least four words later, so a write never waits twice and its
register is free when the bank's next word arrives.

Epoch release
~~~~~~~~~~~~~

At each boundary the release marks the current end of the completed-frame
queue and then sends every frame up to that mark, in order. It reads one word
per cycle through the bank read mux into a three-entry buffer. The buffer's
head word moves into the stream register whenever that register is empty or
handshakes, and every stream output comes straight from it. ``m_axis_tready``
therefore reaches only the stream register's load enable and the buffer's read
side. A read is issued only when the buffer and the stream register together
have room for it and for the read still in flight, which keeps one word per
cycle while ``m_axis_tready`` stays high. A page goes back to the free list
once its last word has been read.

Register file
~~~~~~~~~~~~~

The AXI4-Lite slave and the cfg-side registers (``ID``, ``SCRATCH``,
``CORE_STATE``) run on ``cfg_clk``. Every other register is served by the core
through a request and acknowledge pair that is timed as a synchronous 2:1
crossing. Table accesses go to the slot check as ``tbl_req``, and ``CONTROL``
writes as ``swap_req``. The core holds the swap state, the active table select
and the counters, so a reset of the cfg domain alone leaves them running.

Wrappers
~~~~~~~~

The SRAM macros, the clock gates and the synchronizers are instantiated only
through wrappers, so the RTL outside them contains no kit cell. Each domain has
its own reset synchronizer with asynchronous assertion and a two-flop release.
The exception is a lane reset's entry into the lane's read side in the core
domain, which asserts through the same two flops as it releases, because the
deskew and the other lanes read that side and the lane reset clears neither.
All other flops use a synchronous reset, because the ASAP7 scan flops have no
asynchronous one, and every clock gate is forced open while its domain is in
reset so that the reset reaches the flops behind it.

Signals between units
~~~~~~~~~~~~~~~~~~~~~

All of these are in the ``core_clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - From, to
     - Signals
     - Meaning
   * - deskew, slot check
     - ``dsk_valid``, ``dsk_data[255:0]``, ``dsk_sop``, ``dsk_hdr_ok``,
       ``dsk_eop``, ``dsk_abort``
     - one lockstep word. ``dsk_sop`` marks the header and ``dsk_hdr_ok``
       its CRC-8 result, ``dsk_eop`` the trailer, ``dsk_abort`` a burst ended
       by a lost word or a lane reset.
   * - slot check, reassembly
     - ``sc_hdr_valid``, ``sc_hdr_match`` and the header fields
     - one cycle per checked header, after its lookup
   * - slot check, reassembly
     - ``sc_word_valid``, ``sc_word_data``
     - payload of matched bursts only. Word 0 comes at least one cycle after
       its header's ``sc_hdr_valid``.
   * - slot check, reassembly
     - ``sc_end_valid``, ``sc_end_good``
     - end of a matched burst. Good means CRC good and not aborted.
   * - slot check, reassembly
     - ``sc_epoch``
     - boundary. For a slot that does not rise it comes before that header,
       for an end-of-epoch entry after that burst's end.
   * - register file, slot check
     - ``tbl_req``, ``tbl_write``, ``tbl_addr``, ``tbl_wdata``, then
       ``tbl_ack``, ``tbl_error``, ``tbl_rdata``
     - shadow table access. ``tbl_error`` is set while a swap is armed.
   * - register file, slot check
     - ``swap_req`` pulse, then ``swap_pending``, ``sched_running``,
       ``active_table`` levels
     - swap and status
   * - reassembly, register file
     - ``free_pages``
     - free pages, 128 when empty
   * - all, register file
     - ``core_events[17:0]``
     - one-cycle event pulses in the order of the counter map

Header and payload pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted from the cycle in which the header sits in the deskew register, the
header and payload word 0 move as follows when word 0 follows right behind.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Cycle
     - Header
     - Payload word 0
   * - n
     - in the deskew register, with ``dsk_hdr_ok``
     - in its lane buffers
   * - n+1
     - the table macros take the header's slot as their address, and the
       header fields sit in the slot check register
     - in the deskew register
   * - n+2
     - ``sc_hdr_valid`` and ``sc_hdr_match`` registered after the compare
     - in the slot check register
   * - n+3
     - the reassembly's decision registered (admit, pages, bank enables)
     - on ``sc_word_data``
   * - n+4
     -
     - in its bank's write register
   * - n+5
     -
     - written at the macro's clock edge

Payload word 0 trails its header's decision by one cycle so that the
reassembly can register the admit and the bank enables before the word reaches
the write registers. This stage is new since the first plan and is counted in
the latency below.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Domain
   * - ``core_clk``
     - 941.17 ps
     - 28.24 ps
     - deskew, slot check, reassembly, release, counters, tables
   * - ``cfg_clk``
     - 1882.34 ps
     - 56.47 ps
     - AXI4-Lite slave and the cfg-side registers
   * - ``rxclk0`` .. ``rxclk3``
     - 1279.87 ps (781.25 MHz at +100 ppm)
     - 38.40 ps
     - port register and the write side of the lane's elastic buffer

Setup uncertainty is 3% of each period, hold uncertainty 8 ps, and OCV 5%.
Timing is closed at SS (0.63 V, 100 C) and hold is also checked at FF. In
``shift`` all six clocks run at 5 ns with 150 ps of setup uncertainty,
``scan_en`` and ``test_mode`` are high, and the scan chains never mix clock
domains. ``cfg_clk`` is created on its own port with its rising edges on every
second ``core_clk`` rising edge, and the pair is timed as synchronous. The rx
clocks are asynchronous to each other and to the core.

The constraints hold only these exceptions.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Exception
     - Reason
   * - ``set_max_delay 0.6 -ignore_clock_latency`` on every path between an
       rx clock and ``core_clk``, both directions
     - The clocks are asynchronous, so no edge relation exists. The Gray
       pointers change one bit per step and pass two synchronizer flops, and
       the buffer data is stable for at least the synchronizer latency before
       it is read. The bound keeps each pointer bus coherent and the latency
       within its budget.
   * - ``set_false_path -hold`` on the same paths
     - Hold between asynchronous clocks has no meaning.
   * - bounded delay from the reset ports into the reset synchronizers,
       with a zero input delay on ``core_clk`` for the lane reset pins
     - The resets are asserted asynchronously. Their release is timed inside
       each domain after the synchronizer. A lane reset pin also reaches the
       data input of its read side's first stage, which the timer leaves
       unconstrained without a launching clock.
   * - ``scan_en`` and ``test_mode`` at 0 in ``func``, at 1 in ``shift``
     - Both are static in each mode.

There is no multicycle path and no other false path. Any that is added later
needs a written proof or an assertion.

Buffer and pages
----------------

Each bank is two ``fakeram_256x128`` macros side by side, giving 256 rows of
256 bits. The four banks hold 1024 words, or 262,144 bits, which is 1.31 us at
200 Gb/s. A word's address is ``{page, offset}``. The bank is ``offset[1:0]``
and the row is ``{page, offset[2]}``, so consecutive words of a frame rotate
through the banks and a frame that streams out at one word per cycle visits
each bank every fourth cycle.

The buffer is managed as 128 pages of 8 words. Every frame starts on a new
page, so it wastes at most 7 words. We need at least as many pages as the
frames that can be held at once. An epoch of 64 one-word frames takes 64 pages
(6% of the words), and a full 512-word frame takes 64 pages, so 128 pages hold
either case with as much again for the next epoch. Pages of 16 words would give
only 64 pages, and 32 sources sending one 17-word frame each (53% of the
buffer) would already hold them all. The completed-frame queue has
128 entries, and it cannot overflow because every queued frame holds at least
one page.

A burst is admitted at its header only if the free pages cover the pages that
the fragment adds to its frame. A continuation fragment that fits in its
frame's last page needs none. Reserving at the header keeps the admission a
single comparison, because only one burst is in flight at a time and the
release only ever adds free pages.

Schedule rule
~~~~~~~~~~~~~

At a boundary the frames completed in the ending epoch are still in the buffer,
and they leave only as fast as the release reads them, one word per cycle at
best. Meanwhile the next epoch's bursts arrive. So in the worst case the frames
of two consecutive epochs share the buffer. The specification therefore states
the rule over two consecutive epochs: the pages of the frames completed in both
epochs, plus the pages of the frames still open, plus the largest burst, must
fit in 128 pages, and each epoch's release must finish before the next boundary
so that a third epoch never joins them.

Here is a case that the one-epoch rule of the first plan allowed. Epoch A
carries 15 frames of 64 words (120 pages). Epoch B, after a swap, carries 64
one-word frames. Each epoch on its own passes the old rule.

.. list-table::
   :header-rows: 1

   * - Check
     - Epoch A
     - Epoch B
   * - frames' pages
     - 120
     - 64
   * - plus the largest burst (64 words)
     - 8
     - 8
   * - total against 128
     - 128, fits
     - 72, fits

Each one-word burst is four lane words on every lane (marker, header, payload,
trailer), so B's 64 bursts arrive in 64 x 4 x 1.28 ns = 328 ns, or 348 core
cycles. B starts with 8 free pages, and in those 348 cycles the release reads
at most 348 of A's words, which frees about 43 pages. B needs 64 pages and gets
at most 51, so its last bursts are dropped for lack of pages. The reference
model drops 13 of them. The two-epoch rule gives 120 + 64 + 8 = 192 pages and
rejects this schedule. With 5 long frames in A instead of 15 it gives 40 + 64
+ 8 = 112 pages, A's release needs 320 + 5 + 16 cycles of B's 348 (its words,
its frames and 16), and the model runs A, B, A, B without a loss.

Elastic buffer depth
--------------------

``EB_DEPTH`` sets the skew that the deskew can absorb. The lane whose marker
comes first must store words until the last lane's marker has crossed to the
core and the deskew reads in step, and then keep enough entries in hand while
its freed entries cross back to its write side. In lane words:

.. list-table::
   :header-rows: 1

   * - Item
     - Lane words
   * - lane-to-lane skew
     - 6
   * - crossing of the late lane's write pointer (one lane cycle, two
       synchronizer flops and phase, about 4.1 ns)
     - 3
   * - return of the read pointer to the early lane's write side
     - 3
   * - drift at +100 and -100 ppm over the longest burst (514 lane words)
     - 0.1
   * - deskew register
     - 1
   * - total
     - 13.1

So the deskew tolerates about ``EB_DEPTH`` - 8 words of skew with some margin,
and 6 words need a depth of at least 14. Depths of 12 and 13, which the
requirements allow, would drop a word of every burst at 6 words of skew, so
our range is 14 to 24. A depth of 16 leaves 2.9 words and 24 leaves 10.9. The
core reads one word per cycle, faster than a lane delivers, so once the lanes
read in step the early lane's fill does not grow. The held-marker limit of ``EB_DEPTH``
core cycles is well above the 9 or so cycles that a legal 6-word skew keeps the
early lane waiting.

At a depth of 16 each pointer has 5 bits (4 for the entry, one for the wrap).
For a depth that is not a power of two the pointers step through a Gray
sequence of 2 x ``EB_DEPTH`` codes that changes one bit per step, also across
the wrap. Four lanes with a write and a read pointer each give 40 Gray bits.

We set ``EB_DEPTH`` to 14 after the first synthesis, because the placed count
at 16 already stood above the planned 50,000 and each step of depth moves
about 500 cells. At 14 a lane has 5 pointer bits too, so there are still 40
Gray bits. The margin against skew is then exactly the 6 words that the
requirements ask for, and the testbench shows the 6-word case with no word
lost. The other figures in this plan were worked at 16 and change little.

Latency from the last lane's marker
-----------------------------------

The requirement is at most 14 core cycles from the marker on the last lane to
the first word in a bank, without contention. We count from the rxclk edge that
launches the marker onto the last lane at the pins, and take the worst case of
every phase. Payload word 0 is the first stored word.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
     - Total
   * - payload word 0 launched two lane words after the marker
     - 2.72
     - 2.72
   * - captured in the port register one lane cycle later, with up to
       350 ps of rx insertion
     - 1.73
     - 4.45
   * - elastic buffer write and Gray pointer update, one lane cycle
     - 1.36
     - 5.81
   * - Gray pointer path, at most 600 ps
     - 0.64
     - 6.45
   * - first synchronizer stage, including phase
     - 1
     - 7.45
   * - second synchronizer stage, and the head register in parallel
     - 1
     - 8.45
   * - deskew register
     - 1
     - 9.45
   * - slot check register
     - 1
     - 10.45
   * - registered header decision
     - 1
     - 11.45
   * - per-bank write register
     - 1
     - 12.45
   * - macro write edge
     - 1
     - 13.45

That leaves 0.55 cycles, about 0.52 ns. The first plan came to 11.81 cycles,
without the decision stage and without the Gray path delay. No further stage
fits on this path. A bank conflict can hold word 0 one more cycle, but the
requirement leaves contention out. The latency simulation measures the count on the RTL
without clock insertion or wire delay, where the worst case is 12.44 cycles. It
fails above 12.99 cycles, which keeps room for the 350 ps of rx insertion and
the 600 ps pointer path that it does not see.

One-cycle paths
---------------

Two paths must close in one core cycle, and both involve the schedule macros,
whose only timing view is typical (218 ps clock to output, 50 ps setup). The
sign-off derates it by 10%, and we budget 305 ps for the clock to output and
70 ps for the setup, which are our estimates of a slow-corner macro. Every
margin in this section rests on them and is an estimate.

The lookup runs from the table macro's clock edge at n+1 through the table
select mux and the compare of valid, source and length with the header into
the match register at n+2.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 941
   * - setup uncertainty
     - -28
   * - skew between the macro clock pin and the capture flops
     - -80
   * - macro clock to output (estimate)
     - -305
   * - table select mux
     - -40
   * - compare (XNOR and a 15-input AND)
     - -170
   * - wire to the match register
     - -60
   * - flop setup
     - -35
   * - OCV, 5% of the 575 ps data path
     - -29
   * - margin (estimate)
     - 194

The bank write-enable decode follows in the next cycle, from the registered
match through the admit terms (which the reassembly prepares from the
per-source state while the macro is read) and the decode of ``offset[1:0]``
into the decision registers. It has no macro on it and about 600 ps of margin.
The route from the decision registers to the four bank channels, up to 180 um
for bank 3, takes the following cycle together with the word.

The swap runs from the header in the deskew register at n through the boundary
test (slot not above the previous one, schedule running, swap armed) into the
registered table select at n+1, which then picks the new table's output for
that same header. While a swap is armed both tables are read at the header's
slot, so the select acts on the macro outputs and the macro addresses do not
wait for the boundary test. The shadow is free for this, because shadow
accesses from the register file are refused while a swap is armed.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 941
   * - setup uncertainty
     - -28
   * - skew between launch and capture flops
     - -80
   * - flop clock to output
     - -45
   * - 6-bit compare with the previous slot
     - -110
   * - boundary, swap and table select
     - -60
   * - wire
     - -60
   * - flop setup
     - -35
   * - OCV, 5% of the 275 ps data path
     - -14
   * - margin
     - 509

The table address itself (the header's slot, or the register file's address)
reaches the macros from the deskew register through one 2:1 mux, with about
70 ps of macro setup (estimate), and has a similar margin. The swap after an end-of-epoch entry happens at the trailer, at least two
cycles before the next header, and is not on a one-cycle path.

Clock tree
----------

``core_clk`` and ``cfg_clk`` enter on the north edge, and the rx clocks on the
west edge beside their lanes. Insertion is at most 350 ps for ``core_clk`` and
the rx clocks, because the egress switch neighbor balances to the block, and
``cfg_clk`` matches ``core_clk`` within 80 ps at the registers. Skew in every
domain is at most 80 ps. The core tree reaches about 8,600 flops and the ten
macros, spread over the whole outline. We split its insertion as below. The
split is an allocation, and the clock tree report replaces it.

.. list-table::
   :header-rows: 1

   * - Stage
     - ps
   * - port and root buffer
     - 40
   * - trunk across the core, two buffered levels over about 200 um
     - 100
   * - clock gate
     - 50
   * - three leaf levels
     - 120
   * - leaf wire
     - 20
   * - total, against 350
     - 330

The trees are built as follows (``flow/cts.tcl``, ``flow/clock_tree.tcl`` and
``flow/cts_finish.tcl``).

* Every clock gate drives its registers directly. A gate with more than 16
  registers, or whose registers span more than 25 um, is cloned, one clone to
  each cluster of neighboring registers, and each gate is sized for its load
  and placed in the middle of its registers. The 367 gates of the netlist
  become about 1,000.
* ``core_clk`` gets a tree of its own. The free flops are split into clusters
  of at most 16 within 25 um, each behind a BUFx6f, so that every flop hangs
  below a leaf cell (a gate or such a buffer) of about the same delay. The
  leaf cells, about 960, are split in quarters across the floorplan three
  times, and each of the 64 groups of about 15 gets a BUFx12 at its middle.
  The sixteenths above them get a BUFx16f and the four quarters of the die a
  BUFx24, fed by a BUFx24 root just inside the core at the pin. A buffer
  above a group sits halfway between its parent and the middle of its loads,
  so that the long wires from the north pin to the far corners are split.
  Every flop is then five cells from the pin: root, quarter, sixteenth, group
  and leaf cell.
* The quarters split by count, so a group can stretch across the die. In
  run 25 a gate stood 53 um from its group's buffer, with another group
  buffer 10 um away, and its registers came 40 ps late routed, where the
  clock stage's estimate saw nothing. Every leaf cell therefore joins the
  nearest group buffer that has room for it (20 leaf cells), and each group
  buffer then moves to the middle of its leaf cells, three times over. The
  levels above then move too, each halfway between its parent and the
  middle of the leaf cells below it, as when the tree was built. The depth
  of every leaf cell stays the same.
* The tree is balanced by sizing once its buffers are legalized. In each of
  up to 12 rounds every tree cell is sized one step up or down (BUFx4f to
  BUFx24, ICGx2 to ICGx5) toward the mean arrival of its siblings, judged by
  the flops below it, and the sizes of the round with the least spread stay.
* The macros need about 50 ps of hold at their inputs, and their address
  paths have about 170 ps of setup slack after the tree. Each macro clock pin
  gets a BUFx4f beside its group's buffer, fed from that buffer's input net,
  so that the macro is clocked about 40 ps ahead of the flops around it and
  its hold is met with few delay cells (``BACKEND_MACRO_LIFT`` sets how many
  levels up).
* Clocked that early, a macro can set the domain's skew, since the skew
  counts the macro clock pins with the flops. Once the tree is balanced, each
  macro clock buffer is therefore sized down a ladder (BUFx6f, BUFx4f, BUFx3,
  BUFx2), and moved one level down the tree if the slowest size is not
  enough, until its macro lands at most 70 ps before the latest flop at both
  SS and FF. That leaves 10 ps of the 80 ps limit for the difference between
  the clock stage's wire estimate and the extracted routing, which was 2 ps
  of skew in run 18. A buffer that lands more than 12 ps later than that
  window steps back up, so that the macro keeps what the early clock gives
  its hold.
* The tree builder gets the port nets of the other five clocks, with BUFx12 as
  the only buffer, clusters of at most 24 sinks within 40 um, and the clock
  wires estimated on M5 (about 19 ohm/um, where the platform's default is
  51). Each of those clocks gets a BUFx12 root buffer 2 um inside the core
  nearest its pin, because the port's small driver took 85 ps to reach the first tree
  buffer in the middle of the die.
* ``cfg_clk`` is padded at its pin with BUFx4f until its mean arrival lies
  within 15 ps of ``core_clk``'s.
* The scan chains are put in tree order once the trees exist
  (``flow/scan_order.tcl``). Each chain keeps its flops and ports, and visits
  the groups of leaves that share a net above them nearest first, then the
  leaves of a group, then the flops of a leaf. Chain neighbors then share a
  leaf or a group, so the scan paths need almost no hold cells.

``cfg_clk`` drives only the AXI4-Lite slave and a few registers in the north
band, so its tree is short. It is padded at the root to land within 80 ps of
the core tree's mean arrival, because the pair is timed as synchronous and each
picosecond of difference comes off the 2:1 paths. Each rx tree is local to its
lane (about 4,500 flops together) and has no trouble with 350 ps. The port
budgets count from the mean arrival at the port registers, so the port
registers of each edge are kept near that mean.

Gray pointer buses
------------------

Each lane has two pointer buses, the write pointer into the core and the read
pointer back to the lane, so there are eight buses and 40 bits at a depth of
16. A bus is safe when the synchronizer never samples two changing bits at
once. A pointer steps at most once per 941 ps (read side) or 1280 ps (write
side), and the bits of a bus may arrive up to 150 ps apart, plus up to 80 ps of
clock skew at the launching flops. That is 230 ps, well inside the 941 ps
between steps. The 600 ps bound on each bit keeps the sampled pointer at most
one step old and is the figure used in the latency budget. The flop arrays and
their synchronizers sit together at the west edge, so we expect about 100 ps
per bit. The per-bus report lists each bus's largest delay and its spread.

Area and utilization
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - um2
   * - standard cells at synthesis, with scan flops (estimate)
     - 10,000
   * - eight ``fakeram_256x128``, 16.72 x 84 um each
     - 11,236
   * - two ``fakeram7_64x28``, 14.63 x 6 um each
     - 176
   * - total
     - 21,412

At 54% utilization the core is 21,412 / 0.54 = 39,650 um2. At 1.5:1 that is
243.9 x 162.6 um. The first synthesis replaced the estimate: with the scan
flops swapped in it holds 8,830 um2 of standard cells, so the core is
(8,830 + 11,411) / 0.54 = 37,483 um2, or 237.3 x 158.0 um, which the floorplan
script derives from that figure. The outline is fixed at RTL freeze. About 13,400 of the cells are flops, mostly the elastic buffers (4,224),
the completed-frame queue (3,456), the per-bank write registers (1,056) and the
per-source state and page links (about 2,000). At 0.36 um2 per scan flop they
take about 4,900 um2, and the rest is logic. Outside the macros the standard
cells fill about 35% of the area, which leaves room for the bank fan-out.

The edges carry these signal pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Length
   * - west (lanes, rx clocks, rx resets)
     - 268
     - 158 um
   * - east (stream)
     - 296
     - 158 um
   * - north (clocks, core and cfg resets, AXI4-Lite, scan)
     - 144
     - 237 um

Floorplan
---------

The eight bank macros form one row across the middle. Each bank is a mirrored
macro and an unmirrored one whose pin edges face a 12 um channel, so a bank
pair is 45.4 um wide and the row is 182 um. The macros have their pins on one
long edge, with the read data at the bottom and the write data and controls at
the top. Write data comes down from the north band and read data leaves into
the south band. The per-bank write and read registers sit in their channel.
In the drawing M is a macro and ch a pin channel.

::

   north: core_clk, cfg_clk, rst_core_n, rst_cfg_n, AXI4-Lite, scan
  +--------+-----------------------------------------------------------+-------+
  | lane 0 | slot check, CRC-32,       write registers, bank fan-out,  |       |
  |        | tables                    frame state                     |       |
  |        +--------+-----------+-----------+-----------+-----------+--+       |
  | lane 1 |        | M |ch| M  | M |ch| M  | M |ch| M  | M |ch| M  |  |       |
  |        | deskew |  bank 0   |  bank 1   |  bank 2   |  bank 3   |  |release|
  | lane 2 |        |           |           |           |           |  |       |
  |        +--------+-----------+-----------+-----------+-----------+--+       |
  |        | read registers, bank mux, completed-frame queue           |  --> east
  | lane 3 |                                                           |       |
  +--------+-----------------------------------------------------------+-------+
   west: rxclk0-3, rst_rx0_n to rst_rx3_n, lanes                   east: stream

The lane front ends stack along the west edge in lane order, each with its pins
beside its flop array and its core-side synchronizers next to that. The deskew
sits between the lanes and bank 0. The two table macros sit beside the slot
check in the north band. The release and the stream port registers are at the
east edge. The macros block M1 to M4, and signals cross them on M5 to M7. The
floorplan script finds the macros by query and places them from these rules.

The signal pins were placed by the same rules up to release 1.0, with the
lanes in the middle 100 um of the west edge and lane 0 at its north end. The
pin placer then chose each position along the edge in every build, and run 18
had 562 of the 708 signal pins away from release 1.0's. The top integrates
release 1.0's abstract, so every signal pin now comes from the pin plan
(``flow/pin_plan.csv``), a copy of release 1.0's pin names, layers and
rectangles in database units, written by ``make pin-plan`` from that
release's routed database. For example the row
``m_axis_tlast,OUTPUT,east,M4,241566,28416,241650,28440`` puts that pin on M4
at the east edge, from 28.416 to 28.440 um above the south edge. The
floorplan step places all 708 pins from the plan and fixes them before the
first global placement. Because ``place_pins`` aborts
when a region constraint names a fixed pin, and would place any pin that came
loose, the flow's pin step only checks that every signal pin is fixed. The
scan stitch keeps the scan ports where the plan puts them and numbers the
chains from west to east by their first flop, as the ``scan_in`` pins run.
The floorplan check fails on any pin away from its planned rectangle or
layer, and ``make views`` compares the abstract's pins with the plan.

Power grid and IR drop
----------------------

The grid uses M1 and M2 rails, M5 and M6 straps and an M8 and M9 mesh. The
block's supply pins are its M9 straps, which the chip grid feeds. The static
drop may be at most 2.5% per rail (about 16 mV at 0.63 V), counted from those
pins, with 6 mW for each ``fakeram_256x128`` and 1 mW for each
``fakeram7_64x28``. The macros add 50 mW, 48 mW of it in the middle row, where
each bank macro draws about 9.5 mA. The standard-cell power comes from the
workload run. We share the drop out as below, and the IR check measures the
total.

.. list-table::
   :header-rows: 1

   * - Part of the grid
     - Share of the supply
   * - M8 and M9 mesh from the block's pins
     - 0.7%
   * - M5 and M6 straps over the macros and bands
     - 0.8%
   * - M1 and M2 rails and the vias down to them
     - 1.0%
   * - total
     - 2.5%

The chip's own drop down to the block's M9 pins adds to these, so the chip
budgets it separately.

Verification
------------

The Python reference model follows the interface specification at transaction
level, and its pytest cases show the specification's examples and the design
review's cases. The self-checking testbench is written from the specification
by another author. Its runs include a sustained full-rate workload that prints
the throughput, deskew at 6 words with lanes at +100 and -100 ppm, each reset
alone in mid-traffic with an access right after it, the resets together at
minimum length, schedule swaps, error bursts, page exhaustion and stream
back-pressure. The reassembly's ordering rules are model-checked in Murphi at
two sources, four pages and two slots before its RTL is written. A four-state
simulation checks that no control output is unknown after reset, and a short
simulation measures the marker-to-bank latency.

RTL freeze
----------

The RTL is frozen at commit 9a56465. At that point synthesis gives 60,074
cells (13,868 flops) with ``EB_DEPTH`` at 14, the die is 241.65 x 162.27 um
around a core of 237.33 x 157.95 um, and the routed design fills 60.5% of the
core (cells, taps and macros). From here on an RTL change needs a reason from
a report, a review or a failing test, named in its commit.

.. list-table:: Changes after RTL freeze
   :header-rows: 1
   :widths: 30 35 35

   * - Change
     - Reason
     - Checked by
   * - Stream outputs straight from the stream register, loaded from the
       three-entry output buffer (``obr_epoch_release``), one more cycle from
       boundary to the first word
     - run 10 sign-off slack: output setup -19.2 ps at ``m_axis_tdata[38]``,
       24 of 336 stream ports, through the buffer's read mux
     - bench, latency, coverage and mutants; run 11
   * - Registered aged flag and tail of the swept source
       (``sweep_aged``, ``sweep_tail`` in ``obr_reassembly``), with assertions
       that they equal the muxed values every cycle
     - run 10 sign-off slack: setup -17.0 ps at the enable of
       ``g_link[34].u_gate.u_icg``, through the 32:1 sweep mux
     - bench with the assertions, coverage and mutants; run 11

   * - A lane counts as having lost its marker only when its first two
       words after a trailer are not markers (``obr_deskew``)
     - bench run ``stray_word``: every case lost 1 to 3 bursts that carried
       all their markers
     - bench, coverage and mutants
   * - The burst behind a failed header is read out in step, and the
       first-word check follows it (``obr_deskew``)
     - bench run ``leading_lane_header``: 2 of 32 cases lost the burst
       behind the dead one
     - bench, coverage and mutants
   * - The output buffer's head is selected by a case on ``read_index``
       with constant indexes (``obr_epoch_release``)
     - run 11 sign-off RTL match: 124 registers of the buffer tags differ.
       The three-entry arrays read by ``read_index`` became four-word
       memories in synthesis, with a fourth entry of 293 flops that nothing
       writes, and the keep memory's constant bit 0 was dropped, which
       renumbered the other keep flops one bit down
     - sign-off rtl on the floorplan netlist (passes), bench, latency
   * - The head wires are kept, and the tags' reset is folded into the head
       and the load enable (``obr_epoch_release``)
     - run 11 sign-off slack: setup -17.4 ps from ``m_axis_tready`` to
       ``u_epoch_release.m_axis_tdata[49]_reg/D``. Synthesis had merged the
       head select with the load enable, so tready passed two gates (84 ps)
       after its buffer tree. At placement the worst tready path goes from
       +2.9 ps to +36.7 ps
     - bench, latency, the four-state reset simulation; run 14 sign-off slack (the tready paths pass)
   * - A core or lane reset arms the first-word check as a trailer does
       (``obr_deskew``)
     - bench run ``leading_lane_reset``: 15 of 16 cases lost the burst
       behind the dead one
     - bench, coverage and mutants, run 14
   * - An overflow with no lane word behind it stores an empty entry with
       the loss mark (``obr_lane_front_end``)
     - bench run ``leading_lane_abort``: 8 of 16 cases lost the burst behind
       the dead one, because the mark rode on the next burst's first word
     - bench, coverage and mutants, run 14
   * - After a lost first marker, a later marker that the lost lane has read
       past by word count is discarded at once (``obr_deskew``, 33 flops)
     - bench run ``leading_lane_double``: 1 of 16 cases lost the burst
       behind the second dead one
     - bench, coverage and mutants, run 14
   * - After an abort, a lane that was read with the loss mark and is empty
       in the next cycle gets the first-word check. When a lane has lost its
       first marker, every other lane drops its own first marker, also behind
       stray words or the rest of the aborted burst (``obr_deskew``, with the
       raw marker flag of ``obr_lane_front_end``, 8 flops)
     - bench run ``long_abort``: 4 of 16 cases lost the good burst behind a
       dead one of 10 payload words after an aborted burst, at leads of 3 to
       6 words
     - bench runs ``long_abort`` and ``leading_lane_abort``, bench, coverage
       and mutants, latency, run 18
   * - The word-count check for a second lost marker decides at two words
       only while two more words wait in the lost lane's buffer, and
       otherwise allows for four stray words (``obr_deskew``, backlog flag
       from ``obr_lane_front_end``, 4 flops)
     - bench run ``stray_words``: 8 of 16 cases lost a good burst with 2 to
       4 stray words in front of its markers on the lane that lost the
       marker before
     - bench runs ``stray_words``, ``lost_pair_stray`` and
       ``leading_lane_double``, bench, coverage and mutants, latency, run 18
   * - The lanes' read side takes the core reset from a third stage of the
       core reset synchronizer, one cycle after the rest of the core
       (``obr_reset_sync``, 1 flop). Run 19 had a kept copy of the second
       stage instead, which sign-off's crossings check rejects, because the
       first stage then feeds two flops
     - run 18 global route: -39.8 ps at ``u_lane3.head_word[6]_reg/D``, and
       50 of the 60 worst endpoints start at
       ``u_core_reset_sync.stage2_reg``. Its release reaches the deskew's
       pop through ``read_reset_n``, ``lane_ready`` and ``head_valid`` after
       77 ps of the core-wide reset's buffer tree. On the routed run 18
       database the same paths set the worst setup, -15.9 ps before the ECO
     - the copy: bench, latency, coverage and mutants, equivalence, run 19
       (global route -6.1 ps). The third stage: ``make bench``, latency and
       the four-state reset simulation; run 20: crossings, equivalence, RTL
       match, bench, coverage (956 lines, 387 branches), mutants (29 of 30,
       20 of 20), gate-level bench, routed setup +9.9 ps with no SLVT swap
   * - After an abort, a lane that was not read with the loss mark is
       checked for a lost first marker once it has read the rest of the
       aborted burst, up to 63 words by its word count, and the later-loss
       check is armed again once every lane is emptied or tracking its rest.
       The word-count check for a second lost marker allows four stray words
       also while words wait in the lost lane's buffer, and drops a held
       marker at four words past its place in the cycle that decides it. A
       marker that the release level takes away still matches in that
       cycle, and the tag of a discarded marker is kept until a burst starts
       or the lanes go empty and drops that marker on every other lane. A
       lane leaving reset is not checked and not made to drop its first
       marker. When the lost lane shows a marker, the lanes that it has read
       two words past drop theirs in that cycle (``obr_deskew``, 30 flops).
       The change was first prepared as an ECO patch on release 1.1
       (``eco/deskew_rtl.patch``) and is now in the RTL
     - bench runs ``abort_backlog`` (12 of 16 cases lost the good burst
       behind a dead one) and ``stray_lead`` (3 of 16); the two reviews of
       the patch against the Deskew section (design review, Deskew fix
       review, D1 to D11)
     - ``make bench``, of which ``double_loss`` (3 of 900) fails and is
       listed; the model cases and the marker-to-bank latency; run 24
   * - A lane reset enters the lane's read side through two flops without
       an asynchronous clear, so ``lane_ready`` and ``head_valid`` change
       only at a core edge, and the lane's write pointer and entries clear
       one lane edge after the rx reset asserts (``obr_reset_sync``,
       ``obr_lane_front_end``, 1 flop per lane)
     - the lane reset's asynchronous assertion reached the deskew's pop and
       so every other lane's read pointer and the deskew state, which it
       does not clear, at any phase of ``core_clk``; bench run
       ``reset_between_edges``: on the earlier RTL the deskew's view changed
       between the fall and the next core edge in 64 of 64 cases
     - bench runs ``reset_between_edges`` (0 of 64), ``resets``,
       ``reset_sweep`` and ``lane_reset``, the four-state reset simulation,
       sign-off crossings with one entry for each reset pin; run 24. A
       second flop on the cfg side's core reset flag was tried and taken out
       again after review case R4
   * - A marker that reaches a lane in the last 12 lane edges of its reset
       is reported by the lane's first entry after the reset, which carries
       its tag, and the deskew then dropped that tag and the seven before it
       on the other lanes, and drops every marker shown while a lane is not
       ready (``obr_lane_front_end``, ``obr_deskew``, 85 flops). The next row
       replaces the tag by a range
     - bench run ``reset_flush`` with resets of 32 to 35 ns: a burst whose
       words all arrived after the lanes left reset was lost in 184 of 375
       lane-reset cases and 141 of 375 core-reset cases
     - ``reset_flush`` (0 of 375 and 0 of 375), ``make bench``, latency,
       the four-state reset simulation, the reset review (R1 to R3); run 24
   * - The report carries the tags of the first and the last marker dropped
       in the window, and every other lane drops a marker in that range as
       it reaches the head, when it stored it within 14 core cycles of the
       report. The older-tag discard also pops a lane whose marker was
       dropped meanwhile (``obr_lane_front_end``, ``obr_deskew``, about 150
       flops)
     - bench runs ``reset_flush_short`` and ``reset_flush_start`` (128 and
       122 of 675 cases lost a burst that arrived whole after the reset),
       ``reset_flush_sweep`` and ``core_flush_sweep`` (lane and core resets
       of 32 to 40 ns, leads of 3 to 6 words, ``EB_DEPTH`` 14 and 24) and
       ``reset_pattern`` (payload with the marker pattern in the reset's last
       words)
     - those runs at ``EB_DEPTH`` 14 and 24, ``make bench``, the sign-off
       bench; run 27
   * - The ageing sweep steps from one aged source to the next and no longer
       starts again at source 0 at a boundary, and waits only for the chain
       port (``obr_reassembly``, 5 flops)
     - bench run ``ageing_short_epochs``: with epochs shorter than the sweep,
       80 pages of aged frames stayed taken and a 60-page frame lost a
       fragment for lack of pages
     - ``ageing_short_epochs``, ``make bench``, the pipeline model; run 27
   * - The kept discarded tag takes the newest of one cycle's discards, is
       not replaced by an older tag while a report's window is open, and is
       not set by markers that the report's range drops (``obr_deskew``, no
       flop)
     - design review R5: an older tag replaced the newer one kept while a
       lane was not ready, and the other lanes held the newer dead marker
       (2 and 10 of 1,440 two-reset cases, 1 of 2,160 lagging, 1 of 1,008
       core during lane)
     - the reviewer's harness (1 of 1,440, 0, 0 and 0), ``make bench``;
       run 28
   * - Every lane reset ends with a report of its stop count and dropped
       words, the deskew keeps each lane's place and drops the other lanes'
       markers at the places that the reset lane lost, whatever their tags.
       The tag range stays for lanes without a place and is checked at the
       head. Tags 128 apart are told apart by place, and a placed lane drops
       the discarded tag only near its place (``obr_lane_front_end``,
       ``obr_deskew``, about 200 flops, 44 um2 of synthesis against
       release 1.3)
     - bench runs ``reset_repeat_tags`` (one-burst epochs, tags repeating in
       the report's window: 8,718 of 22,563 required bursts lost) and
       ``reset_payload_marker`` (payload words with the marker pattern in the
       reset's last words: 878 of 9,408), design review R6
     - those runs at ``EB_DEPTH`` 14 and 24, ``make bench``, the reviewer's
       harness; run 28
   * - After a core reset every lane starts at place 0 when no lane's first
       report shows a dropped word, and a report that follows an unread one
       carries chained fields (the first reset's stop count and every word
       lost since), so those lanes are placed too (``obr_lane_front_end``,
       ``obr_deskew``, about 70 flops)
     - bench runs ``reset_unplaced_epochs`` and ``reset_unplaced_pattern``
       (a lane reset in the first burst after power-up or a core reset, with
       one-burst epochs or payload words with the marker pattern: 171 of 294
       and 109 of 392 cases lost a required burst through the tag range), and
       ``reset_twice`` (a lane reset again 0.1 to 12 ns after it rose: 72 of
       686 cases lost a required burst with the first chained fields)
     - those runs at ``EB_DEPTH`` 14 and 24, ``make bench``; run 29
   * - The read of a report counts in the read count kept for the next
       report, a lane takes a report as unread from the edge that writes it
       until it sees a read, and a lane's copy window opens only with a new
       copy; the gap of the plain and of the chained fields are formed side
       by side and chosen last (``obr_lane_front_end``, ``obr_deskew``, no
       flop added)
     - bench run ``reset_twice`` (72 of 686 cases, then 4 of 686 with the
       first of these) and the sign-off bench's ``held_marker`` (core and
       double cases after a core reset: 2 and 4 bursts lost where 2 may be)
     - those runs at ``EB_DEPTH`` 14 and 24, ``make bench``, the sign-off
       bench; run 29
