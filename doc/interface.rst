Haddock-OBR interface
=====================

Haddock-OBR receives bursts on four 64-bit PHY lanes, aligns the lanes on the
burst marker, checks each burst against the slot schedule and its CRC, joins
the fragments of each source into frames in a paged buffer, and sends the
completed frames out on a 256-bit AXI4-Stream master at every epoch boundary.
A 32-bit AXI4-Lite slave loads the schedule and reads counters and status.
This page gives everything that can be seen at the ports and registers. The
floorplan, clocking and budgets are in the plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - 1.0625 GHz core clock
   * - ``cfg_clk``
     - in
     -
     - 531.25 MHz register clock, rising edges aligned with every second
       ``core_clk`` rising edge
   * - ``rxclk0`` .. ``rxclk3``
     - in
     -
     - 781.25 MHz recovered lane clocks, ±100 ppm, asynchronous to each other
       and to the core
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_rx0_n`` .. ``rst_rx3_n``
     - in
     - async
     - active-low resets, asserted asynchronously, released through a
       two-flop synchronizer in each clock domain that they clear
   * - ``rxN_data[63:0]``, ``rxN_valid``
     - in
     - ``rxclkN``
     - lane words. A word is taken on every ``rxclkN`` edge with
       ``rxN_valid`` high. There is no back-pressure.
   * - ``m_axis_tdata[255:0]``
     - out
     - ``core_clk``
     - stream data, byte k on bits 8k+7 to 8k
   * - ``m_axis_tkeep[31:0]``
     - out
     - ``core_clk``
     - byte enables. All ones except on the last word of a frame.
   * - ``m_axis_tlast``
     - out
     - ``core_clk``
     - last word of a frame
   * - ``m_axis_tid[4:0]``
     - out
     - ``core_clk``
     - source of the frame, constant over the frame
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - ``core_clk``
     - AXI4-Stream handshake. ``tvalid`` never falls without a handshake.
   * - ``s_axil_*``
     - both
     - ``cfg_clk``
     - AXI4-Lite slave, 12-bit byte address, 32-bit data
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - both low in functional mode. ``test_mode`` holds every synchronized
       reset inactive and ``scan_en`` opens every clock gate.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - per chain
     - scan chains, stitched after global placement. Each chain lies in one
       clock domain and inverts at every flop. ``scan_out`` is low while
       ``test_mode`` is low.

Bursts on the lanes
-------------------

A burst is a run of lane words that every lane carries in step: one marker
word, one header word, 0 to 511 payload words and one trailer word. The header,
payload and trailer words are 256 bits wide, and lane N carries bits 64N+63 to
64N of each of them. Gaps (``valid`` low) may appear anywhere on any lane. The
lanes can be skewed by up to 6 lane words against each other.

Marker
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:16
     - ``48'hD5E7_1A92_4C3B``, the marker pattern
   * - 15:8
     - zero, ignored
   * - 7:0
     - tag: epoch number (bits 7:6, modulo 4) and slot number (bits 5:0)

A lane word is a marker only when it carries the pattern and the deskew is not
inside a burst. Between a header and its trailer the pattern has no meaning,
so payload can hold any value.

Header
~~~~~~

The header fields are in bits 63:0 (lane 0). Bits 255:64 are sent as zero and
are ignored, but are covered by the burst CRC.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - ``source``
     - source of the burst, 0 to 31
   * - 10:5
     - ``slot``
     - slot number, 0 to 63
   * - 19:11
     - ``length``
     - payload words, 0 to 511
   * - 27:20
     - ``sequence``
     - fragment number within the frame, modulo 256
   * - 28
     - ``first``
     - first fragment of a frame
   * - 29
     - ``last``
     - last fragment of a frame
   * - 34:30
     - ``last_bytes``
     - valid bytes in the frame's last word, minus one. Used when ``last``
       is set.
   * - 39:35
     - zero
     -
   * - 47:40
     - ``check``
     - CRC-8 of bits 39:0
   * - 63:48
     - zero
     -

The header check is CRC-8 with polynomial 0x07, initial value 0, no
reflection and no final inversion (CRC-8/SMBUS), over bits 39:0 taken as five
bytes, bits 7:0 first. Its check value over the ASCII string ``123456789`` is
0xF4. A header that fails its check is dropped with its burst and counted,
and no field of it is used: it starts no epoch, swap or ageing.

