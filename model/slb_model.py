from dataclasses import dataclass

# flow hash
HASH_KEY = int(
    "2829b003210108082a115c70220081481b04001206001604f123311911a148000424e860"
    "06446924300810041142d4d122",
    16,
)
TUPLE_BITS = 296
HASH_BITS = 103
HASH_MASK = (1 << HASH_BITS) - 1
TUPLE_MASK = (1 << TUPLE_BITS) - 1


def hash_rows(key=HASH_KEY):
    return [(key >> i) & HASH_MASK for i in range(TUPLE_BITS)]


def byte_tables(rows):
    tables = []
    for byte in range(TUPLE_BITS // 8):
        table = [0] * 256
        for value in range(1, 256):
            low = value & -value
            bit = low.bit_length() - 1
            table[value] = table[value ^ low] ^ rows[8 * byte + bit]
        tables.append(table)
    return tables


_TABLES = byte_tables(hash_rows())


def toeplitz(tuple_bits, tables=None):
    tables = tables or _TABLES
    result = 0
    value = tuple_bits & TUPLE_MASK
    byte = 0
    while value:
        if value & 0xFF:
            result ^= tables[byte][value & 0xFF]
        value >>= 8
        byte += 1
    return result


def toeplitz_by_definition(tuple_bits, key=HASH_KEY):
    result = 0
    for j in range(HASH_BITS):
        parity = 0
        for i in range(TUPLE_BITS):
            parity ^= ((tuple_bits >> i) & 1) & ((key >> (i + j)) & 1)
        result |= parity << j
    return result


@dataclass(frozen=True)
class FlowIndex:
    bank: int
    bucket: int
    tag: int
    hazard_tag: int
    map_index: int

    @property
    def connection(self):
        return (self.bank, self.bucket, self.tag)


def split_hash(value):
    return FlowIndex(
        bank=value & 0x7,
        bucket=(value >> 3) & 0xFF,
        tag=(value >> 11) & ((1 << 48) - 1),
        hazard_tag=(value >> 59) & 0xFFFFFFFF,
        map_index=(value >> 91) & 0xFFF,
    )


def flow_index(tuple_bits):
    return split_hash(toeplitz(tuple_bits))


# cookie
MASK32 = 0xFFFFFFFF
ROTATIONS = (7, 12, 19, 25)


def rotl(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def cookie_words(tuple_bits, slot, mss_code):
    words = [(tuple_bits >> (32 * j)) & MASK32 for j in range(8)]
    source_port = (tuple_bits >> 256) & 0xFFFF
    destination_port = (tuple_bits >> 272) & 0xFFFF
    protocol = (tuple_bits >> 288) & 0xFF
    words.append((source_port << 16) | destination_port)
    words.append((protocol << 24) | ((slot & 0x1F) << 19) | ((mss_code & 0x7) << 16))
    return words


def cookie_state(tuple_bits, slot, mss_code, secret, rounds=4):
    s = [(secret >> (32 * j)) & MASK32 for j in range(4)]
    w = cookie_words(tuple_bits, slot, mss_code)
    x = [w[j] ^ s[j % 4] for j in range(8)]
    x[0] ^= w[8]
    x[1] ^= w[9]
    for r in range(1, rounds + 1):
        amount = ROTATIONS[r - 1]
        x = [
            rotl((x[j] + x[(j + 1) % 8]) & MASK32, amount) ^ x[(j + 3) % 8] ^ s[(j + r) % 4]
            for j in range(8)
        ]
    return x


def cookie_mac(tuple_bits, slot, mss_code, secret):
    folded = 0
    for word in cookie_state(tuple_bits, slot, mss_code, secret):
        folded ^= word
    return folded & 0xFFFFFF


def make_cookie(tuple_bits, slot, mss_code, secret):
    mac = cookie_mac(tuple_bits, slot, mss_code, secret)
    return ((slot & 0x1F) << 27) | ((mss_code & 0x7) << 24) | mac


# descriptor and decision formats
FORWARD = 0
SYN_ACK = 1
STEER = 2
DROP = 3

TCP = 6


@dataclass
class Descriptor:
    src_addr: int
    dst_addr: int
    src_port: int
    dst_port: int
    protocol: int = TCP
    syn: bool = False
    ack: bool = False
    fin: bool = False
    rst: bool = False
    ipv6: bool = False
    mss_code: int = 0
    seq: int = 0
    ack_number: int = 0
    handle: int = 0

    @property
    def tuple_bits(self):
        return (
            (self.src_addr & ((1 << 128) - 1))
            | (self.dst_addr & ((1 << 128) - 1)) << 128
            | (self.src_port & 0xFFFF) << 256
            | (self.dst_port & 0xFFFF) << 272
            | (self.protocol & 0xFF) << 288
        )

    def pack(self):
        return (
            self.tuple_bits
            | int(self.syn) << 296
            | int(self.ack) << 297
            | int(self.fin) << 298
            | int(self.rst) << 299
            | int(self.ipv6) << 300
            | (self.mss_code & 0x7) << 301
            | (self.seq & MASK32) << 304
            | (self.ack_number & MASK32) << 336
            | (self.handle & 0xFFFF) << 368
        )

    @classmethod
    def unpack(cls, value):
        return cls(
            src_addr=value & ((1 << 128) - 1),
            dst_addr=(value >> 128) & ((1 << 128) - 1),
            src_port=(value >> 256) & 0xFFFF,
            dst_port=(value >> 272) & 0xFFFF,
            protocol=(value >> 288) & 0xFF,
            syn=bool((value >> 296) & 1),
            ack=bool((value >> 297) & 1),
            fin=bool((value >> 298) & 1),
            rst=bool((value >> 299) & 1),
            ipv6=bool((value >> 300) & 1),
            mss_code=(value >> 301) & 0x7,
            seq=(value >> 304) & MASK32,
            ack_number=(value >> 336) & MASK32,
            handle=(value >> 368) & 0xFFFF,
        )

    @classmethod
    def from_tuple(cls, tuple_bits, **flags):
        fields = cls.unpack(tuple_bits & TUPLE_MASK)
        for name, value in flags.items():
            setattr(fields, name, value)
        return fields


@dataclass
class Decision:
    handle: int = 0
    engine: int = 0
    action: int = FORWARD
    cookie: int = 0
    bank: int = 0
    bucket: int = 0
    way: int = 0
    hit: bool = False
    installed: bool = False
    released: bool = False
    unvalidated: bool = False
    full: bool = False
    closed: bool = False

    def pack(self):
        return (
            (self.handle & 0xFFFF)
            | (self.engine & 0xFF) << 16
            | (self.action & 0x3) << 24
            | (self.cookie & MASK32) << 26
            | (self.bank & 0x7) << 58
            | (self.bucket & 0xFF) << 61
            | (self.way & 0x3) << 69
            | int(self.hit) << 71
            | int(self.installed) << 72
            | int(self.released) << 73
            | int(self.unvalidated) << 74
            | int(self.full) << 75
            | int(self.closed) << 76
        )

    @classmethod
    def unpack(cls, value):
        return cls(
            handle=value & 0xFFFF,
            engine=(value >> 16) & 0xFF,
            action=(value >> 24) & 0x3,
            cookie=(value >> 26) & MASK32,
            bank=(value >> 58) & 0x7,
            bucket=(value >> 61) & 0xFF,
            way=(value >> 69) & 0x3,
            hit=bool((value >> 71) & 1),
            installed=bool((value >> 72) & 1),
            released=bool((value >> 73) & 1),
            unvalidated=bool((value >> 74) & 1),
            full=bool((value >> 75) & 1),
            closed=bool((value >> 76) & 1),
        )


# registers and commands
ID_VALUE = 0x534C4201

REG_ID = 0x000
REG_STATUS = 0x004
REG_CONTROL = 0x008
REG_COMMAND = 0x00C
REG_DATA = (0x010, 0x014, 0x018, 0x01C)
REG_TIME = 0x020
REG_COUNT = tuple(0x040 + 4 * k for k in range(8))

MAP_WRITE = 1
MAP_SWAP = 2
KEY_STAGE = 3
SLOT_ADVANCE = 4
EPOCH_ADVANCE = 5
SNAPSHOT = 6
KEY_LOAD = 7
OPCODES = (MAP_WRITE, MAP_SWAP, KEY_STAGE, SLOT_ADVANCE, EPOCH_ADVANCE, SNAPSHOT, KEY_LOAD)

COUNTER_NAMES = (
    "accepted", "sent", "forwards", "syn_acks", "steers", "drops", "installs", "parks",
)

# entry states
FREE = 0
OPEN = 1
CLOSING = 2
UNUSED = 3

BANKS = 8
BUCKETS = 256
WAYS = 4
MAP_ENTRIES = 4096


@dataclass(frozen=True)
class Entry:
    tag: int = 0
    engine: int = 0
    state: int = FREE
    age: int = 0

    @property
    def valid(self):
        return self.state in (OPEN, CLOSING)


EMPTY = Entry()


class SlbModel:
    def __init__(self):
        self.entries = [EMPTY] * (BANKS * BUCKETS * WAYS)
        self.overflow = [False] * (BANKS * BUCKETS)
        self.maps = [[None] * MAP_ENTRIES, [None] * MAP_ENTRIES]
        self.active_map = 0
        self.keys = [0, 0]
        self.staged_key = 0
        self.armed = False
        self.slot = 0
        self.epoch = 0
        self.timeout = 0
        self.enable = False
        self.counters = [0] * len(COUNTER_NAMES)
        self.snapshot_counters = [0] * len(COUNTER_NAMES)

    def copy(self):
        other = SlbModel.__new__(SlbModel)
        other.entries = list(self.entries)
        other.overflow = list(self.overflow)
        other.maps = [list(self.maps[0]), list(self.maps[1])]
        other.active_map = self.active_map
        other.keys = list(self.keys)
        other.staged_key = self.staged_key
        other.armed = self.armed
        other.slot = self.slot
        other.epoch = self.epoch
        other.timeout = self.timeout
        other.enable = self.enable
        other.counters = list(self.counters)
        other.snapshot_counters = list(self.snapshot_counters)
        return other

    # commands
    def command(self, opcode, address=0, key_select=0, data=0):
        if opcode == MAP_WRITE:
            shadow = self.maps[self.active_map ^ 1]
            for lane in range(16):
                shadow[16 * address + lane] = (data >> (8 * lane)) & 0xFF
        elif opcode == MAP_SWAP:
            self.active_map ^= 1
        elif opcode == KEY_STAGE:
            self.staged_key = data
            self.armed = True
        elif opcode == SLOT_ADVANCE:
            self.slot = (self.slot + 1) & 0x1F
            if self.armed:
                # the armed secret replaces the one of the slot two behind, which has the
                # new slot's parity, so the previous slot keeps its secret
                self.keys[self.slot & 1] = self.staged_key
                self.armed = False
        elif opcode == EPOCH_ADVANCE:
            self.epoch = (self.epoch + 1) & 0x1F
        elif opcode == SNAPSHOT:
            self.snapshot_counters = list(self.counters)
        elif opcode == KEY_LOAD:
            self.keys[key_select & 1] = data
        else:
            raise ValueError(f"opcode {opcode} is not a command")

    def control(self, value):
        self.enable = bool(value & 1)
        self.timeout = (value >> 8) & 0x1F

    @property
    def time_register(self):
        return self.slot | self.epoch << 8 | self.active_map << 16 | int(self.armed) << 17

    # lookups
    def map_engine(self, map_index):
        engine = self.maps[self.active_map][map_index]
        if engine is None:
            raise ValueError(f"map entry {map_index} of the active map was never written")
        return engine

    def bucket_entries(self, bank, bucket):
        base = (bank * BUCKETS + bucket) * WAYS
        return self.entries[base:base + WAYS]

    def set_entry(self, bank, bucket, way, entry):
        self.entries[(bank * BUCKETS + bucket) * WAYS + way] = entry

    def expired(self, entry):
        if self.timeout == 0 or entry.state != OPEN:
            return False
        return ((self.epoch - entry.age) & 0x1F) >= self.timeout

    def usable(self, entry):
        return entry.state in (FREE, UNUSED, CLOSING) or self.expired(entry)

    def find(self, index):
        for way, entry in enumerate(self.bucket_entries(index.bank, index.bucket)):
            if entry.valid and entry.tag == index.tag:
                return way
        return None

    def cookie_for(self, tuple_bits, slot, mss_code):
        return make_cookie(tuple_bits, slot, mss_code, self.keys[slot & 1])

    def cookie_valid(self, tuple_bits, ack_number):
        candidate = (ack_number - 1) & MASK32
        slot = candidate >> 27
        mss_code = (candidate >> 24) & 0x7
        if slot not in (self.slot, (self.slot - 1) & 0x1F):
            return False
        return candidate == self.cookie_for(tuple_bits, slot, mss_code)

    # descriptors are decided in acceptance order with no notion of cycles, so
    # parking is not modelled and the released flag is always 0
    def decide(self, descriptor):
        decision = self._decide(descriptor)
        self._count(decision)
        return decision

    def _count(self, decision):
        counts = self.counters
        counts[0] += 1
        counts[1] += 1
        counts[2 + decision.action] += 1
        counts[6] += int(decision.installed)

    def _decide(self, descriptor):
        tuple_bits = descriptor.tuple_bits
        index = flow_index(tuple_bits)
        handle = descriptor.handle
        bucket_number = index.bank * BUCKETS + index.bucket

        if descriptor.protocol != TCP:
            return Decision(handle=handle, engine=self.map_engine(index.map_index), action=STEER)

        way = self.find(index)
        if way is not None:
            entry = self.bucket_entries(index.bank, index.bucket)[way]
            state = entry.state
            closed = False
            if descriptor.rst:
                state = FREE
                closed = True
            elif descriptor.fin and entry.state == OPEN:
                state = CLOSING
                closed = True
            self.set_entry(index.bank, index.bucket, way,
                           Entry(entry.tag, entry.engine, state, self.epoch))
            return Decision(handle=handle, engine=entry.engine, action=FORWARD,
                            bank=index.bank, bucket=index.bucket, way=way,
                            hit=True, closed=closed)

        if descriptor.syn and not descriptor.ack:
            cookie = self.cookie_for(tuple_bits, self.slot, descriptor.mss_code)
            return Decision(handle=handle, action=SYN_ACK, cookie=cookie)

        pure_ack = descriptor.ack and not (descriptor.syn or descriptor.fin or descriptor.rst)
        if pure_ack and self.cookie_valid(tuple_bits, descriptor.ack_number):
            engine = self.map_engine(index.map_index)
            entries = self.bucket_entries(index.bank, index.bucket)
            usable = [w for w, entry in enumerate(entries) if self.usable(entry)]
            if not usable:
                self.overflow[bucket_number] = True
                return Decision(handle=handle, engine=engine, action=STEER, full=True)
            if len(usable) == WAYS:
                self.overflow[bucket_number] = False
            self.set_entry(index.bank, index.bucket, usable[0],
                           Entry(index.tag, engine, OPEN, self.epoch))
            return Decision(handle=handle, engine=engine, action=FORWARD,
                            bank=index.bank, bucket=index.bucket, way=usable[0],
                            installed=True)

        if self.overflow[bucket_number]:
            return Decision(handle=handle, engine=self.map_engine(index.map_index),
                            action=STEER, unvalidated=True)
        return Decision(handle=handle, action=DROP)
