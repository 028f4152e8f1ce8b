import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from dtu_model import (  # noqa: E402
    ADDRESS_MASK, BEAT_BYTES, KIND_DATA, KIND_DATATYPE, KIND_POST, KIND_SNAPSHOT, PAGE_BYTES,
    SNAPSHOT_SPAN, ST_BEYOND, ST_FRAMING, ST_LENGTH, ST_OK, Beat, BurstBuilder, Datatype, Dtu,
    FramingMarker, Header, IngressParser, LoopState, SegmentWalker, keep_rule,
)


def random_datatype(rng):
    blen = rng.choice([1, 3, 24, 64, 100, 200, 1000, 5000])
    counts = (rng.randint(1, 12), rng.randint(1, 6), rng.randint(1, 4))
    strides = tuple(rng.choice([0, rng.randint(-9000, 9000)]) for _ in range(3))
    return Datatype.from_strides(blen, counts, strides)


# FAST-FORWARD
def test_fast_forward_matches_plain_walk():
    rng = random.Random(11)
    for _ in range(400):
        datatype = random_datatype(rng)
        base = rng.randrange(1 << 40, 1 << 44)
        limit = min(datatype.extent, 48 * 1024)
        offset = rng.randrange(limit)
        origin = LoopState.origin(base)
        snapshot = origin.walk(datatype, offset - offset % SNAPSHOT_SPAN)
        walked = snapshot.walk(datatype, offset % SNAPSHOT_SPAN)
        fast = snapshot.fast_forward(datatype, offset % SNAPSHOT_SPAN)
        assert snapshot.fits(datatype)
        assert fast == walked, (datatype, base, offset)
        assert (fast.addr + fast.byte) & ADDRESS_MASK == datatype.byte_address(base, offset)


def test_datatype_encoding_round_trip():
    rng = random.Random(12)
    for _ in range(100):
        datatype = random_datatype(rng)
        assert Datatype.from_bits(datatype.to_bits()) == datatype
        stored = datatype.stored_bits()
        assert (stored >> 224) & ADDRESS_MASK == datatype.inc2 & ADDRESS_MASK
        assert (stored >> 272) & ADDRESS_MASK == datatype.inc3 & ADDRESS_MASK


# WALKER AND BURSTS
def test_bursts_follow_the_datatype():
    rng = random.Random(13)
    walker = SegmentWalker()
    builder = BurstBuilder()
    for _ in range(300):
        datatype = random_datatype(rng)
        base = rng.randrange(1 << 40, 1 << 44)
        length = rng.randint(1, 4096)
        offset = rng.randrange(max(1, min(datatype.extent, 48 * 1024) - length))
        if offset + length > datatype.extent:
            continue
        payload = rng.randbytes(length)
        state = LoopState.origin(base).walk(datatype, offset)
        bursts = builder.bursts(0, walker.pieces(datatype, state, length), payload)
        position = 0
        for burst in bursts:
            assert 1 <= len(burst.beats) <= 64
            written = list(burst.written_bytes())
            assert written[0][0] == burst.addr
            first_page = burst.addr // PAGE_BYTES
            for number, beat in enumerate(burst.beats):
                assert beat.strobe and beat.last == (number == len(burst.beats) - 1)
                run = beat.strobe >> (beat.strobe & -beat.strobe).bit_length() - 1
                assert run & (run + 1) == 0, "strobe bytes are not contiguous"
            block = (offset + position) // datatype.blen
            for addr, value in written:
                assert addr // PAGE_BYTES == first_page, "burst crosses a 4 KiB page"
                assert (offset + position) // datatype.blen == block, "burst leaves its block"
                assert addr == datatype.byte_address(base, offset + position)
                assert value == payload[position]
                position += 1
        assert position == length


def test_blocks_are_never_merged():
    datatype = Datatype.from_strides(16, (4, 1, 1), (16, 0, 0))
    pieces = list(SegmentWalker().pieces(datatype, LoopState.origin(0x1000), 64))
    bursts = BurstBuilder().bursts(0, pieces, bytes(range(64)))
    assert [burst.addr for burst in bursts] == [0x1000, 0x1010, 0x1020, 0x1030]
    assert all(len(burst.beats) == 1 for burst in bursts)