Trailer and burst CRC
~~~~~~~~~~~~~~~~~~~~~

The trailer carries in bits 31:0 the CRC-32 of the header and payload words,
and zero elsewhere, which is not checked. The CRC is the Ethernet CRC-32
(polynomial 0x04C11DB7, reflected, initial value 0xFFFFFFFF, final
inversion), taken over the bytes of each word from byte 0 to byte 31, header
first. Its check value over
``123456789`` is 0xCBF43926, and it equals Python's ``zlib.crc32``.

Deskew
------

Each lane writes its words into its own elastic buffer of ``EB_DEPTH`` entries.
While the deskew is between bursts, it discards every lane word that is not a
marker and holds each lane at its first marker. When all four lanes hold a
marker:

* if the four tags are equal, the markers are dropped and the next word of
  every lane is read together as the header;
* otherwise every held marker whose tag is older than another held tag is
  discarded, and that lane hunts again. Tag a is older than tag b when
  (b - a) modulo 256 lies in 1 to 127. When the tags differ but none is older
  than another (tags exactly 128 apart), every held marker is discarded,
  unless the places below tell them apart. This costs that burst and can cost
  the next one. Either counts as a marker discard.

After a header that passes its check, the deskew reads the four lanes together
for ``length`` payload words and the trailer, then returns to hunting. After a
header that fails its check, it goes on reading the four lanes together, one
word of each at a time, until a word with the marker pattern shows on any lane.
It then hunts, and the first-word check below applies as after a trailer. A
loss mark or a lane reset during that readout ends it without counting an
abort, and the deskew hunts without that check. Reading in step fills the
early lane no more than a burst body does, so the buffer margin below holds.
A burst is in flight from the
cycle in which its four markers match until its trailer is read. An elastic
buffer that is full drops the arriving word and marks the next stored word as
following a loss. When no lane word follows, the buffer stores an empty entry
with the mark (and without the marker flag) as soon as it has room, so the
mark never waits for the next burst. A lane word read with that mark, or a
lane reset, ends the
burst in flight: the burst is dropped as a CRC failure would be, counted as an
abort, and the deskew hunts for the next marker. A loss mark read while hunting
is counted and ends nothing.

A burst that ends with its trailer leaves every lane at the next burst's
marker, because bursts follow one another on all four lanes. If the first word
that a lane shows after a trailer is not a marker, it is discarded and counted
as a marker discard. If the second word is not a marker either, that lane has
lost the next marker. The deskew then discards the first marker of every other
lane that has passed no marker since the trailer, whether that lane holds it
already, shows it later or reads stray words in front of it. These markers are
not counted, because the first word of the lost lane was counted already.
With the lanes spread by four words or more, a lost marker can count up to
four marker discards. A lane that turns out to have lost its own marker as
well keeps its next one. When the lane that
lost its marker leads the others by a word or more, it shows its second word no
later than they show their markers, so they drop them within a cycle and read
the dead burst out as fast as it arrives. A single stray word in front of a
marker destroys nothing, so the lane then holds its marker as usual and the
burst arrives. For example, when lane 1 shows one word that is not a marker
after a trailer and then the marker of slot 4, one marker discard is counted
and the burst of slot 4 is delivered.

The first words of a lane that was read with the loss mark in the cycle that
aborted a burst, and that is empty in the next cycle, are checked in the same
way as after a trailer, because that lane has no word of the aborted burst
left. A lane that was read with the loss mark and is not empty then holds an
unknown part of the burst, and it is not checked. A lane that leaves reset,
and every lane after a core reset, is not checked either. It can start
anywhere in a burst, and two words of that burst would then be taken for a
lost marker and cost the next burst, which all four lanes carry. For the same
reason, a lane that has been in reset since the last burst ended is not made to
drop its first marker when another lane is found to have lost its marker. It
may have come back behind the dead marker, and its first marker is then the
next good one. Its copy of the dead marker, if it has one, goes by the
discarded tag below. For example, when lane 2 leaves reset four words before
its marker of slot 4, it discards those four words and holds that marker, and
the burst of slot 4 is delivered when the other lanes' markers of slot 4 also
arrive after lane 2 has left reset.

