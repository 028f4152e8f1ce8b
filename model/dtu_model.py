import heapq
import itertools
from dataclasses import dataclass, field

# SIZES
ADDRESS_MASK = (1 << 48) - 1
BEAT_BYTES = 64
PAGE_BYTES = 4096
SNAPSHOT_SPAN = 1 << 14
SNAPSHOT_GROUPS = 8
MAX_PACKET_BYTES = 4096
MAX_MESSAGE_BYTES = 1 << 19
MAX_BURST_BEATS = 64
MESSAGES = 32
DATATYPES = 64
QUOTIENT_LIMIT = 1 << 15

# PACKET TYPES
KIND_DATA = 0
KIND_POST = 1
KIND_DATATYPE = 2
KIND_SNAPSHOT = 3

# MESSAGE STATUS CODES
ST_OK = 0
ST_DATATYPE = 1
ST_LENGTH = 2
ST_SNAPSHOT = 3
ST_BEYOND = 4
ST_HOST_WRITE = 5
ST_FRAMING = 6

# MESSAGE STATES
FREE = "FREE"
ACTIVE = "ACTIVE"
COMPLETING = "COMPLETING"

RESP_OKAY = 0
RESP_SLVERR = 2


class ModelError(Exception):
    pass


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed48(value):
    value &= ADDRESS_MASK
    return value - (1 << 48) if value >> 47 else value


