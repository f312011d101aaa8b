"""Haddock-OBR reference model at transaction level."""

import math
import zlib
from collections import deque
from dataclasses import dataclass, field

CORE_PERIOD_NS = 1.0 / 1.0625
LANE_PERIOD_NS = 1.0 / 0.78125

LANES = 4
MARKER_PATTERN = 0xD5E7_1A92_4C3B
PAGE_COUNT = 128
PAGE_WORDS = 8
BANKS = 4
MAX_FRAME_WORDS = 512
SLOTS = 64
SKID_DEPTH = 2

# stray words allowed for in front of a marker after a lost one
STRAY_WORDS = 4
# longest rest of an aborted burst whose end is tracked, the word count's range
REST_WORDS = 63

# A word written into an elastic buffer is seen by the reader three core
# cycles later, and a freed entry by the writer three cycles after the read.
# These stand in for the pointer synchronizers, and only the order of events
# follows from them, not the RTL's exact latency.
CROSSING_CYCLES = 3

MASK64 = (1 << 64) - 1

COUNTERS = (
    "BURSTS_OK",
    "HEADER_ERRORS",
    "MARKER_DISCARDS",
    "BURST_ABORTS",
    "NOT_RUNNING",
    "SLOT_INVALID",
    "SCHEDULE_MISMATCH",
    "SEQUENCE_ERRORS",
    "CRC_ERRORS",
    "NO_PAGES",
    "FRAMES_DONE",
    "FRAMES_AGED",
    "FRAMES_SENT",
    "EPOCHS",
    "LANE0_LOSSES",
    "LANE1_LOSSES",
    "LANE2_LOSSES",
    "LANE3_LOSSES",
)

# register map
ID_VALUE = 0x4F42_5201
ADDRESS_ID = 0x000
ADDRESS_SCRATCH = 0x004
ADDRESS_CORE_STATE = 0x008
ADDRESS_CONTROL = 0x010
ADDRESS_STATUS = 0x014
ADDRESS_STICKY = 0x018
ADDRESS_FREE_PAGES = 0x01C
ADDRESS_COUNT = 0x100
ADDRESS_SHADOW = 0x400

OKAY = "OKAY"
SLVERR = "SLVERR"
DECERR = "DECERR"
NOT_TAKEN = "NOT_TAKEN"


# checks

def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def word_bytes(word):
    return word.to_bytes(32, "little")


def burst_crc(words):
    crc = 0
    for word in words:
        crc = zlib.crc32(word_bytes(word), crc)
    return crc


# lane words

def marker_tag_of(epoch, slot):
    return (epoch % 4) << 6 | slot


def marker_word(tag):
    return MARKER_PATTERN << 16 | tag


def marker_tag(word):
    if word >> 16 == MARKER_PATTERN:
        return word & 0xFF
    return None


def tag_older(older, newer):
    return 1 <= (newer - older) % 256 <= 127


@dataclass
class Header:
    source: int
    slot: int
    length: int
    sequence: int = 0
    first: bool = True
    last: bool = True
    last_bytes: int = 31

    def fields(self):
        return (self.source & 0x1F
                | (self.slot & 0x3F) << 5
                | (self.length & 0x1FF) << 11
                | (self.sequence & 0xFF) << 20
                | int(self.first) << 28
                | int(self.last) << 29
                | (self.last_bytes & 0x1F) << 30)

    def word(self):
        fields = self.fields()
        return fields | crc8(fields.to_bytes(5, "little")) << 40


def parse_header(word):
    fields = word & ((1 << 40) - 1)
    check = (word >> 40) & 0xFF
    header = Header(
        source=fields & 0x1F,
        slot=(fields >> 5) & 0x3F,
        length=(fields >> 11) & 0x1FF,
        sequence=(fields >> 20) & 0xFF,
        first=bool(fields >> 28 & 1),
        last=bool(fields >> 29 & 1),
        last_bytes=(fields >> 30) & 0x1F,
    )
    return header, crc8(fields.to_bytes(5, "little")) == check