Every other lane that is ready still holds the rest of the aborted burst,
because it lost none of its words. When the burst was aborted after its header,
the deskew knows the length of that rest. It is the number of the burst's
words, trailer included, that had not been read before the aborting cycle, less
the word read in that cycle, if any. When at most 63 words had not been read
before that cycle, the first words that the lane shows after its rest are
checked as after a trailer. A lane that reads a word with the loss mark during
its rest is not checked, because its count no longer holds. A longer rest is
not checked either, and the other lanes then hold the dead marker until the
release level or a newer tag below lets it go.

When a lost marker is found after an abort, the first marker of every other
lane is discarded as well, after the rest of the aborted burst. For example,
lane 0 pauses in a burst of 24 payload words while lanes 1, 2 and 3 overflow.
The burst is aborted when lanes 1 to 3 read the loss mark, with 10 of its words
not yet read, so lanes 1 to 3 stand empty and lane 0 still holds 9 words of it.
If the marker of the next burst is destroyed on lane 0, lane 0 shows two words
that are not markers right after those 9 words. Lanes 1 to 3 then drop the dead
marker as they reach it and read the dead burst out as it arrives. When lane 0
leads them, they have not reached the dead marker by then, and the burst behind
it is delivered.

A lane that has lost its first marker after a trailer stays in step with the
other lanes by word count until they align, because all four read the same
words, apart from stray words in front of a marker. It has lost the marker of
another lane as well when it has read six words past the place where that lane
shows its marker, or five words and shows no marker now. That marker is then
discarded at once and counted. The allowance covers four stray words in front
of the marker and one in front of the lost first marker. While at least two
more words wait in the lost lane's buffer, the lane leads the others, and it is
judged one word sooner, at five words past that place, or four words with no
marker showing. Otherwise a leading lane that has lost the next marker as well
would fill up at the marker after it while the other lanes hold the dead one.
Four stray words are still allowed for then, or three when a stray word also
stood in front of the lost first marker. At four words past that place the
marker is discarded in the cycle in which the lost lane shows its word there,
when that word is not a marker. For this case the place and the backlog are
both taken a cycle ahead, when the lane reads its word three words past the
place, so only the marker flag of the next word is left to check in the cycle
that decides. A lane that has only one more word waiting by then is still
judged as leading, which costs some of the cases with four stray words and one
more in front of the lost first marker that are excluded above.

When the lost lane shows a marker while every other lane shows one, and the
tags are not all equal, the marker of every lane whose marker place the lost
lane has read past by two words or more is dropped in that cycle, without
waiting for the older-tag compare. The lost lane has then lost that marker as
well, and its own marker is the newer one. Closer to that place, the lost
lane's marker can still be its old one behind stray words, and the older-tag
compare decides a cycle later. For example, with bursts of no payload back to
back, lane 0 reads four stray words in front of its marker of slot 4 and is
taken for a lane that lost that marker, so the burst of slot 4 is lost. It
shows that marker one word past the place of the slot 5 markers on the other
lanes, the compare drops it as the older tag, and the burst of slot 5 is
delivered.

This check is armed after a trailer, or after the marker that ends the readout
of a failed header, with every lane ready since. An abort or a reset disarms
it, and it ends when the lost lane shows a marker again. After an abort in
which every lane either stands empty after the loss mark or holds a rest that
is tracked as above, the check is armed again one cycle later. The word count
of a lane with a rest then restarts where its rest ends, so that it stands in
step with the emptied lanes.

For example, when lane 2 lost the marker of slot 3 and reads three stray words
in front of the marker of slot 4, lanes 0, 1 and 3 hold their slot 4 markers
while lane 2 reads the stray words one by one as they arrive, and the burst of
slot 4 is delivered. A leading lost lane reads its stray words from its backlog
instead. Say lane 0 leads the others by 5 words, loses the marker of slot 3 and
has four stray words in front of its marker of slot 4. Lane 0 still has words
waiting in its buffer when lanes 1 to 3 show the marker of slot 4. It reads the
stray words one per cycle and shows its own marker of slot 4 four words past
their place, so the markers match and the burst of slot 4 is delivered.

