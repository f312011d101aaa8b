"""Cases of the interface specification and the design review on the reference model."""

import math
import pathlib
import random
import sys
import zlib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import obr_model as obr  # noqa: E402

ALL_KEEP = (1 << 32) - 1


def payload(count, seed):
    rng = random.Random(seed)
    return [rng.getrandbits(256) for _ in range(count)]


def table(entries):
    entries = list(entries)
    return entries + [0] * (obr.SLOTS - len(entries))


def started(entries, eb_depth=16):
    model = obr.ObrModel(eb_depth=eb_depth)
    model.load_shadow(table(entries))
    return model


def frames_of(model):
    return [(frame.source, frame.words) for frame in model.stream]


def simple_schedule(lengths):
    last = len(lengths) - 1
    return [obr.schedule_entry(slot, length, end_of_epoch=slot == last)
            for slot, length in enumerate(lengths)]


def send_epochs(traffic, lengths, epochs, skip=(), seed=0, first_epoch=0):
    expected = []
    for epoch in range(first_epoch, first_epoch + epochs):
        for slot, length in enumerate(lengths):
            if slot in skip:
                continue
            data = payload(length, seed + 100 * epoch + slot)
            traffic.burst(obr.Header(source=slot, slot=slot, length=length), data, epoch=epoch)
            expected.append((slot, data))
    return expected


# checks and formats

def test_check_values():
    assert obr.crc8(b"123456789") == 0xF4
    assert zlib.crc32(b"123456789") == 0xCBF43926
    word = int.from_bytes(bytes(range(32)), "little")
    assert obr.burst_crc([word]) == zlib.crc32(bytes(range(32)))


def test_header_fields():
    header = obr.Header(source=17, slot=42, length=300, sequence=255, first=False, last=True, last_bytes=9)
    word = header.word()
    assert word & 0x1F == 17
    assert (word >> 5) & 0x3F == 42
    assert (word >> 11) & 0x1FF == 300
    assert (word >> 40) & 0xFF == obr.crc8((word & ((1 << 40) - 1)).to_bytes(5, "little"))
    parsed, good = obr.parse_header(word)
    assert good and parsed == header
    for bit in range(48):
        assert not obr.parse_header(word ^ (1 << bit))[1]


def test_marker_tags():
    assert obr.marker_tag(obr.marker_word(0x85)) == 0x85
    assert obr.marker_tag(obr.marker_word(0x85) | 0xAB00) == 0x85
    assert obr.marker_tag(obr.marker_word(0x85) ^ (1 << 40)) is None
    assert obr.marker_tag_of(epoch=5, slot=3) == 0x43
    assert obr.tag_older(0x3F, 0x40)
    assert obr.tag_older(0xFF, 0x00)
    assert not obr.tag_older(0x40, 0x3F)
    assert not obr.tag_older(0x10, 0x90) and not obr.tag_older(0x90, 0x10)


# normal operation

def test_frames_across_epochs():
    lengths = [3, 9, 1]
    model = started(simple_schedule(lengths))
    traffic = obr.LaneTraffic()
    first = payload(3, 1)
    second = payload(3, 2)
    traffic.burst(obr.Header(0, 0, 3, sequence=7, first=True, last=False), first, epoch=0)
    single = payload(9, 3)
    traffic.burst(obr.Header(1, 1, 9, last_bytes=4), single, epoch=0)
    traffic.burst(obr.Header(2, 2, 1), payload(1, 4), epoch=0)
    traffic.burst(obr.Header(0, 0, 3, sequence=8, first=False, last=True, last_bytes=0), second, epoch=1)
    traffic.burst(obr.Header(1, 1, 9), payload(9, 5), epoch=1)
    traffic.burst(obr.Header(2, 2, 1), payload(1, 6), epoch=1)
    model.run(traffic)

    assert [frame.source for frame in model.stream] == [1, 2, 0, 1, 2]
    assert model.stream[0].words == single
    assert model.stream[0].keep == 0x1F
    assert model.stream[1].keep == ALL_KEEP
    assert model.stream[2].words == first + second
    assert model.stream[2].keep == 0x1
    assert model.counter("BURSTS_OK") == 6
    assert model.counter("FRAMES_DONE") == 5
    assert model.counter("FRAMES_SENT") == 5
    assert model.counter("EPOCHS") == 2
    assert model.read(obr.ADDRESS_FREE_PAGES) == (128, obr.OKAY)
    tlast = [word for word in model.stream_words if word[2]]
    assert len(tlast) == 5