def burst_words(header, payload):
    words = [header.word()] + list(payload)
    return words + [burst_crc(words)]


def schedule_entry(source, length, end_of_epoch=False, valid=True):
    return int(valid) | (source & 0x1F) << 1 | (length & 0x1FF) << 6 | int(end_of_epoch) << 15


def frame_pages(words):
    return max(1, math.ceil(words / PAGE_WORDS))


def last_keep(last_bytes):
    return (1 << (last_bytes + 1)) - 1


# schedule rule

def epoch_pages(frame_lengths):
    return sum(math.ceil(length / PAGE_WORDS) for length in frame_lengths)


def rule_pages(first_epoch, second_epoch, open_pages, largest_burst):
    """Pages that the rule adds up over two consecutive epochs."""
    return (epoch_pages(first_epoch) + epoch_pages(second_epoch)
            + open_pages + math.ceil(largest_burst / PAGE_WORDS))


@dataclass
class SentBurst:
    header: Header
    payload: list
    words: list
    position: int


class LaneTraffic:
    """Lane words with their arrival times, as the four PHY lanes send them."""

    def __init__(self, skew_words=(0, 0, 0, 0), ppm=(0, 0, 0, 0), start_ns=2.0):
        self.lanes = [[] for _ in range(LANES)]
        self.skew_words = list(skew_words)
        self.ppm = list(ppm)
        self.start_ns = start_ns

    def burst(self, header, payload, epoch=0, tag=None, header_flip=0, trailer_flip=0):
        words = burst_words(header, payload)
        sent = list(words)
        sent[0] ^= header_flip
        sent[-1] ^= trailer_flip
        if tag is None:
            tag = marker_tag_of(epoch, header.slot)

        position = max(len(lane) for lane in self.lanes)
        for lane in range(LANES):
            self.lanes[lane].extend([None] * (position - len(self.lanes[lane])))
            self.lanes[lane].append(marker_word(tag))
            for word in sent:
                self.lanes[lane].append((word >> (64 * lane)) & MASK64)
        return SentBurst(header, list(payload), words, position)

    def idle(self, count):
        for lane in self.lanes:
            lane.extend([None] * count)

    def arrival_ns(self, lane, index):
        period = LANE_PERIOD_NS / (1.0 + self.ppm[lane] * 1e-6)
        return self.start_ns + (index + self.skew_words[lane]) * period

    def end_ns(self):
        return max(self.arrival_ns(lane, len(self.lanes[lane])) for lane in range(LANES))


class ElasticBuffer:

    def __init__(self, depth):
        self.depth = depth
        self.clear()

    def clear(self):
        self.stored = deque()
        self.recent_reads = deque()
        self.lose_next = False

    def write(self, word, cycle):
        while self.recent_reads and self.recent_reads[0] <= cycle - CROSSING_CYCLES:
            self.recent_reads.popleft()
        if len(self.stored) + len(self.recent_reads) >= self.depth:
            self.lose_next = True
            return False
        self.stored.append((word, self.lose_next, cycle + CROSSING_CYCLES))
        self.lose_next = False
        return True

    def settle(self, cycle):
        # With no lane word to take a pending loss mark, an empty entry takes it once there is room.
        if self.lose_next:
            self.write(0, cycle)

    def head(self, cycle):
        if self.stored and self.stored[0][2] <= cycle:
            return self.stored[0]
        return None

    def visible(self, cycle):
        return sum(1 for entry in self.stored if entry[2] <= cycle)

    def pop(self, cycle):
        self.recent_reads.append(cycle)
        return self.stored.popleft()


@dataclass
class Frame:
    source: int
    pages: list
    length: int = 0
    sequence: int = 0
    fragment_this_epoch: bool = False
    last_bytes: int = 31
    serial: int = -1


@dataclass
class InFlight:
    header: Header
    matched: bool
    end_of_epoch: bool
    frame: Frame = None
    new_frame: bool = False
    start: int = 0
    written: int = 0
    crc_words: list = field(default_factory=list)