# FRAMING
def packet_beats(header, payload, keep_fault=False):
    beats = []
    for number in range(header.beats()):
        chunk = payload[number * BEAT_BYTES:(number + 1) * BEAT_BYTES]
        keep = keep_rule(header.length, number) ^ (1 if keep_fault and number == 1 else 0)
        user = header.to_user() if number == 0 else 0
        beats.append(Beat(int.from_bytes(chunk, "little"), keep, user, int(number == header.beats() - 1)))
    return beats


def test_framing_rules():
    header = Header(KIND_DATA, msg=3, length=200)
    payload = bytes(range(200))
    clean = IngressParser().parse(packet_beats(header, payload))
    assert len(clean) == 1 and clean[0].payload() == payload

    early = packet_beats(header, payload)[:2]
    early[-1].last = 1
    events = IngressParser().parse(early)
    assert events[0].payload() == payload[:128] + bytes(72)
    assert isinstance(events[1], FramingMarker) and events[1].msg == 3

    late = packet_beats(header, payload)
    late[-1].last = 0
    late.append(Beat(0, (1 << 64) - 1, 1, 1))
    events = IngressParser().parse(late)
    assert events[0].payload() == payload and isinstance(events[1], FramingMarker)

    events = IngressParser().parse(packet_beats(header, payload, keep_fault=True))
    assert len(events) == 2 and isinstance(events[1], FramingMarker)

    empty = Beat(0, (1 << 64) - 1, Header(KIND_DATA, msg=9, length=0).to_user(), 1)
    stray = Beat(0, (1 << 64) - 1, Header(KIND_DATA, msg=9, length=64).to_user() & ~1, 1)
    events = IngressParser().parse([stray, empty])
    assert len(events) == 1 and events[0].msg == 9


# ACCOUNTING
def config_beat(kind, word, **fields):
    header = Header(kind, length=BEAT_BYTES, **fields)
    return Beat(word, (1 << 64) - 1, header.to_user(), 1)


def contiguous_message(msg, length, base, datatype_index=1):
    datatype = Datatype.from_strides(length, (1, 1, 1), (0, 0, 0))
    beats = [config_beat(KIND_DATATYPE, datatype.to_bits(), datatype=datatype_index),
             config_beat(KIND_POST, datatype_index | length << 6 | 0xABC << 32, msg=msg),
             config_beat(KIND_SNAPSHOT, LoopState.origin(base).to_bits()
                         | sum(LoopState.origin(base).to_bits() << (128 * k) for k in (1, 2, 3)), msg=msg)]
    return beats


def completion_status(record):
    return record >> 121 & 7


def test_packets_beyond_the_posted_length():
    beats = contiguous_message(4, 512, 0x2000)
    beats[2] = config_beat(KIND_SNAPSHOT, 0, msg=4)
    beats[0] = config_beat(KIND_DATATYPE, Datatype.from_strides(1024, (1, 1, 1), (0, 0, 0)).to_bits(), datatype=1)
    for offset in (512, 768, 0, 256):
        beats += packet_beats(Header(KIND_DATA, msg=4, offset=offset, length=256), bytes(256))
    model = Dtu().run(beats)
    assert model.bursts == []
    assert [completion_status(record) for record in model.completions] == [ST_BEYOND]


def test_completion_statuses():
    beats = contiguous_message(1, 256, 0x4000)
    beats += packet_beats(Header(KIND_DATA, msg=1, offset=0, length=128), bytes(128))
    beats += [Beat(0, (1 << 64) - 1, Header(KIND_DATA, msg=1, length=0).to_user(), 1)]
    beats += packet_beats(Header(KIND_DATA, msg=1, offset=128, length=128), bytes(128))
    beats += [config_beat(KIND_POST, 1 | 0 << 6, msg=2)]
    model = Dtu().run(beats)
    assert sorted(completion_status(record) for record in model.completions) == [ST_LENGTH, ST_FRAMING]
    assert len(model.bursts) == 1 and model.bursts[0].addr == 0x4000 and len(model.bursts[0].beats) == 2

    clean = contiguous_message(1, 256, 0x4000)
    clean += packet_beats(Header(KIND_DATA, msg=1, offset=0, length=256), bytes(256))
    model = Dtu().run(clean)
    assert [completion_status(record) for record in model.completions] == [ST_OK]


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print("PASS", test.__name__)
        except AssertionError as error:
            failed += 1
            print("FAIL", test.__name__, error)
    print("%d of %d passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