Held markers are also released, all together, discarded and counted once,
when a lane that holds one has seen ``EB_DEPTH`` - 6 words in its buffer from
the marker on for one core cycle (the release level), or when a marker has
been held for ``EB_DEPTH`` core cycles while another lane shows none (the wait
limit). A burst that a lane leaves out is lost, and the next burst can be
lost with it. In a cycle that discards older tags, only the marker of the lane
that filled up is released, and a wait limit reached in that cycle releases its
marker in the next one. A marker that reaches the head of a lane that is
already that full is discarded uncounted, like any other word. The exception
is the first word that a lane shows after a trailer. Such a marker is then
counted by the first-word check above, and since the header behind it is no
marker, the lane is taken for one that lost its marker. In either case
the marker still counts in the cycle in which it goes: when all four lanes show
a marker with equal tags in that cycle, the burst starts. The release level
lies between two bounds. A 6-word skew puts at most 7 words in the early lane
before the late marker shows, so a good burst is not released at 8 words
(``EB_DEPTH`` of 14).
A released lane stores at most ``EB_DEPTH`` - 1 words before its freed entries
reach the write side, with 600 ps on each pointer bus, so it never overflows.

Once a marker has been discarded on one lane while hunting, for any of the
reasons above, no burst can start on its tag. The deskew keeps that tag until
a burst starts or until every lane stands empty in the same cycle, and a
marker that shows the tag on another lane in that time is discarded one cycle
after it reaches the head and counted. Note that the counter counts cycles,
so markers discarded on several lanes in the same cycle count once. While a
lane that has been in reset
since the last burst ended has not yet passed a marker, the tag is kept even
when every lane stands empty. A lane that was late, in reset, or
still behind the dead burst when its marker went then drops its copy at once
instead of holding it until the release level. For example, lane 3 loses the
marker of slot 4 after an abort that lane 2 caused with its reset. Lanes 0
and 1 drop their marker of slot 4 by the checks above, and when lane 2 leaves
reset just in front of its own marker of slot 4, it drops that marker as well
and reaches the marker of slot 5 with the other lanes. Note that the tag is
forgotten when the lanes go empty, because a marker discarded alone, with no
burst behind it, can carry the tag of the next burst.

A marker lost on one lane costs only its own burst. This also holds when that
lane leads every other lane and the next burst follows without a gap, because
the leading lane then waits at the next marker only for its own lead, at most 7
words, as it does for a good burst. It holds after a header that failed its
check as well, because the lanes read that burst out in step and reach the next
marker together. It holds after an abort when the lane that lost the marker
is checked as above. After a trailer it also holds for a second lost marker,
behind dead bursts of only a few words as well, and with up to four stray
words in front of the marker behind a lost one, by the checks above. After an
abort, a second marker lost in a row on the lane that holds the rest can still
cost a good burst. In a simulation of the deskew alone, with rests of up to 63
words, this happened in 173 of 4,929 cases. The testbench sweeps these
cases over every phase between the core clock and the lane clocks,
because that phase can decide by one word whether a leading lane fills up at a
marker.

One case of this kind still loses a good burst. Behind a header
that failed its check, when a lane that leads by 6 words loses two markers in
a row, behind dead bursts of 0 and 1 payload words, it shows its marker of the
good burst four words past the place of the second dead marker. The other
lanes drop the dead marker then, and they reach the good marker one cycle
after the release level has taken it from the leading lane. In the testbench
this loses the first good burst after the pair in 3 of 900 cases. The four
words that the leading lane reads
past that place could have been stray words in front of a good marker, so the
dead marker cannot go sooner. When a lane
reset aborts a burst and the lane that still holds its rest loses the next
marker, no burst is lost behind the dead one, also when the reset lane returns
just after the dead marker.

Where no check applies, the other lanes hold the dead marker until the release
level or a newer tag lets it go. This happens when the marker is lost on the
first burst after a reset, after an abort before the header, or after the rest
of an aborted burst longer than 63 words. The lanes that held it then have
about ``EB_DEPTH`` - 6 words queued, and they shed them only at the difference
between the read rate and the arrival rate, one word per core cycle against
0.735, so about 30 core cycles. With bursts back to back, the marker of the
next burst on the leading lane can reach the release level before the other
lanes reach it, and that burst is lost as well. The discarded tag and the match
in the release cycle above end this after one or two more bursts. In a
simulation of the deskew alone, with a lead of 1 to 6 words, bursts back to
back and ``EB_DEPTH`` of 14, up to two more bursts were lost at 2 to 17
payload words, and none at 0, 20 or 24. The block cannot do better without a lane read
of more than one word per core cycle or a deeper buffer, because nothing tells
the held lanes earlier that their marker is dead.