def test_schedule_starts_with_first_swap():
    lengths = [2, 2]
    model = obr.ObrModel()
    traffic = obr.LaneTraffic()
    send_epochs(traffic, lengths, 1, seed=10)
    model.run(traffic)
    assert model.counter("NOT_RUNNING") == 2
    assert model.counter("EPOCHS") == 0
    assert model.read(obr.ADDRESS_STATUS) == (0, obr.OKAY)

    model.load_shadow(table(simple_schedule(lengths)))
    assert model.read(obr.ADDRESS_STATUS) == (0b110, obr.OKAY)
    traffic = obr.LaneTraffic()
    expected = send_epochs(traffic, lengths, 1, seed=20)
    model.run(traffic)
    assert frames_of(model) == expected


def test_swap_applies_to_header_that_ends_epoch():
    model = started([obr.schedule_entry(4, 2), obr.schedule_entry(5, 2)])
    model.load_shadow(table([obr.schedule_entry(9, 3), obr.schedule_entry(5, 2)]))
    traffic = obr.LaneTraffic()
    traffic.burst(obr.Header(4, 0, 2), payload(2, 1), epoch=0)
    traffic.burst(obr.Header(5, 1, 2), payload(2, 2), epoch=0)
    new = payload(3, 3)
    traffic.burst(obr.Header(9, 0, 3), new, epoch=1)
    traffic.burst(obr.Header(5, 1, 2), payload(2, 4), epoch=1)
    traffic.burst(obr.Header(9, 0, 3), payload(3, 5), epoch=2)
    model.run(traffic)
    assert model.counter("SCHEDULE_MISMATCH") == 0
    assert model.counter("EPOCHS") == 2
    assert [frame.source for frame in model.stream] == [4, 5, 9, 5]
    assert model.stream[2].words == new


def test_deskew_at_six_words_and_100_ppm():
    lengths = [200, 120, 60, 1]
    model = started(simple_schedule(lengths))
    traffic = obr.LaneTraffic(skew_words=(6, 0, 3, 5), ppm=(100, -100, 100, -100))
    expected = send_epochs(traffic, lengths, 3, seed=30)
    traffic.burst(obr.Header(0, 0, 200), payload(200, 31), epoch=3)
    model.run(traffic)
    assert frames_of(model) == expected
    for lane in range(4):
        assert model.counter(f"LANE{lane}_LOSSES") == 0
    assert model.counter("MARKER_DISCARDS") == 0


# frame errors

def test_sequence_errors():
    model = started([obr.schedule_entry(3, 4, end_of_epoch=True)])
    traffic = obr.LaneTraffic()
    traffic.burst(obr.Header(3, 0, 4, sequence=1, first=True, last=False), payload(4, 1), epoch=0)
    traffic.burst(obr.Header(3, 0, 4, sequence=3, first=False, last=True), payload(4, 2), epoch=1)
    traffic.burst(obr.Header(3, 0, 4, sequence=0, first=True, last=False), payload(4, 3), epoch=2)
    traffic.burst(obr.Header(3, 0, 4, sequence=9, first=True, last=True), payload(4, 4), epoch=3)
    kept = payload(4, 5)
    traffic.burst(obr.Header(3, 0, 4, sequence=0, first=True, last=True), kept, epoch=4)
    traffic.burst(obr.Header(3, 0, 4, sequence=0, first=False, last=True), payload(4, 6), epoch=5)
    model.run(traffic)
    assert model.counter("SEQUENCE_ERRORS") == 3
    assert [frame.source for frame in model.stream] == [3, 3]
    assert model.stream[1].words == kept
    assert model.read(obr.ADDRESS_FREE_PAGES)[0] == 128


def test_frame_length_and_zero_word_frames():
    model = started([obr.schedule_entry(1, 300, end_of_epoch=False), obr.schedule_entry(2, 0, end_of_epoch=True)])
    traffic = obr.LaneTraffic()
    traffic.burst(obr.Header(1, 0, 300, sequence=0, first=True, last=False), payload(300, 1), epoch=0)
    traffic.burst(obr.Header(2, 1, 0, first=True, last=True), [], epoch=0)
    traffic.burst(obr.Header(1, 0, 300, sequence=1, first=False, last=True), payload(300, 2), epoch=1)
    traffic.burst(obr.Header(2, 1, 0, first=True, last=True), [], epoch=1)
    model.run(traffic)
    assert model.counter("SEQUENCE_ERRORS") == 3
    assert model.counter("BURSTS_OK") == 3
    assert model.counter("FRAMES_DONE") == 0
    assert model.stream == []
    assert model.read(obr.ADDRESS_FREE_PAGES)[0] == 128


def test_crc_error_drops_burst_and_open_frame():
    model = started(simple_schedule([5, 5]))
    traffic = obr.LaneTraffic()
    traffic.burst(obr.Header(0, 0, 5, sequence=0, first=True, last=False), payload(5, 1), epoch=0)
    other = payload(5, 2)
    traffic.burst(obr.Header(1, 1, 5), other, epoch=0)
    traffic.burst(obr.Header(0, 0, 5, sequence=1, first=False, last=True), payload(5, 3),
                  epoch=1, trailer_flip=1 << 7)
    traffic.burst(obr.Header(1, 1, 5), payload(5, 4), epoch=1)
    model.run(traffic)
    assert model.counter("CRC_ERRORS") == 1
    assert model.counter("BURSTS_OK") == 3
    assert [frame.source for frame in model.stream] == [1, 1]
    assert model.read(obr.ADDRESS_FREE_PAGES)[0] == 128