def keep_rule(length, beat):
    beats = -(-length // BEAT_BYTES)
    if beat < beats - 1:
        return (1 << BEAT_BYTES) - 1
    return (1 << ((length - 1) % BEAT_BYTES + 1)) - 1


@dataclass
class Beat:
    data: int
    keep: int
    user: int
    last: int


@dataclass(frozen=True)
class Header:
    kind: int
    msg: int = 0
    datatype: int = 0
    offset: int = 0
    length: int = 0
    sop: int = 1
    reserved: int = 0

    @classmethod
    def from_user(cls, user):
        return cls(kind=bits(user, 1, 2), msg=bits(user, 3, 5), datatype=bits(user, 8, 6),
                   offset=bits(user, 14, 19), length=bits(user, 33, 13), sop=user & 1,
                   reserved=bits(user, 46, 18))

    def to_user(self):
        return (self.sop | self.kind << 1 | self.msg << 3 | self.datatype << 8 | self.offset << 14
                | self.length << 33 | self.reserved << 46)

    def beats(self):
        return -(-self.length // BEAT_BYTES)


@dataclass(frozen=True)
class Datatype:
    blen: int
    c1: int
    c2: int
    c3: int
    s1: int
    j1: int
    j2: int

    @classmethod
    def from_strides(cls, blen, counts, strides):
        c1, c2, c3 = counts
        s1, s2, s3 = strides
        return cls(blen, c1, c2, c3, s1, s2 - c1 * s1, s3 - c2 * s2)

    @classmethod
    def from_bits(cls, value):
        return cls(bits(value, 0, 20), bits(value, 20, 20), bits(value, 40, 20), bits(value, 60, 20),
                   signed48(bits(value, 80, 48)), signed48(bits(value, 128, 48)),
                   signed48(bits(value, 176, 48)))

    def to_bits(self):
        return (self.blen | self.c1 << 20 | self.c2 << 40 | self.c3 << 60
                | (self.s1 & ADDRESS_MASK) << 80 | (self.j1 & ADDRESS_MASK) << 128
                | (self.j2 & ADDRESS_MASK) << 176)

    def stored_bits(self):
        return self.to_bits() | (self.inc2 & ADDRESS_MASK) << 224 | (self.inc3 & ADDRESS_MASK) << 272

    @property
    def inc1(self):
        return self.s1

    @property
    def inc2(self):
        return self.s1 + self.j1

    @property
    def inc3(self):
        return self.s1 + self.j1 + self.j2

    @property
    def s2(self):
        return self.j1 + self.c1 * self.s1

    @property
    def s3(self):
        return self.j2 + self.c2 * self.s2

    @property
    def extent(self):
        return self.blen * self.c1 * self.c2 * self.c3

    def well_formed(self):
        return min(self.blen, self.c1, self.c2, self.c3) >= 1

    def byte_address(self, base, position):
        block, byte = divmod(position, self.blen)
        q1, i1 = divmod(block, self.c1)
        i3, i2 = divmod(q1, self.c2)
        return (base + i1 * self.s1 + i2 * self.s2 + i3 * self.s3 + byte) & ADDRESS_MASK


@dataclass(frozen=True)
class LoopState:
    byte: int
    i1: int
    i2: int
    i3: int
    addr: int

    @classmethod
    def origin(cls, base):
        return cls(0, 0, 0, 0, base & ADDRESS_MASK)

    @classmethod
    def from_bits(cls, value):
        return cls(bits(value, 0, 20), bits(value, 20, 20), bits(value, 40, 20), bits(value, 60, 20),
                   bits(value, 80, 48))

    def to_bits(self):
        return self.byte | self.i1 << 20 | self.i2 << 40 | self.i3 << 60 | self.addr << 80

    def fits(self, datatype):
        return (self.byte < datatype.blen and self.i1 < datatype.c1 and self.i2 < datatype.c2
                and self.i3 < datatype.c3)

    def next_block(self, datatype):
        if self.i1 + 1 < datatype.c1:
            return LoopState(0, self.i1 + 1, self.i2, self.i3, (self.addr + datatype.inc1) & ADDRESS_MASK)
        if self.i2 + 1 < datatype.c2:
            return LoopState(0, 0, self.i2 + 1, self.i3, (self.addr + datatype.inc2) & ADDRESS_MASK)
        return LoopState(0, 0, 0, self.i3 + 1, (self.addr + datatype.inc3) & ADDRESS_MASK)

    def walk(self, datatype, count):
        state = self
        while state.byte + count >= datatype.blen:
            count -= datatype.blen - state.byte
            state = state.next_block(datatype)
        return LoopState(state.byte + count, state.i1, state.i2, state.i3, state.addr)

    def fast_forward(self, datatype, remainder):
        if remainder >= SNAPSHOT_SPAN:
            raise ModelError("fast-forward remainder %d is not below 16 KiB" % remainder)
        q0, byte = divmod(self.byte + remainder, datatype.blen)
        q1, i1 = divmod(self.i1 + q0, datatype.c1)
        q2, i2 = divmod(self.i2 + q1, datatype.c2)
        if max(q0, q1, q2) >= QUOTIENT_LIMIT:
            raise ModelError("fast-forward quotient over 2^15")
        addr = self.addr + q0 * datatype.s1 + q1 * datatype.j1 + q2 * datatype.j2
        return LoopState(byte, i1, i2, self.i3 + q2, addr & ADDRESS_MASK)


# PARSER OUTPUT
@dataclass
class Packet:
    header: Header
    beats: list
    time: int

    def payload(self):
        raw = b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in self.beats)
        return raw[:self.header.length]


@dataclass
class FramingMarker:
    msg: int
    time: int


class IngressParser:
    def parse(self, beats):
        events = []
        index = 0
        while index < len(beats):
            if not beats[index].user & 1:
                index += 1
                continue
            end = index
            while not beats[end].last:
                end += 1
                if end == len(beats):
                    raise ModelError("stream ends inside a packet")
            events.extend(self.frame(beats[index:end + 1], end))
            index = end + 1
        return events

    def frame(self, received, time):
        header = Header.from_user(received[0].user)
        if header.length == 0 or header.length > MAX_PACKET_BYTES:
            return [FramingMarker(header.msg, time)]
        expected = header.beats()
        data = [beat.data for beat in received[:expected]]
        data += [0] * (expected - len(data))
        error = len(received) != expected
        for number, beat in enumerate(received[:expected]):
            error |= beat.keep != keep_rule(header.length, number)
        events = [Packet(header, data, time)]
        if error:
            events.append(FramingMarker(header.msg, time))
        return events


# HOST WRITES
@dataclass
class Piece:
    block: int
    addr: int
    length: int
    position: int


@dataclass
class WriteBeat:
    strobe: int
    data: int
    last: int


@dataclass
class Burst:
    msg: int
    addr: int
    beats: list = field(default_factory=list)
    response: int = RESP_OKAY

    @property
    def awlen(self):
        return len(self.beats) - 1

    def written_bytes(self):
        base = self.addr & ~(BEAT_BYTES - 1)
        for number, beat in enumerate(self.beats):
            for lane in range(BEAT_BYTES):
                if beat.strobe >> lane & 1:
                    yield base + number * BEAT_BYTES + lane, beat.data >> (8 * lane) & 0xFF


class SegmentWalker:
    def pieces(self, datatype, state, length):
        block = 0
        position = 0
        while position < length:
            addr = (state.addr + state.byte) & ADDRESS_MASK
            room = BEAT_BYTES - addr % BEAT_BYTES
            size = min(datatype.blen - state.byte, room, length - position)
            yield Piece(block, addr, size, position)
            position += size
            state = LoopState(state.byte + size, state.i1, state.i2, state.i3, state.addr)
            if state.byte == datatype.blen:
                state = state.next_block(datatype)
                block += 1


class BurstBuilder:
    def bursts(self, msg, pieces, payload):
        bursts = []
        block = None
        for piece in pieces:
            opens = (piece.block != block or piece.addr % PAGE_BYTES == 0
                     or len(bursts[-1].beats) == MAX_BURST_BEATS)
            if opens:
                bursts.append(Burst(msg, piece.addr))
                block = piece.block
            lane = piece.addr % BEAT_BYTES
            chunk = payload[piece.position:piece.position + piece.length]
            strobe = ((1 << piece.length) - 1) << lane
            data = int.from_bytes(chunk, "little") << (8 * lane)
            bursts[-1].beats.append(WriteBeat(strobe, data, 0))
        for burst in bursts:
            burst.beats[-1].last = 1
        return bursts


class HostMemory:
    def __init__(self, slverr_ranges=()):
        self.slverr_ranges = list(slverr_ranges)
        self.bytes = {}

    def write(self, burst):
        response = RESP_OKAY
        for addr, value in burst.written_bytes():
            self.bytes[addr] = value
            if any(low <= addr <= high for low, high in self.slverr_ranges):
                response = RESP_SLVERR
        return response


# ACCOUNTING
@dataclass
class Message:
    state: str = FREE
    status: int = ST_OK
    datatype: int = 0
    length: int = 0
    remaining: int = 0
    outstanding: int = 0
    tag: int = 0

    def record(self, msg):
        return self.tag | self.length << 96 | msg << 116 | self.status << 121


# Latency is counted in stream beats, from a packet's last beat to its done and from a completion to
# its transfer. The block's outcome must not depend on it; the case generator checks that.
class Dtu:
    def __init__(self, slverr_ranges=(), latency=0):
        self.latency = latency
        self.datatypes = [None] * DATATYPES
        self.snapshots = {}
        self.messages = [Message() for _ in range(MESSAGES)]
        self.host = HostMemory(slverr_ranges)
        self.walker = SegmentWalker()
        self.builder = BurstBuilder()
        self.bursts = []
        self.completions = []
        self.accepted = []
        self.pending = []
        self.sequence = itertools.count()

    def run(self, beats):
        for event in IngressParser().parse(beats):
            self.advance(event.time)
            if isinstance(event, FramingMarker):
                self.framing_marker(event.msg)
            else:
                self.dispatch(event)
        self.advance(float("inf"))
        return self

    # TIMED ACTIONS
    def schedule(self, time, action):
        heapq.heappush(self.pending, (time, next(self.sequence), action))

    def advance(self, time):
        while self.pending and self.pending[0][0] <= time:
            when, _, action = heapq.heappop(self.pending)
            action(when)

    # DISPATCH
    def dispatch(self, packet):
        kind = packet.header.kind
        if kind == KIND_DATA:
            self.data_packet(packet)
        elif kind == KIND_POST:
            self.post(packet)
        elif kind == KIND_DATATYPE:
            self.datatype_write(packet)
        else:
            self.snapshot_write(packet)

    def datatype_write(self, packet):
        index = packet.header.datatype
        if any(m.state != FREE and m.datatype == index for m in self.messages):
            return
        datatype = Datatype.from_bits(packet.beats[0])
        self.datatypes[index] = datatype if datatype.well_formed() else None

    def post(self, packet):
        msg = packet.header.msg
        if self.messages[msg].state != FREE:
            return
        word = packet.beats[0]
        index = bits(word, 0, 6)
        length = bits(word, 6, 20)
        status = ST_OK
        if self.datatypes[index] is None:
            status = ST_DATATYPE
        elif length == 0 or length > MAX_MESSAGE_BYTES:
            status = ST_LENGTH
            length = 0
        self.messages[msg] = Message(ACTIVE, status, index, length, length, 0, bits(word, 32, 96))
        self.check_completion(msg, packet.time)

    def snapshot_write(self, packet):
        msg = packet.header.msg
        message = self.messages[msg]
        if message.state != ACTIVE or message.status != ST_OK:
            return
        datatype = self.datatypes[message.datatype]
        group = packet.header.offset % SNAPSHOT_GROUPS
        for number, word in enumerate(packet.beats):
            if group + number >= SNAPSHOT_GROUPS:
                break
            for slot in range(4):
                snapshot = LoopState.from_bits(bits(word, 128 * slot, 128))
                if snapshot.fits(datatype):
                    self.snapshots[(msg, 4 * (group + number) + slot)] = snapshot
                elif message.status == ST_OK:
                    message.status = ST_SNAPSHOT

    def data_packet(self, packet):
        header = packet.header
        message = self.messages[header.msg]
        if message.state != ACTIVE or message.remaining <= 0:
            return
        if message.status != ST_OK:
            message.remaining -= header.length
            self.check_completion(header.msg, packet.time)
            return
        if header.offset + header.length > message.length:
            message.remaining -= header.length
            message.status = ST_BEYOND
            self.check_completion(header.msg, packet.time)
            return
        message.outstanding += 1
        datatype = self.datatypes[message.datatype]
        snapshot = self.snapshots.get((header.msg, header.offset // SNAPSHOT_SPAN))
        if snapshot is None:
            raise ModelError("message %d reads snapshot %d, never written"
                             % (header.msg, header.offset // SNAPSHOT_SPAN))
        state = snapshot.fast_forward(datatype, header.offset % SNAPSHOT_SPAN)
        pieces = self.walker.pieces(datatype, state, header.length)
        bursts = self.builder.bursts(header.msg, pieces, packet.payload())
        for burst in bursts:
            burst.response = self.host.write(burst)
        self.bursts.extend(bursts)
        self.accepted.append(packet)
        error = any(burst.response != RESP_OKAY for burst in bursts)
        done = lambda time: self.packet_done(header.msg, header.length, error, time)
        self.schedule(packet.time + self.latency, done)

    def framing_marker(self, msg):
        message = self.messages[msg]
        if message.state == ACTIVE and message.status == ST_OK:
            message.status = ST_FRAMING

    # COMPLETION TRACKER
    def packet_done(self, msg, length, error, time):
        message = self.messages[msg]
        message.remaining -= length
        message.outstanding -= 1
        if error and message.status == ST_OK:
            message.status = ST_HOST_WRITE
        self.check_completion(msg, time)

    def check_completion(self, msg, time):
        message = self.messages[msg]
        if message.state == ACTIVE and message.remaining <= 0 and message.outstanding == 0:
            message.state = COMPLETING
            self.completions.append(message.record(msg))
            self.schedule(time + self.latency, lambda when: self.release(msg))

    def release(self, msg):
        self.messages[msg].state = FREE