@dataclass
class StreamFrame:
    source: int
    words: list
    keep: int


@dataclass
class BankWrite:
    page: int
    offset: int
    word: int
    waited: int = 0


class ObrModel:

    def __init__(self, eb_depth=16):
        self.eb_depth = eb_depth
        self.tables = [[0] * SLOTS, [0] * SLOTS]
        self.buffers = [ElasticBuffer(eb_depth) for _ in range(LANES)]
        self.lane_in_reset = [False] * LANES
        self.core_in_reset = False
        self.scratch = 0
        self.cycle = 0
        self.stream = []
        self.stream_words = []
        self.max_write_wait = 0
        self.activity = False
        self._clear_core()

    # resets

    def _clear_core(self):
        for buffer in self.buffers:
            buffer.clear()
        self.counters = [0] * len(COUNTERS)

        self.state = "hunt"
        self.held = [None] * LANES
        self.held_cycles = [0] * LANES
        self.fresh = [False] * LANES
        self.strayed = [False] * LANES
        self.doomed = [False] * LANES
        self.unmarked = [True] * LANES
        self.rejoined = [False] * LANES
        self.rest = [None] * LANES
        self.word_count = [0] * LANES
        self.held_at = [0] * LANES
        self.lost_lane = [False] * LANES
        self.in_step = False
        self.dead_tag = None
        self.dead_tag_cycle = None
        self.remaining = 0
        self.burst = None

        self.active = 0
        self.running = False
        self.swap_armed = False
        self.previous_slot = None
        self.sticky_core_reset = True

        self.free = deque(range(PAGE_COUNT))
        self.returning = []
        self.memory = {}
        self.open_frames = {}
        self.completed = deque()
        self.completed_count = 0
        self.release_limit = 0
        self.release_frame = None
        self.release_index = 0
        self.skid = deque()
        self.partial = []
        self.write_registers = [None] * BANKS
        self.incoming_write = None

    def set_core_reset(self, asserted):
        self.core_in_reset = asserted
        if asserted:
            self._clear_core()

    def set_lane_reset(self, lane, asserted):
        self.lane_in_reset[lane] = asserted
        if asserted:
            self.buffers[lane].clear()
            self.held[lane] = None
            self.held_cycles[lane] = 0
            self.fresh[lane] = False
            self.strayed[lane] = False
            self.doomed[lane] = False
            self.unmarked[lane] = True
            self.rejoined[lane] = True
            self.rest[lane] = None
            self.word_count[lane] = 0
            self.lost_lane = [False] * LANES
            self.in_step = False
            if self.state == "drain":
                self.state = "hunt"
            elif self.state != "hunt":
                self._abort(read=False)

    def reset_cfg(self):
        self.scratch = 0

    # registers

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        if address == ADDRESS_ID or address == ADDRESS_CORE_STATE:
            return OKAY
        if address == ADDRESS_SCRATCH:
            mask = sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)
            self.scratch = (self.scratch & ~mask) | (data & mask)
            return OKAY

        named = (address in (ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_STICKY, ADDRESS_FREE_PAGES)
                 or ADDRESS_COUNT <= address < ADDRESS_COUNT + 4 * len(COUNTERS)
                 or ADDRESS_SHADOW <= address < ADDRESS_SHADOW + 4 * SLOTS)
        if not named:
            return DECERR
        if self.core_in_reset:
            return NOT_TAKEN

        if address == ADDRESS_CONTROL:
            if strobe != 0xF:
                return SLVERR
            if data & 1:
                self._arm_swap()
            return OKAY
        if address == ADDRESS_STICKY:
            if data & 1:
                self.sticky_core_reset = False
            return OKAY
        if address >= ADDRESS_SHADOW:
            if strobe != 0xF or self.swap_armed:
                return SLVERR
            self.tables[1 - self.active][(address - ADDRESS_SHADOW) // 4] = data & 0xFFF_FFFF
            return OKAY
        return OKAY

    def read(self, address):
        address &= 0xFFC
        if address == ADDRESS_ID:
            return ID_VALUE, OKAY
        if address == ADDRESS_SCRATCH:
            return self.scratch, OKAY
        if address == ADDRESS_CORE_STATE:
            return int(self.core_in_reset), OKAY

        named = (address in (ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_STICKY, ADDRESS_FREE_PAGES)
                 or ADDRESS_COUNT <= address < ADDRESS_COUNT + 4 * len(COUNTERS)
                 or ADDRESS_SHADOW <= address < ADDRESS_SHADOW + 4 * SLOTS)
        if not named:
            return 0, DECERR
        if self.core_in_reset:
            return 0, NOT_TAKEN

        if address == ADDRESS_CONTROL:
            return 0, OKAY
        if address == ADDRESS_STATUS:
            return int(self.swap_armed) | int(self.running) << 1 | self.active << 2, OKAY
        if address == ADDRESS_STICKY:
            return int(self.sticky_core_reset), OKAY
        if address == ADDRESS_FREE_PAGES:
            return len(self.free), OKAY
        if address < ADDRESS_SHADOW:
            return self.counters[(address - ADDRESS_COUNT) // 4] & 0xFFFF_FFFF, OKAY
        if self.swap_armed:
            return 0, SLVERR
        return self.tables[1 - self.active][(address - ADDRESS_SHADOW) // 4], OKAY

    def load_shadow(self, entries, arm=True):
        for slot, entry in enumerate(entries):
            assert self.write(ADDRESS_SHADOW + 4 * slot, entry) == OKAY
        if arm:
            assert self.write(ADDRESS_CONTROL, 1) == OKAY

    def _arm_swap(self):
        if not self.running:
            self.active = 1 - self.active
            self.running = True
            self.previous_slot = None
        else:
            self.swap_armed = True

    def counter(self, name):
        return self.counters[COUNTERS.index(name)]

    def count(self, name, amount=1):
        self.counters[COUNTERS.index(name)] += amount

    # simulation

    def run(self, traffic=None, tready=None, on_cycle=None, cycles=None, quiet_cycles=64):
        positions = [0] * LANES
        quiet = 0
        start = self.cycle
        while True:
            if cycles is not None and self.cycle - start >= cycles:
                break
            if on_cycle is not None:
                on_cycle(self, self.cycle - start)

            self.activity = False
            if traffic is not None:
                self._lane_arrivals(traffic, positions, (self.cycle - start + 1) * CORE_PERIOD_NS)
            ready = True if tready is None else tready(self.cycle - start)
            self.step(ready)

            sent_all = traffic is None or all(
                positions[lane] >= len(traffic.lanes[lane]) for lane in range(LANES))
            quiet = 0 if self.activity or not sent_all else quiet + 1
            if cycles is None and quiet >= quiet_cycles:
                break
        return self.stream

    def _lane_arrivals(self, traffic, positions, now_ns):
        for lane in range(LANES):
            words = traffic.lanes[lane]
            written = False
            while positions[lane] < len(words) and traffic.arrival_ns(lane, positions[lane]) <= now_ns:
                word = words[positions[lane]]
                positions[lane] += 1
                if word is None or self.lane_in_reset[lane] or self.core_in_reset:
                    continue
                self.buffers[lane].write(word, self.cycle)
                self.activity = True
                written = True
            if not written and not self.lane_in_reset[lane] and not self.core_in_reset:
                self.buffers[lane].settle(self.cycle)

    def step(self, tready=True):
        if self.core_in_reset:
            self._clear_core()
            self.cycle += 1
            return

        self._stream_cycle(tready)
        read = self._bank_cycle()
        self._release_cycle(read)
        self._deskew_cycle()
        self._return_pages()
        self.cycle += 1

    # deskew

    def _deskew_cycle(self):
        if self.state == "hunt":
            self._hunt()
            return
        if self.state == "drain":
            self._drain()
            return

        heads = [self.buffers[lane].head(self.cycle) for lane in range(LANES)]
        if any(head is None for head in heads):
            return
        entries = [self.buffers[lane].pop(self.cycle) for lane in range(LANES)]
        self.activity = True

        lost_lanes = []
        for lane, entry in enumerate(entries):
            if entry[1]:
                self.count(f"LANE{lane}_LOSSES")
                lost_lanes.append(lane)
        if lost_lanes:
            self._abort(lost_lanes)
            return

        word = sum(entry[0] << (64 * lane) for lane, entry in enumerate(entries))
        if self.state == "header":
            header, good = parse_header(word)
            if not good:
                self.count("HEADER_ERRORS")
                self.state = "drain"
                return
            self.state = "body"
            self.remaining = header.length + 1
            self._slot_header(header, word)
            return

        self.remaining -= 1
        if self.remaining > 0:
            self._slot_word(word)
        else:
            self.state = "hunt"
            self._burst_end()
            self._slot_end(word)

    def _burst_end(self):
        # Every lane should start with the next marker after a trailer, or after the marker that
        # ends a drained burst, so the first words are checked and the lanes are in step by word
        # count from here.
        self.fresh = [True] * LANES
        self.strayed = [False] * LANES
        self.doomed = [False] * LANES
        self.unmarked = [True] * LANES
        self.rest = [None] * LANES
        self.word_count = [0] * LANES
        self.lost_lane = [False] * LANES
        self.in_step = not any(self.lane_in_reset)

    def _discard_tag(self, tag):
        # No burst can start on a tag that one lane has discarded, so the same marker on
        # another lane goes as soon as it shows. The first tag discarded in a cycle is kept.
        if self.dead_tag_cycle != self.cycle:
            self.dead_tag = tag
            self.dead_tag_cycle = self.cycle

    def _hunt_word(self, lane, tag, position):
        if tag is not None and tag == self.dead_tag and not self.doomed[lane]:
            self._discard_tag(tag)
            self.count("MARKER_DISCARDS")
            self.fresh[lane] = False
            self.unmarked[lane] = False
            self.rejoined[lane] = False
        elif tag is not None and not self.doomed[lane] and self._overtaken(lane, position):
            self._discard_tag(tag)
            self.count("MARKER_DISCARDS")
            self.fresh[lane] = False
            self.unmarked[lane] = False
            self.rejoined[lane] = False
        elif tag is None:
            if self.fresh[lane]:
                self.strayed[lane] = True
                self.count("MARKER_DISCARDS")
            elif self.strayed[lane]:
                self.strayed[lane] = False
                self._marker_missed(lane)
            self.fresh[lane] = False
        elif self.doomed[lane]:
            self._discard_tag(tag)
            self.doomed[lane] = False
            self.fresh[lane] = False
            self.unmarked[lane] = False
            self.rejoined[lane] = False
        else:
            self.held[lane] = tag
            self.held_at[lane] = position
            self.held_cycles[lane] = 0
            self.strayed[lane] = False
            self.lost_lane[lane] = False

    def _hunt(self):
        for lane in range(LANES):
            if self.held[lane] is not None:
                continue
            head = self.buffers[lane].head(self.cycle)
            if head is None:
                continue
            word, lost, _ = self.buffers[lane].pop(self.cycle)
            self.activity = True
            position = self.word_count[lane]
            self.word_count[lane] += 1
            if lost:
                self.count(f"LANE{lane}_LOSSES")
            self._hunt_word(lane, marker_tag(word), position)
            if self.rest[lane] is not None:
                self._rest_word(lane, lost)

        overtaken = False
        for lane in range(LANES):
            if self.held[lane] is not None and self._overtaken(lane, self.held_at[lane]):
                self._discard_tag(self.held[lane])
                self.held[lane] = None
                self.fresh[lane] = False
                self.unmarked[lane] = False
                self.rejoined[lane] = False
                overtaken = True
        for lane in range(LANES):
            if self.held[lane] is not None and self.held[lane] == self.dead_tag:
                self.held[lane] = None
                self.fresh[lane] = False
                self.unmarked[lane] = False
                self.rejoined[lane] = False
                overtaken = True
        if overtaken:
            self.count("MARKER_DISCARDS")

        if all(tag is not None for tag in self.held):
            if len(set(self.held)) == 1:
                self.held = [None] * LANES
                self.fresh = [False] * LANES
                self.strayed = [False] * LANES
                self.rest = [None] * LANES
                self.lost_lane = [False] * LANES
                self.rejoined = [False] * LANES
                self.dead_tag = None
                self.state = "header"
                return
            discard = [any(tag_older(self.held[lane], other) for other in self.held)
                       for lane in range(LANES)]
            # Tags exactly 128 apart are neither older nor newer, so every
            # held marker goes, to avoid a hold that nothing would end.
            if not any(discard):
                discard = [True] * LANES
            for lane in range(LANES):
                if discard[lane]:
                    self._discard_tag(self.held[lane])
                    self.held[lane] = None
                    self.fresh[lane] = False
                    self.unmarked[lane] = False
                    self.rejoined[lane] = False
            self.count("MARKER_DISCARDS")
            return

        released = False
        for lane in range(LANES):
            if self.held[lane] is None:
                continue
            self.held_cycles[lane] += 1
            if self.held_cycles[lane] >= self.eb_depth:
                self._discard_tag(self.held[lane])
                self.held[lane] = None
                self.fresh[lane] = False
                self.unmarked[lane] = False
                self.rejoined[lane] = False
                released = True
        if released:
            self.count("MARKER_DISCARDS")
            self.activity = True

    def _drain(self):
        # The lanes still stand in step after a failed header, so its burst is read out on all
        # four together, and the first marker on any lane is judged as after a trailer.
        heads = [self.buffers[lane].head(self.cycle) for lane in range(LANES)]
        if any(head is not None and marker_tag(head[0]) is not None for head in heads):
            self.state = "hunt"
            self._burst_end()
            return
        if any(head is None for head in heads):
            return
        if any(head[1] for head in heads):
            self.state = "hunt"
            self.in_step = False
            return
        for lane in range(LANES):
            self.buffers[lane].pop(self.cycle)
        self.activity = True

    def _marker_missed(self, lane):
        # Every lane starts with the next marker after a clean trailer, give or take one stray
        # word. One whose second word is no marker either has lost it, so the other lanes give
        # up that burst's marker, held or still to come, also behind stray words or the rest of
        # an aborted burst. The first word was counted already. A lane back from reset may have
        # missed the dead marker, so it is left to the discarded tag.
        self.doomed[lane] = False
        if self.in_step:
            self.lost_lane[lane] = True
        for other in range(LANES):
            if other == lane or not self.unmarked[other] or self.rejoined[other]:
                continue
            if self.held[other] is not None:
                self._discard_tag(self.held[other])
                self.held[other] = None
                self.fresh[other] = False
                self.unmarked[other] = False
            else:
                self.doomed[other] = True

    def _abort(self, lost_lanes=(), read=True):
        self.count("BURST_ABORTS")
        in_body = self.state == "body"
        if in_body:
            self._slot_end(None)
        self.state = "hunt"

        # A lane read with the loss mark that is empty in the next cycle has nothing left of
        # the aborted burst, so its first words are checked as after a trailer. Every other
        # lane still holds the rest of it, up to the trailer, and is checked after that rest
        # when the header gave its length.
        rest = self.remaining - int(read)
        tracked = in_body and self.remaining <= REST_WORDS
        for lane in range(LANES):
            self.fresh[lane] = lane in lost_lanes and self.buffers[lane].head(self.cycle + 1) is None
            self.rest[lane] = None
            if tracked and lane not in lost_lanes and not self.lane_in_reset[lane]:
                self.rest[lane] = rest
                if rest == 0:
                    self.fresh[lane] = True
                    self.rest[lane] = None
        self.strayed = [False] * LANES
        self.doomed = [False] * LANES
        self.unmarked = [True] * LANES
        self.word_count = [0] * LANES
        self.lost_lane = [False] * LANES
        self.in_step = False

    def _rest_word(self, lane, lost):
        # The word is taken as any other while hunting, and the lane is checked from the word
        # after the rest on. A loss mark breaks the count, and the lane is not checked then.
        if lost:
            self.rest[lane] = None
            return
        self.rest[lane] -= 1
        if self.rest[lane] == 0:
            self.rest[lane] = None
            self.fresh[lane] = True

    def _overtaken(self, lane, position):
        # A lane that lost its first marker after a trailer stays in step by word count. Once it
        # has read past another lane's marker by more than the stray words allow, it has lost
        # that marker too. With two more words waiting it leads and is judged a word sooner. The
        # held marker goes in the cycle in which the lost lane shows the word that decides it.
        for other in range(LANES):
            if other == lane or not self.lost_lane[other]:
                continue
            lead = self.word_count[other] - position
            head = self.buffers[other].head(self.cycle + 1)
            bare = head is not None and marker_tag(head[0]) is None
            leading = self.buffers[other].visible(self.cycle + 1) >= 3
            allowance = STRAY_WORDS if leading else STRAY_WORDS + 1
            if lead > allowance or (lead == allowance and bare):
                return True
        return False

    # slot check

    def _slot_header(self, header, word):
        if not self.running:
            self.count("NOT_RUNNING")
            self.burst = InFlight(header, matched=False, end_of_epoch=False)
            return

        if self.previous_slot is not None and header.slot <= self.previous_slot:
            self._boundary()
        self.previous_slot = header.slot

        entry = self.tables[self.active][header.slot]
        valid = bool(entry & 1)
        source = (entry >> 1) & 0x1F
        length = (entry >> 6) & 0x1FF
        end_of_epoch = bool(entry >> 15 & 1)
        self.burst = InFlight(header, matched=False, end_of_epoch=end_of_epoch)

        if not valid:
            self.count("SLOT_INVALID")
            self._drop_open(header.source)
            return
        if source != header.source or length != header.length:
            self.count("SCHEDULE_MISMATCH")
            self._drop_open(header.source)
            return

        self.burst.matched = True
        self.burst.crc_words = [word]
        self._admit(self.burst)

    def _slot_word(self, word):
        burst = self.burst
        if burst is None or not burst.matched:
            return
        burst.crc_words.append(word)
        if burst.frame is None:
            return
        index = burst.start + burst.written
        page = burst.frame.pages[index // PAGE_WORDS]
        self.incoming_write = BankWrite(page, index % PAGE_WORDS, word)
        burst.written += 1

    def _slot_end(self, trailer):
        burst = self.burst
        self.burst = None
        if burst is None:
            return
        if burst.matched:
            good = trailer is not None and (trailer & 0xFFFF_FFFF) == burst_crc(burst.crc_words)
            if trailer is not None and not good:
                self.count("CRC_ERRORS")
            if burst.frame is not None:
                if good:
                    self._commit(burst)
                else:
                    self._drop_frame(burst.frame)
                    self.open_frames.pop(burst.header.source, None)
        if burst.end_of_epoch:
            self._boundary()
            self.previous_slot = None

    def _boundary(self):
        self.count("EPOCHS")
        if self.swap_armed:
            self.active = 1 - self.active
            self.swap_armed = False
        self.release_limit = self.completed_count
        for source in list(self.open_frames):
            frame = self.open_frames[source]
            if not frame.fragment_this_epoch:
                self.count("FRAMES_AGED")
                self._drop_frame(frame)
                del self.open_frames[source]
            else:
                frame.fragment_this_epoch = False

    # reassembly

    def _drop_open(self, source):
        frame = self.open_frames.pop(source, None)
        if frame is not None:
            self._drop_frame(frame)

    def _drop_frame(self, frame):
        self.returning.extend(frame.pages)
        frame.pages = []

    def _admit(self, burst):
        header = burst.header
        frame = self.open_frames.get(header.source)
        if header.first:
            if frame is not None:
                self.count("SEQUENCE_ERRORS")
                self._drop_open(header.source)
            frame = None
        elif frame is None or header.sequence != (frame.sequence + 1) % 256:
            self.count("SEQUENCE_ERRORS")
            self._drop_open(header.source)
            return

        length = 0 if frame is None else frame.length
        if length + header.length > MAX_FRAME_WORDS:
            self.count("SEQUENCE_ERRORS")
            self._drop_open(header.source)
            return

        held = 0 if frame is None else frame_pages(length)
        needed = frame_pages(length + header.length) - held
        if needed > len(self.free):
            self.count("NO_PAGES")
            self._drop_open(header.source)
            return

        pages = [self.free.popleft() for _ in range(needed)]
        if frame is None:
            frame = Frame(header.source, pages)
            burst.new_frame = True
        else:
            frame.pages.extend(pages)
        burst.frame = frame
        burst.start = length

    def _commit(self, burst):
        header = burst.header
        frame = burst.frame
        self.count("BURSTS_OK")
        frame.length += header.length
        frame.sequence = header.sequence
        frame.fragment_this_epoch = True
        if not header.last:
            self.open_frames[header.source] = frame
            return

        self.open_frames.pop(header.source, None)
        if frame.length == 0:
            self.count("SEQUENCE_ERRORS")
            self._drop_frame(frame)
            return
        self.count("FRAMES_DONE")
        frame.last_bytes = header.last_bytes
        frame.serial = self.completed_count
        self.completed_count += 1
        self.completed.append(frame)
        assert len(self.completed) <= PAGE_COUNT

    def _return_pages(self):
        if not self.returning:
            return
        busy = {write.page for write in self.write_registers if write is not None}
        if self.incoming_write is not None:
            busy.add(self.incoming_write.page)
        keep = []
        for page in self.returning:
            if page in busy:
                keep.append(page)
                continue
            for offset in range(PAGE_WORDS):
                self.memory.pop((page, offset), None)
            self.free.append(page)
        self.returning = keep

    # banks

    def _bank_cycle(self):
        read_bank = None
        if self.release_frame is not None and len(self.skid) < SKID_DEPTH:
            read_bank = (self.release_index % PAGE_WORDS) % BANKS

        read_granted = read_bank is not None
        for bank in range(BANKS):
            write = self.write_registers[bank]
            if write is None:
                continue
            if bank == read_bank and not write.waited:
                write.waited = 1
                continue
            if bank == read_bank:
                read_granted = False
            self.memory[(write.page, write.offset)] = write.word
            self.max_write_wait = max(self.max_write_wait, write.waited)
            self.write_registers[bank] = None
            self.activity = True

        incoming = self.incoming_write
        self.incoming_write = None
        if incoming is not None:
            bank = incoming.offset % BANKS
            assert self.write_registers[bank] is None, "bank write register overwritten"
            self.write_registers[bank] = incoming
        return read_granted

    # release and stream

    def _release_cycle(self, read_granted):
        if read_granted:
            frame = self.release_frame
            index = self.release_index
            page = frame.pages[index // PAGE_WORDS]
            offset = index % PAGE_WORDS
            assert (page, offset) in self.memory, "release read a word that was never written"
            last = index == frame.length - 1
            keep = last_keep(frame.last_bytes) if last else (1 << 32) - 1
            self.skid.append((self.memory[(page, offset)], keep, last, frame.source))
            self.release_index += 1
            self.activity = True
            if offset == PAGE_WORDS - 1 or last:
                for position in range(PAGE_WORDS):
                    self.memory.pop((page, position), None)
                self.free.append(page)
            if last:
                self.release_frame = None

        if self.release_frame is None and self.completed and self.completed[0].serial < self.release_limit:
            self.release_frame = self.completed.popleft()
            self.release_index = 0

    def _stream_cycle(self, tready):
        if not self.skid or not tready:
            return
        word, keep, last, source = self.skid.popleft()
        self.stream_words.append((word, keep, last, source))
        self.partial.append(word)
        self.activity = True
        if last:
            self.stream.append(StreamFrame(source, self.partial, keep))
            self.partial = []
            self.count("FRAMES_SENT")