def test_open_frame_without_fragment_is_aged():
    model = started(simple_schedule([4, 4]))
    traffic = obr.LaneTraffic()
    traffic.burst(obr.Header(0, 0, 4, first=True, last=False), payload(4, 1), epoch=0)
    traffic.burst(obr.Header(1, 1, 4), payload(4, 2), epoch=0)
    traffic.burst(obr.Header(1, 1, 4), payload(4, 3), epoch=1)
    traffic.burst(obr.Header(0, 0, 4, sequence=1, first=False, last=True), payload(4, 4), epoch=2)
    traffic.burst(obr.Header(1, 1, 4), payload(4, 5), epoch=2)
    model.run(traffic)
    assert model.counter("FRAMES_AGED") == 1
    assert model.counter("SEQUENCE_ERRORS") == 1
    assert [frame.source for frame in model.stream] == [1, 1, 1]
    assert model.read(obr.ADDRESS_FREE_PAGES)[0] == 128


def test_no_pages_counts_only_pages_a_burst_adds():
    """The buffer is full, yet fragments that fit in their frame's last page are admitted."""
    heads = (200, 511, 308)
    tails = [(1, 1), (2, 4), (0, 9)]
    schedule = [obr.schedule_entry(source, length) for source, length in enumerate(heads)]
    schedule += [obr.schedule_entry(source, length, end_of_epoch=slot == 5)
                 for slot, (source, length) in enumerate(tails, start=3)]
    model = started(schedule)

    traffic = obr.LaneTraffic()
    head_data = [payload(length, source) for source, length in enumerate(heads)]
    for source, data in enumerate(head_data):
        traffic.burst(obr.Header(source, source, len(data), first=True, last=False), data, epoch=0)
    model.run(traffic)
    assert model.read(obr.ADDRESS_FREE_PAGES)[0] == 128 - 25 - 64 - 39

    traffic = obr.LaneTraffic()
    tail_data = {}
    for slot, (source, length) in enumerate(tails, start=3):
        tail_data[source] = payload(length, 10 + source)
        traffic.burst(obr.Header(source, slot, length, sequence=1, first=False, last=True),
                      tail_data[source], epoch=0)
    model.run(traffic)
    assert model.counter("NO_PAGES") == 1
    assert model.counter("SEQUENCE_ERRORS") == 0
    assert frames_of(model) == [(1, head_data[1] + tail_data[1]), (2, head_data[2] + tail_data[2])]
    assert model.read(obr.ADDRESS_FREE_PAGES)[0] == 128


# registers and resets

def test_register_access():
    model = obr.ObrModel()
    assert model.read(obr.ADDRESS_ID) == (0x4F425201, obr.OKAY)
    assert model.read(0x020) == (0, obr.DECERR)
    assert model.write(0x100 + 4 * 18, 1) == obr.DECERR
    assert model.write(obr.ADDRESS_SHADOW + 8, 0x123, strobe=0x3) == obr.SLVERR
    assert model.write(obr.ADDRESS_SHADOW + 8, 0xABC_DEF1) == obr.OKAY
    assert model.read(obr.ADDRESS_SHADOW + 8) == (0xABC_DEF1, obr.OKAY)
    assert model.write(obr.ADDRESS_STATUS, 7) == obr.OKAY
    assert model.read(obr.ADDRESS_STICKY) == (1, obr.OKAY)
    assert model.write(obr.ADDRESS_STICKY, 1) == obr.OKAY
    assert model.read(obr.ADDRESS_STICKY) == (0, obr.OKAY)

    assert model.write(obr.ADDRESS_CONTROL, 1) == obr.OKAY
    assert model.read(obr.ADDRESS_STATUS) == (0b110, obr.OKAY)
    assert model.write(obr.ADDRESS_CONTROL, 1) == obr.OKAY
    assert model.read(obr.ADDRESS_STATUS) == (0b111, obr.OKAY)
    assert model.write(obr.ADDRESS_CONTROL, 1) == obr.OKAY
    assert model.write(obr.ADDRESS_SHADOW, 1) == obr.SLVERR
    assert model.read(obr.ADDRESS_SHADOW) == (0, obr.SLVERR)
    assert model.read(obr.ADDRESS_CONTROL) == (0, obr.OKAY)

    model.set_core_reset(True)
    assert model.read(obr.ADDRESS_CORE_STATE) == (1, obr.OKAY)
    assert model.write(obr.ADDRESS_SHADOW, 1) == obr.NOT_TAKEN
    assert model.read(obr.ADDRESS_ID) == (0x4F425201, obr.OKAY)
    model.set_core_reset(False)
    assert model.read(obr.ADDRESS_STATUS) == (0, obr.OKAY)
    assert model.read(obr.ADDRESS_STICKY) == (1, obr.OKAY)
    assert model.read(obr.ADDRESS_SHADOW + 8) == (0xABC_DEF1, obr.OKAY)