A marker that reaches a lane while its rx side is in reset is dropped with
the other words, and the other lanes' copies of it must go as well, or they
are held while the reset lane runs ahead to the next marker. The deskew finds
them by place. Every lane carries the words of the bursts in the same order,
so when a burst starts, the four heads stand at the same word, and from then
on each read moves a lane on by one place (counted modulo 128). After a core
reset every lane starts at place 0. That holds when no lane word arrived while
any lane was in reset, since the first word after the reset is then the same
on every lane, and each lane's first report tells (see below). When one of
those reports shows a dropped word, no lane is placed until the first burst
starts. A lane that reads a word with the loss mark has lost an unknown
number of words, and it is placed again when the next burst starts.

Every reset of a lane ends with a report, which the lane stores as its first
entry after the reset, with the loss mark and no marker flag, in the write
slot of the edge that leaves reset, where no lane word can be stored. The
report carries the write count at which the lane stopped storing and the
number of valid words that it dropped in reset, up to the word in its port
register at the edge that leaves reset. The lane keeps its read count from the
last cycle before the reset, so the words that stood unread in the cleared
buffer are known too. A lane that was placed when the reset came is placed
again from its report, which takes the place right behind those unread and
dropped words. Those words never show on the reset lane. For 64 core cycles
from the report, every other placed lane marks a marker at one of the last 32
of their places as it reaches the head, whatever its tag, and the deskew
discards it in that cycle and counts it, without counting a lost word. No
burst whose words all arrive after the lane has left reset lies among them,
whatever the tags or payload in front of it, and resets of several lanes each
report their own places. For example, with one valid slot whose entry ends
the epoch, the tags repeat every four bursts. Lane 1 leads by 5 words and
drops the markers of tags 0x2F, 0x6F and 0xAF in its reset. The other lanes
drop their copies of those three at their places, and the next bursts of tags
0x2F and 0x6F, which lie behind the report, are delivered.

A lane that is reset again before the deskew has read its report loses that
report with its buffer, together with the words that it stored in between.
The next report then also carries the stop count of the first reset of the
row and the number of words dropped or stored since, so the lane is placed as
if the resets had been one. The lane takes a report as unread from the edge
that writes it until it sees a read, and the deskew, which knows, picks the
plain or the chained fields; a read of the report in the last cycle before
the next reset counts as a read. A lane reset again before it has left reset
writes no report in between, and its next report is that of one reset. A
word dropped on a full buffer between the resets is not counted, and the
lane then has no place.

A lane that cannot be placed at its report falls back on the tags. That is a
lane that read a word with the loss mark since the last burst started, every
lane after a core reset in which a lane word arrived, until the first burst
starts, and a lane reset again before its report was read with a word dropped
on its full buffer in between. Its report also carries the tags of the
first and the last marker that arrived in the last 12 lane edges of the reset
(bits 15:8 and 7:0). From the cycle in which the deskew reads that report,
every other lane checks the markers that it has stored up to 14 core cycles
later, and one whose tag lies in the range, counted forward from the first tag
to the last, is discarded one cycle after it reaches the head and counted.
Reports of several lanes widen the range, one report a cycle. Fourteen core
cycles cover a copy that reaches a lane 6 words behind the one that was
reset. The tags only tell copies from good markers while no tag comes twice
in that window, so after such a reset, one-burst epochs or a payload word
with the marker pattern in the last 12 lane edges of the reset can cost a
burst that arrives whole afterwards or leave a dead marker held.

While any lane is not ready, no burst can start, and a marker that another
lane shows is discarded one cycle after it reaches the head and counted. This
covers the copies of markers dropped earlier in the reset, which reach the
other lanes' heads while the lane is still not ready, also when it leads by 6
words. When the held tags lie exactly 128 apart and every lane is placed, the
places decide which markers are older. A leading lane that read on while
another lane was in reset can show a marker two bursts ahead of the others,
and with one-burst epochs the tags would then be 128 apart at every try.
Stray words in front of a marker move a lane's place, so tags decide first.
For the same reason, a lane that is placed drops a marker with the discarded
tag only within 5 places of the discarded marker.

With resets of at least 32 ns, every burst whose words all arrive on every
lane after the lanes have left reset is delivered after a lane reset that the
deskew can place, at leads of up to 6 words. That is every lane reset after
power-up or after a core reset with the lanes idle, from the first burst on,
and a lane reset again before its report was read. For example, after a core
reset, with one valid slot whose entry ends the epoch, lane 3 leads by 4.75
words and is reset for 39.7 ns from just after its marker of the first burst.
It reports its place from 0, the other lanes drop the copies of the markers
that it lost, and the bursts behind its report are delivered. The cases of the
fallback above are the exceptions. Two lane resets close together can still
cost such a burst. The other lanes hold their copies of the second lane's
dropped markers from the cycle in which that lane is ready again until its
report is read, two to four cycles later, and meanwhile a lane that returned
from the first reset can hold its next marker up to the release level. A
burst with a word that arrived on some lane before that lane left reset can be
lost. So can a burst whose markers the other lanes show while a lagging lane
is still in reset. For example, lane 2 leads the others by 5.8 words and is in
reset for 34.6 ns, and the marker of burst A reaches it 3.5 ns before the
rise. Lane 2 drops it and reports its place. The other lanes store their
markers of A about 4 ns after the rise, discard them as they reach the head,
and read the body of A out as it arrives, one word per core cycle, while lane
2 discards its own rest of A. The lanes then meet at the marker of burst B, 17
ns after the rise on lane 2, and B is delivered.

Schedule and slot check
-----------------------

Two schedule tables of 64 entries are held in macros. One is active, the other
is the shadow, which is the only one that the register file reaches.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - 0
     - ``valid``
   * - 5:1
     - ``source``
   * - 14:6
     - ``length``, payload words
   * - 15
     - ``end_of_epoch``
   * - 27:16
     - stored and read back, not used

Each header that passes its check is looked up at its own slot number in the
active table. It is accepted when the entry is valid and its source and length
equal the header's. Otherwise the burst is dropped and counted as an invalid
slot or a schedule mismatch, and the open frame of the header's source is
dropped with it. A missing burst therefore costs only itself.

A checked header is one that passed its check while the schedule was
running. An epoch boundary falls at the end (trailer or abort) of a burst
whose entry has ``end_of_epoch`` set, whether or not the burst was accepted,
and before a header whose slot number is not above that
of the previous checked header of the same epoch. At a boundary an armed swap
takes effect: the shadow becomes active, and the header that caused the
boundary is already checked against the new table.

After a core reset table 0 is active and the schedule is not running: headers
are dropped and counted without a table read, and no boundary occurs. A swap
armed while the schedule is not running takes effect at once and starts the
schedule. Writing 1 to ``CONTROL.swap`` while a swap is armed has no further
effect.

Frames and the buffer
---------------------

The buffer holds 1024 words of 256 bits, managed as 128 pages of 8 words. A
frame always starts on a new page. Each source has at most one open frame.

For each accepted header:

* ``first`` set: an open frame of the same source is dropped and counted as a
  sequence error, and a new frame starts with this fragment.
* ``first`` clear: the fragment continues the open frame only when its
  ``sequence`` is the open frame's last sequence plus one. A fragment with no
  open frame or the wrong sequence is dropped with the open frame and counted
  as a sequence error.
* A fragment that would take the frame past 512 words is dropped with the
  frame and counted as a sequence error.
* A frame of n words holds max(1, ceil(n/8)) pages. The burst is admitted
  only when the free pages are at least the pages that its frame holds after
  it, less those that it holds before it. Otherwise it is dropped with the
  open frame and counted as no pages.

An admitted burst writes its payload as it arrives. At its trailer a good CRC
commits it. A bad CRC or an abort drops it with the open frame, and their pages
return to the free list after the burst's last write. A committed fragment with
``last`` set completes the frame, which then waits in a 128-entry queue in
completion order. A completed frame of zero words is dropped and counted as a
sequence error, not in ``FRAMES_DONE``.