def test_core_reset_in_mid_traffic():
    lengths = [40, 40]
    model = started(simple_schedule(lengths))
    traffic = obr.LaneTraffic()
    expected = send_epochs(traffic, lengths, 3, seed=40)

    def reset_once(model, cycle):
        if cycle == 150:
            model.set_core_reset(True)
        if cycle == 184:
            model.set_core_reset(False)
            model.write(obr.ADDRESS_STICKY, 1)
            model.load_shadow(table(simple_schedule(lengths)))

    model.run(traffic, on_cycle=reset_once)
    assert model.read(obr.ADDRESS_STICKY) == (0, obr.OKAY)
    assert model.read(obr.ADDRESS_STATUS) == (0b110, obr.OKAY)
    assert frames_of(model) == expected[-2:]
    assert model.counter("FRAMES_SENT") == 2
    assert model.read(obr.ADDRESS_FREE_PAGES)[0] == 128


# second reading of the plan

def test_case1_waiting_write_wins_its_bank():
    """Eight and more one-word frames are read from bank 0 while a burst writes it."""
    ones = [obr.schedule_entry(slot % 32, 1, end_of_epoch=slot == 15) for slot in range(16)]
    model = started(ones)
    traffic = obr.LaneTraffic()
    expected = []
    for slot in range(16):
        data = payload(1, slot)
        traffic.burst(obr.Header(slot % 32, slot, 1), data, epoch=0)
        expected.append((slot % 32, data))
    long_data = payload(64, 99)
    model.load_shadow(table([obr.schedule_entry(20, 64, end_of_epoch=True)]))
    traffic.burst(obr.Header(20, 0, 64), long_data, epoch=1)
    expected.append((20, long_data))
    model.run(traffic)
    assert frames_of(model) == expected
    assert model.max_write_wait == 1


def test_case2_silent_source_costs_only_its_slot():
    """Slot 1 never sends. Predicting slot 1 would check slot 2's header
    against entry 1, whose length differs, and drop it in every epoch."""
    lengths = [4, 6, 2, 5]
    model = started(simple_schedule(lengths))
    traffic = obr.LaneTraffic()
    expected = send_epochs(traffic, lengths, 3, skip=(1,), seed=50)
    model.run(traffic)
    assert frames_of(model) == expected
    assert model.counter("BURSTS_OK") == 9
    assert model.counter("SCHEDULE_MISMATCH") == 0
    assert model.counter("SLOT_INVALID") == 0
    assert model.counter("EPOCHS") == 3


def test_case3_lost_marker_costs_one_burst():
    lengths = [3, 20, 3, 30]
    model = started(simple_schedule(lengths))
    traffic = obr.LaneTraffic(skew_words=(0, 2, 4, 1))
    expected = []
    for epoch in range(2):
        for slot, length in enumerate(lengths):
            data = payload(length, 60 + 10 * epoch + slot)
            sent = traffic.burst(obr.Header(slot, slot, length), data, epoch=epoch)
            if epoch == 0 and slot == 1:
                traffic.lanes[1][sent.position] ^= 1 << 63
            else:
                expected.append((slot, data))
    model.run(traffic)
    assert frames_of(model) == expected
    assert model.counter("MARKER_DISCARDS") >= 1
    assert model.counter("BURST_ABORTS") == 0
    assert model.counter("HEADER_ERRORS") == 0


def test_case3_stray_word_before_a_marker_costs_nothing():
    lengths = [3, 5, 2]
    model = started(simple_schedule(lengths))
    traffic = obr.LaneTraffic(skew_words=(0, 3, 3, 3))
    expected = []
    for slot, length in enumerate(lengths):
        data = payload(length, 31 + slot)
        if slot == 1:
            traffic.lanes[2].append(0x2A18_E56D_B3C4_5A5A)
        traffic.burst(obr.Header(slot, slot, length), data, epoch=0)
        expected.append((slot, data))
    model.run(traffic)
    assert frames_of(model) == expected
    assert model.counter("MARKER_DISCARDS") == 1
    assert model.counter("BURSTS_OK") == 3


def test_case3_lost_marker_behind_a_failed_header_costs_one_burst():
    lengths = [6, 1, 3, 7, 2]
    model = started(simple_schedule(lengths), eb_depth=14)
    traffic = obr.LaneTraffic(skew_words=(0, 5, 5, 5))
    expected = []
    for slot, length in enumerate(lengths):
        data = payload(length, 41 + slot)
        flip = 1 << 17 if slot == 1 else 0
        sent = traffic.burst(obr.Header(slot, slot, length), data, epoch=0, header_flip=flip)
        if slot == 2:
            traffic.lanes[0][sent.position] ^= 1 << 63
        elif slot != 1:
            expected.append((slot, data))
    model.run(traffic)
    assert frames_of(model) == expected
    assert model.counter("HEADER_ERRORS") == 1
    assert model.counter("BURSTS_OK") == 3