At each epoch boundary:

* every frame completed before the boundary is released, in completion order;
* every open frame that committed no fragment during the epoch that ended is
  dropped and counted as aged.

The aged frames are dropped one a cycle after the boundary, each source with
an aged frame in turn, so ``FRAMES_AGED`` and ``FREE_PAGES`` show them within
125 core cycles of the boundary, or 40 when no burst arrives meanwhile,
however short the epochs that follow. The sweep waits while a header or a
burst dropped at its end returns pages, and a further boundary does not move
it. A frame whose source's header arrives first is dropped at that header.

A burst in flight at the boundary (admitted at its header, trailer not yet
reached) keeps its frame. It commits into the new epoch, so its frame leaves
one boundary later. An aged frame is counted in ``FRAMES_AGED`` once, and a
header of its source that arrives before the frame's pages are back finds no
open frame. When a burst's trailer, a boundary and a header meet in one cycle,
they take effect in that order: the burst belongs to the epoch that ends and
the header to the new one. A frame that completes with no words still counts
its last burst in ``BURSTS_OK``. These rules were fixed with the message and
pipeline models (Reassembly rules from the Murphi models, section Rules that
the models fixed).

Stream output
-------------

Released frames leave on the stream one after another, each as consecutive
words with ``tid`` set to its source and ``tlast`` on its last word. ``tkeep``
is all ones except on the last word, where its low ``last_bytes + 1`` bits are
set. A page returns to the free list once its last word has been read.

Every stream output, ``m_axis_tvalid`` included, is driven straight from a
register, and ``m_axis_tready`` goes only into registers. A word is valid on
the stream three cycles after the cycle of its bank read. When no write holds
the bank, the first word of a release is therefore valid 6 core cycles after
the slot check signals the boundary, inside the 16 cycles that the schedule
rule allows.

The release reads a bank in the same cycle in which a burst may want to write
it. The read wins, and the write waits one cycle. A write that has already
waited wins its bank in the next cycle, and the read waits instead. Each
such wait costs the release one cycle, and it happens only where one frame
ends and the next begins. Neither order changes what is stored or sent.

Schedule rule
-------------

No burst is dropped for lack of pages when, for every two consecutive epochs,
the pages of the frames completed in both epochs, plus the pages of the frames
still open, plus the pages of the largest burst, fit in 128 pages, and each epoch's release
finishes before the next boundary. A frame of n words takes ceil(n/8) pages.
The release finishes in time when ``m_axis_tready`` is high for at least the
number of words and frames released plus 16 cycles within the epoch that
follows.

Registers
---------

All registers are 32 bits wide. Reserved bits read as zero and ignore
writes. Addresses marked core are served by the core domain.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 8 52

   * - Address
     - Name
     - Access
     - Side
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - cfg
     - 0x4F42_5201
   * - 0x004
     - ``SCRATCH``
     - RW
     - cfg
     - free for software, cleared by the cfg reset
   * - 0x008
     - ``CORE_STATE``
     - RO
     - cfg
     - bit 0: the core domain is in reset
   * - 0x010
     - ``CONTROL``
     - WO
     - core
     - bit 0 ``swap``: writing 1 arms a swap. Reads as zero.
   * - 0x014
     - ``STATUS``
     - RO
     - core
     - bit 0 swap armed, bit 1 schedule running, bit 2 active table
   * - 0x018
     - ``STICKY``
     - W1C
     - core
     - bit 0 ``core_reset``: set by every core reset, so the schedule must be
       loaded again
   * - 0x01C
     - ``FREE_PAGES``
     - RO
     - core
     - bits 7:0 pages on the free list, 128 when the buffer is empty. An
       admitted burst takes its pages from it as it writes them, and the first
       page of a new frame at admission.
   * - 0x100 + 4i
     - ``COUNT[i]``
     - RO
     - core
     - event counters, table below
   * - 0x400 + 4s
     - ``SHADOW[s]``
     - RW
     - core
     - shadow schedule entry of slot s, bits 27:0

The 18 counters are 32 bits wide, wrap, and are cleared only by the core
reset. A counter read returns the count of the events before the cycle in
which the core serves the read. The open frame dropped with a burst for an
invalid slot, a mismatch, no pages, a CRC error or an abort is not counted
again.