def test_case3_stale_marker_on_one_lane_is_discarded():
    lengths = [5, 5]
    model = started(simple_schedule(lengths))
    traffic = obr.LaneTraffic()
    expected = send_epochs(traffic, lengths, 1, seed=70)
    traffic.lanes[2].append(obr.marker_word(obr.marker_tag_of(0, 1)))
    expected += send_epochs(traffic, lengths, 1, seed=80, first_epoch=1)
    model.run(traffic)
    assert frames_of(model) == expected
    assert model.counter("MARKER_DISCARDS") == 1
    assert model.counter("BURSTS_OK") == 4


def test_case3_false_newer_marker_is_released_by_the_wait_limit():
    lengths = [4, 4, 4, 4]
    model = started(simple_schedule(lengths))
    traffic = obr.LaneTraffic()
    expected = send_epochs(traffic, lengths, 1, seed=90)
    traffic.lanes[0].append(obr.marker_word(obr.marker_tag_of(1, 40)))
    lost = send_epochs(traffic, lengths, 1, seed=91, first_epoch=1)
    traffic.idle(40)
    tail = send_epochs(traffic, lengths, 2, seed=92, first_epoch=2)
    model.run(traffic)
    frames = frames_of(model)
    assert frames[:4] == expected
    assert frames[-8:] == tail
    assert len(frames) >= 8 + 4
    assert all(frame in lost for frame in frames[4:-8])
    assert model.counter("MARKER_DISCARDS") >= 2


def test_case3_payload_equal_to_marker_is_data():
    lengths = [6, 6]
    model = started(simple_schedule(lengths))
    traffic = obr.LaneTraffic(skew_words=(3, 0, 1, 2))
    next_tag = obr.marker_tag_of(0, 1)
    marker_line = sum(obr.marker_word(next_tag) << (64 * lane) for lane in range(4))
    tricky = [marker_line, marker_line, payload(1, 1)[0], marker_line, marker_line, marker_line]
    traffic.burst(obr.Header(0, 0, 6), tricky, epoch=0)
    plain = payload(6, 2)
    traffic.burst(obr.Header(1, 1, 6), plain, epoch=0)
    model.run(traffic)
    assert frames_of(model) == [(0, tricky), (1, plain)]
    assert model.counter("MARKER_DISCARDS") == 0


def killed(word):
    return word ^ 1 << 22