.. list-table::
   :header-rows: 1

   * - i
     - Counter
     - Counts
   * - 0
     - ``BURSTS_OK``
     - bursts committed to a frame
   * - 1
     - ``HEADER_ERRORS``
     - headers that failed their check
   * - 2
     - ``MARKER_DISCARDS``
     - cycles in which held markers were discarded or a lane's checked first
       word (see Deskew) was not a marker
   * - 3
     - ``BURST_ABORTS``
     - bursts ended by a lost word or a lane reset
   * - 4
     - ``NOT_RUNNING``
     - headers dropped while the schedule was not running
   * - 5
     - ``SLOT_INVALID``
     - headers whose entry is not valid
   * - 6
     - ``SCHEDULE_MISMATCH``
     - headers whose source or length differ from the entry
   * - 7
     - ``SEQUENCE_ERRORS``
     - fragments or frames dropped for order, length or emptiness
   * - 8
     - ``CRC_ERRORS``
     - bursts that matched their schedule entry and whose CRC failed
   * - 9
     - ``NO_PAGES``
     - bursts dropped for lack of pages
   * - 10
     - ``FRAMES_DONE``
     - frames completed
   * - 11
     - ``FRAMES_AGED``
     - open frames dropped at a boundary
   * - 12
     - ``FRAMES_SENT``
     - frames whose last word was taken on the stream
   * - 13
     - ``EPOCHS``
     - epoch boundaries
   * - 14 to 17
     - ``LANE0_LOSSES`` to ``LANE3_LOSSES``
     - lane words read with the loss mark, apart from the report that a lane
       stores after each reset

Register access
~~~~~~~~~~~~~~~

The slave serves one transaction at a time. Address bits 1:0 are ignored. A write is taken when
``awvalid`` and ``wvalid`` are both high, and ``awready`` and ``wready`` rise
together. When a write and a read are offered in the same cycle, the write is
served first. The response is OKAY, or:

* SLVERR for a write to ``SHADOW`` or a read of it while a swap is armed, and
  for a write to ``CONTROL`` or ``SHADOW`` whose ``wstrb`` is not 4'b1111;
  nothing is written;
* SLVERR for a core access that a core reset ends before the core acknowledges
  it;
* DECERR for an address that the map does not name.

Writes to read-only registers are ignored with OKAY. A core access is not
taken (``awready`` or ``arready`` stays low) while the core domain is in
reset. Otherwise it completes when the core acknowledges it, within 8 core
cycles. A core access that waited for a core reset is taken within three
``cfg_clk`` cycles after ``rst_core_n`` rises, so its handshake completes
within four. A shadow write and a swap armed in the same core cycle are served
in the order that the slave took them.

Resets
------

Every reset is asserted asynchronously and must stay low for at least 32 ns.
That covers, with margin, the longest chain that a reset must clear: three
core edges for a lane's read side to take a lane reset and clear its pointer,
then three lane edges for the pointer to cross, or the same in the other
direction (6.7 ns together). Each domain leaves reset two edges of its own
clock after its reset pin rises, except the lanes' read side in the core
domain, which leaves a core reset one core edge later. A lane reset also
enters the lane's read side two core edges after its pin falls, so the deskew
and the other lanes see the lane leave the ready state only at a core edge.
A port accepts no transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Clears the whole core domain: deskew, slot check (table 0 active, not
       running, no swap armed), buffer (all pages free, no open frame, empty
       queue), release (``tvalid`` low) and counters, and sets
       ``STICKY.core_reset``. Both ends of every lane's elastic buffer are
       cleared. Table contents are kept. A core access in flight ends with
       SLVERR.
   * - ``rst_rxN_n``
     - Clears both ends of lane N's elastic buffer. Words on lane N are
       ignored. A burst in flight is aborted, and the lanes realign on the
       next marker. The other lanes, the core and the registers keep running.
   * - ``rst_cfg_n``
     - Ends the AXI4-Lite transaction in flight without a response and clears
       ``SCRATCH``. A core access is handed to the core in the cycle in which
       the slave raises its ready signals, so it completes there even when
       the reset falls before the handshake. The datapath, schedule and
       counters keep running.

With ``test_mode`` high the synchronized resets stay inactive.