def test_case3_lost_marker_behind_the_rest_of_an_aborted_burst():
    """Bench run abort_backlog: one lane pauses in a burst of 24 payload words while the
    others overflow, so it still holds the rest of that burst after the abort. The next marker
    is destroyed on that lane, which leads by 3 to 6 words. The lane is checked after its rest,
    so the other lanes drop the dead marker as they reach it, and the bursts behind arrive."""
    lengths = [6, 24, 8, 10, 12, 14, 5, 4]
    for case in range(16):
        lead_lane = (case + case // 4) % 4
        lead = 3 + case % 4
        dead_slot = 2 + case // 4
        schedule = [obr.schedule_entry(slot, lengths[slot], end_of_epoch=slot == 7)
                    for slot in (0, 1, dead_slot, 6, 7)]
        model = started(schedule, eb_depth=14)
        skew = [lead] * 4
        skew[lead_lane] = 0
        traffic = obr.LaneTraffic(skew_words=skew)
        expected = []
        for slot_index, slot in enumerate((0, 1, dead_slot, 6, 7)):
            data = payload(lengths[slot], 500 + 10 * case + slot)
            sent = traffic.burst(obr.Header(slot, slot_index, lengths[slot]), data, epoch=0)
            if slot == 1:
                gap = sent.position + 3
                traffic.lanes[lead_lane][gap:gap] = [None] * 42
            elif slot == dead_slot:
                traffic.lanes[lead_lane][sent.position] = killed(traffic.lanes[lead_lane][sent.position])
            else:
                expected.append((slot, data))

        dead_tag = obr.marker_tag_of(0, 2)
        held_dead = set()

        def watch(model, cycle):
            held_dead.update(lane for lane in range(4) if model.held[lane] == dead_tag)

        model.run(traffic, on_cycle=watch)
        assert frames_of(model) == expected, case
        assert model.counter("BURST_ABORTS") == 1
        assert model.counter("MARKER_DISCARDS") == 1
        assert held_dead == set(), case


def test_case3_stray_words_on_a_leading_lane_that_lost_its_marker():
    """Bench run stray_lead: a marker destroyed after a clean trailer on a lane that leads by
    3 to 6 words, then 2 to 4 stray words in front of the next burst's markers on that lane, on
    another lane, on both or on all four. The lost lane still reads its backlog when the other
    lanes show the next marker, and its stray words must not count as a second lost marker."""
    lengths = [6, 24, 1, 3, 7, 2, 5, 4]
    leads = [3, 3, 4, 5, 5, 6, 4, 6, 3, 4, 3, 5, 4, 6, 6, 3]
    counts = [2, 4, 3, 2, 4, 3, 2, 4, 3, 2, 3, 3, 4, 2, 4, 2]
    groups = [0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 2, 2, 2, 2, 3, 3]
    for case in range(16):
        lost_lane = case % 4
        other_lane = (lost_lane + 1 + case % 3) % 4
        slot = 1 + (case // 2) % 3
        stray_lanes = [(lost_lane,), (other_lane,), (lost_lane, other_lane), (0, 1, 2, 3)][groups[case]]
        model = started(simple_schedule(lengths), eb_depth=14)
        skew = [leads[case]] * 4
        skew[lost_lane] = 0
        traffic = obr.LaneTraffic(skew_words=skew)
        expected = send_epochs(traffic, lengths, 1, seed=600 + 10 * case)
        for burst_slot, length in enumerate(lengths):
            data = payload(length, 700 + 10 * case + burst_slot)
            sent = traffic.burst(obr.Header(burst_slot, burst_slot, length), data, epoch=1)
            if burst_slot == slot:
                traffic.lanes[lost_lane][sent.position] = killed(traffic.lanes[lost_lane][sent.position])
                continue
            if burst_slot == slot + 1:
                for lane in stray_lanes:
                    strays = [0x2A18_E56D_B3C4_A500 + word for word in range(counts[case])]
                    traffic.lanes[lane][sent.position:sent.position] = strays
            expected.append((burst_slot, data))
        model.run(traffic)
        assert frames_of(model) == expected, case
        assert model.counter("BURST_ABORTS") == 0


def test_case3_held_marker_wait_limit_with_lane_in_reset():
    lengths = [8, 8]
    model = started(simple_schedule(lengths))
    traffic = obr.LaneTraffic()
    send_epochs(traffic, lengths, 3, seed=100)
    traffic.idle(30)
    tail = send_epochs(traffic, lengths, 3, seed=110)

    def lane_reset(model, cycle):
        if cycle == 5:
            model.set_lane_reset(3, True)
        if cycle == 60:
            model.set_lane_reset(3, False)

    model.run(traffic, on_cycle=lane_reset)
    assert frames_of(model)[-6:] == tail
    assert model.counter("MARKER_DISCARDS") >= 1


def test_case4_header_bit_error_causes_no_boundary():
    """Slot 1's header arrives with its slot field reading 0. Taken as it
    stands, it would end epoch 1 early, swap the tables in mid-epoch and age
    source 3's open frame before its last fragment arrives."""
    lengths = [2, 2, 2, 3]
    schedule = simple_schedule(lengths)
    model = started(schedule)
    traffic = obr.LaneTraffic()
    first = payload(3, 1)
    traffic.burst(obr.Header(0, 0, 2), payload(2, 2), epoch=0)
    traffic.burst(obr.Header(1, 1, 2), payload(2, 3), epoch=0)
    traffic.burst(obr.Header(2, 2, 2), payload(2, 4), epoch=0)
    traffic.burst(obr.Header(3, 3, 3, sequence=0, first=True, last=False), first, epoch=0)
    flip = 1 << 5
    traffic.burst(obr.Header(0, 0, 2), payload(2, 5), epoch=1)
    traffic.burst(obr.Header(1, 1, 2), payload(2, 6), epoch=1, header_flip=flip)
    traffic.burst(obr.Header(2, 2, 2), payload(2, 7), epoch=1)
    second = payload(3, 8)
    traffic.burst(obr.Header(3, 3, 3, sequence=1, first=False, last=True), second, epoch=1)
    assert not obr.parse_header(obr.Header(1, 1, 2).word() ^ flip)[1]

    armed = []
    seen = []

    def arm_in_epoch_one(model, cycle):
        if model.counter("EPOCHS") == 1 and not armed:
            model.load_shadow(table(schedule))
            armed.append(cycle)
        state = (model.counter("EPOCHS"), model.active)
        if not seen or seen[-1] != state:
            seen.append(state)

    model.run(traffic, on_cycle=arm_in_epoch_one)
    assert model.counter("HEADER_ERRORS") == 1
    assert model.counter("EPOCHS") == 2
    assert model.counter("FRAMES_AGED") == 0
    assert model.counter("SEQUENCE_ERRORS") == 0
    assert seen == [(0, 1), (1, 1), (2, 0)]
    assert frames_of(model)[-1] == (3, first + second)
    assert [frame.source for frame in model.stream] == [0, 1, 2, 0, 2, 3]


def two_epoch_schedules(long_frames):
    """Epoch A carries long_frames frames of 64 words, epoch B 64 one-word frames."""
    first = [obr.schedule_entry(slot, 64, end_of_epoch=slot == long_frames - 1) for slot in range(long_frames)]
    second = [obr.schedule_entry(slot % 32, 1, end_of_epoch=slot == 63) for slot in range(64)]
    return table(first), table(second)


def run_alternating(long_frames, epochs):
    first, second = two_epoch_schedules(long_frames)
    model = obr.ObrModel()
    model.load_shadow(first)
    traffic = obr.LaneTraffic()
    expected = []
    for epoch in range(epochs):
        schedule = first if epoch % 2 == 0 else second
        for slot, entry in enumerate(schedule):
            if not entry & 1:
                continue
            source = (entry >> 1) & 0x1F
            length = (entry >> 6) & 0x1FF
            data = payload(length, 1000 * epoch + slot)
            traffic.burst(obr.Header(source, slot, length), data, epoch=epoch)
            expected.append((source, data))

    def keep_shadow_loaded(model, cycle):
        if model.running and not model.swap_armed:
            model.load_shadow(second if model.tables[model.active] == first else first)

    model.run(traffic, on_cycle=keep_shadow_loaded)
    return model, expected


def test_case6_old_rule_schedule_loses_bursts_across_swap():
    a_frames = [64] * 15
    b_frames = [1] * 64
    assert obr.epoch_pages(a_frames) == 120
    assert obr.epoch_pages(a_frames) + 8 <= obr.PAGE_COUNT
    assert obr.epoch_pages(b_frames) + 8 <= obr.PAGE_COUNT
    assert obr.rule_pages(a_frames, b_frames, 0, 64) > obr.PAGE_COUNT

    model, expected = run_alternating(15, 2)
    lost = model.counter("NO_PAGES")
    assert lost > 0
    assert model.counter("BURSTS_OK") == 15 + 64 - lost
    assert frames_of(model)[:15] == expected[:15]


def test_case6_new_rule_schedule_loses_nothing():
    a_frames = [64] * 5
    b_frames = [1] * 64
    assert obr.rule_pages(a_frames, b_frames, 0, 64) <= obr.PAGE_COUNT
    assert obr.rule_pages(b_frames, a_frames, 0, 64) <= obr.PAGE_COUNT

    model, expected = run_alternating(5, 4)
    assert model.counter("NO_PAGES") == 0
    assert frames_of(model) == expected
    assert model.read(obr.ADDRESS_FREE_PAGES)[0] == 128


def test_lane_reset_aborts_burst_in_flight():
    lengths = [60, 60]
    model = started(simple_schedule(lengths))
    traffic = obr.LaneTraffic()
    expected = send_epochs(traffic, lengths, 3, seed=120)

    def lane_reset(model, cycle):
        if cycle == 40:
            model.set_lane_reset(2, True)
        if cycle == 75:
            model.set_lane_reset(2, False)

    model.run(traffic, on_cycle=lane_reset)
    assert model.counter("BURST_ABORTS") == 1
    assert frames_of(model) == expected[1:]
    assert model.read(obr.ADDRESS_FREE_PAGES)[0] == 128


def lane_reset_cycles(traffic, lane, first, last):
    """Core cycles in which a lane reset keeps words first to last of a lane out."""
    start = math.floor(traffic.arrival_ns(lane, first) / obr.CORE_PERIOD_NS) - 1
    end = math.floor(traffic.arrival_ns(lane, last) / obr.CORE_PERIOD_NS)
    return start, end


def test_case3_discarded_marker_on_a_lane_back_from_reset():
    """A lane reset aborts the burst of slot 2, and the lane returns just in front of the
    marker of slot 3, which another lane has lost. The lanes that still hold the rest of the
    aborted burst drop their dead marker, and the lane back from reset drops its own as soon
    as it shows, because that tag has been discarded. The bursts behind arrive."""
    lengths = [6, 8, 12, 8, 8, 8, 5, 4]
    for case in range(8):
        lead = 2 + case % 4
        reset_lane = (case // 4) * 2
        model = started(simple_schedule(lengths), eb_depth=14)
        traffic = obr.LaneTraffic(skew_words=[lead, lead, lead, 0])
        expected = []
        for slot, length in enumerate(lengths):
            data = payload(length, 900 + 10 * case + slot)
            sent = traffic.burst(obr.Header(slot, slot, length), data, epoch=0)
            if slot == 2:
                reset = lane_reset_cycles(traffic, reset_lane, sent.position + 4, sent.position + length + 2)
            elif slot == 3:
                traffic.lanes[3][sent.position] = killed(traffic.lanes[3][sent.position])
            else:
                expected.append((slot, data))

        def drive(model, cycle):
            if cycle == reset[0]:
                model.set_lane_reset(reset_lane, True)
            if cycle == reset[1]:
                model.set_lane_reset(reset_lane, False)

        model.run(traffic, on_cycle=drive)
        assert frames_of(model) == expected, case
        assert model.counter("BURST_ABORTS") == 1


def test_case3_lane_leaving_reset_inside_a_burst_is_not_checked():
    """A lane that leaves reset in the middle of a burst shows no marker in its first two
    words. It is not checked, so the next burst, which all four lanes carry, arrives."""
    lengths = [6, 10, 10, 8, 8, 5]
    for case in range(8):
        lane = case % 4
        model = started(simple_schedule(lengths), eb_depth=14)
        skew = [0, 0, 0, 0]
        skew[(lane + 1) % 4] = 2 + case // 4
        traffic = obr.LaneTraffic(skew_words=skew)
        expected = []
        for slot, length in enumerate(lengths):
            data = payload(length, 950 + 10 * case + slot)
            sent = traffic.burst(obr.Header(slot, slot, length), data, epoch=0)
            if slot == 2:
                # start once every lane has sent the header, so that the burst before is read
                start = max(traffic.arrival_ns(other, sent.position + 2) for other in range(4))
                end = traffic.arrival_ns(lane, sent.position + 11)
                reset = (math.ceil(start / obr.CORE_PERIOD_NS) + obr.CROSSING_CYCLES + 2,
                         math.floor(end / obr.CORE_PERIOD_NS))
            else:
                expected.append((slot, data))

        def drive(model, cycle):
            if cycle == reset[0]:
                model.set_lane_reset(lane, True)
            if cycle == reset[1]:
                model.set_lane_reset(lane, False)

        model.run(traffic, on_cycle=drive)
        assert frames_of(model) == expected, case
        assert model.counter("BURST_ABORTS") == 1


def test_case3_lane_back_from_reset_behind_the_dead_marker_keeps_its_first_marker():
    """Bench run reset_abort: a lane reset aborts the burst of slot 2, and the lane returns
    just behind its marker of slot 3, which another lane has lost. The lane back from reset is
    not doomed, so it holds its first marker, that of slot 4, and the bursts behind arrive."""
    lengths = [6, 8, 12, 8, 8, 8, 5, 4]
    for case in range(6):
        lead = 1 + case % 3
        reset_lane = (case // 3) * 2
        model = started(simple_schedule(lengths), eb_depth=14)
        traffic = obr.LaneTraffic(skew_words=[lead, lead, lead, 0])
        expected = []
        positions = []
        for slot, length in enumerate(lengths):
            data = payload(length, 980 + 10 * case + slot)
            sent = traffic.burst(obr.Header(slot, slot, length), data, epoch=0)
            positions.append(sent.position)
            if slot == 3:
                traffic.lanes[3][sent.position] = killed(traffic.lanes[3][sent.position])
            elif slot != 2:
                expected.append((slot, data))
        reset = lane_reset_cycles(traffic, reset_lane, positions[2] + 4, positions[3] + case % 2)

        def drive(model, cycle):
            if cycle == reset[0]:
                model.set_lane_reset(reset_lane, True)
            if cycle == reset[1]:
                model.set_lane_reset(reset_lane, False)

        model.run(traffic, on_cycle=drive)
        assert frames_of(model) == expected, case
        assert model.counter("BURST_ABORTS") == 1


def test_case3_two_lost_markers_on_a_leading_lane_behind_a_failed_header():
    """Bench run double_loss: behind a header that failed its check, a lane that leads by 6
    words loses the markers of two short dead bursts in a row, with every burst back to back.
    The others drop the second dead marker at four words past its place on the lost lane, and
    the good bursts behind the pair arrive."""
    pairs = [(0, 2), (0, 3), (1, 2), (0, 1), (2, 3)]
    for case in range(8):
        first_length, second_length = pairs[case % len(pairs)]
        lost_lane = case % 4
        lengths = [6, 8, first_length, second_length, 8, 8, 8, 4]
        model = started(simple_schedule(lengths), eb_depth=14)
        skew = [6] * 4
        skew[lost_lane] = 0
        traffic = obr.LaneTraffic(skew_words=skew)
        expected = []
        for slot, length in enumerate(lengths):
            data = payload(length, 1200 + 10 * case + slot)
            flip = 1 << 17 if slot == 1 else 0
            sent = traffic.burst(obr.Header(slot, slot, length), data, epoch=0, header_flip=flip)
            if slot in (2, 3):
                traffic.lanes[lost_lane][sent.position] = killed(traffic.lanes[lost_lane][sent.position])
            elif slot != 1:
                expected.append((slot, data))
        model.run(traffic)
        assert frames_of(model) == expected, case
        assert model.counter("HEADER_ERRORS") == 1
        assert model.counter("BURST_ABORTS") == 0
