"""Reference model of the Collioure-IECC engine at its ports."""

from dataclasses import dataclass, field
from enum import IntEnum

WORD_MASK = (1 << 64) - 1
BEAT_MASK = (1 << 128) - 1
ADDRESS_MASK = (1 << 40) - 1
COUNTER_MAX = 0xFFFF
BASE_LIMIT = 0x1C71C71
POISON = 0x03


# Hsiao (72,64) columns

def _columns():
    triples = [value for value in range(256) if value.bit_count() == 3]
    fives = [value for value in range(256) if value.bit_count() == 5]
    return tuple(triples + fives[:8])


COLUMNS = _columns()
CHECK_MASKS = tuple(
    sum(1 << i for i in range(64) if COLUMNS[i] >> j & 1) for j in range(8)
)
SYNDROME_TO_BIT = {column: i for i, column in enumerate(COLUMNS)}


class Outcome(IntEnum):
    OK = 0
    CORRECTED_DATA = 1
    CORRECTED_CHECK = 2
    UNCORRECTABLE = 3


class Status(IntEnum):
    OK = 0
    CORRECTED = 1
    UNCORRECTABLE = 2
    ADDRESS_ERROR = 3


OUTCOME_STATUS = {
    Outcome.OK: Status.OK,
    Outcome.CORRECTED_DATA: Status.CORRECTED,
    Outcome.CORRECTED_CHECK: Status.CORRECTED,
    Outcome.UNCORRECTABLE: Status.UNCORRECTABLE,
}


@dataclass(frozen=True)
class Decoded:
    data: int
    outcome: Outcome
    syndrome: int
    bit: int | None

    @property
    def status(self):
        return OUTCOME_STATUS[self.outcome]


def encode(data):
    check = 0
    for j, mask in enumerate(CHECK_MASKS):
        check |= ((data & mask).bit_count() & 1) << j
    return check


def syndrome(data, check):
    return check ^ encode(data)


def decode(data, check):
    value = syndrome(data, check)
    if value == 0:
        return Decoded(data, Outcome.OK, 0, None)
    if value in SYNDROME_TO_BIT:
        bit = SYNDROME_TO_BIT[value]
        return Decoded(data ^ (1 << bit), Outcome.CORRECTED_DATA, value, bit)
    if value.bit_count() == 1:
        return Decoded(data, Outcome.CORRECTED_CHECK, value, 64 + value.bit_length() - 1)
    return Decoded(data, Outcome.UNCORRECTABLE, value, None)


# Beats of two words

def split_beat(beat):
    return beat & WORD_MASK, beat >> 64 & WORD_MASK


def join_beat(low, high):
    return (high & WORD_MASK) << 64 | (low & WORD_MASK)


def encode_beat(beat):
    low, high = split_beat(beat)
    return encode(high) << 8 | encode(low)


def worse_status(*statuses):
    return Status(max(statuses))


@dataclass(frozen=True)
class DecodedBeat:
    data: int
    status: Status
    words: tuple


def decode_beat(beat, check):
    low, high = split_beat(beat)
    words = (decode(low, check & 0xFF), decode(high, check >> 8 & 0xFF))
    status = worse_status(words[0].status, words[1].status)
    return DecodedBeat(join_beat(words[0].data, words[1].data), status, words)


# Address map

def carve_base(cfg_base):
    return cfg_base << 12


def carve_end(cfg_base):
    return carve_base(cfg_base) * 9 // 8


def is_legal_base(cfg_base):
    return 0 < cfg_base < 1 << 28 and carve_base(cfg_base) * 9 <= 1 << 40


def beat_address(addr):
    return addr & ADDRESS_MASK & ~0xF


def is_address_error(addr, cfg_base):
    return beat_address(addr) >= carve_base(cfg_base)


def ecc_line_address(addr, cfg_base):
    return carve_base(cfg_base) + ((addr & ADDRESS_MASK) >> 9 << 6)


def cache_set(addr):
    return addr >> 9 & 0x1F


def cache_tag(addr):
    return addr >> 14 & ((1 << 23) - 1)


def macro_word(addr):
    return addr >> 7 & 0x3


def line_half(addr):
    return addr >> 6 & 0x1


def beat_index(addr):
    return addr >> 4 & 0x3


def check_byte_positions(addr):
    first = 8 * line_half(addr) + 2 * beat_index(addr)
    return first, first + 1


def memory_address(cfg_base, tag, set_index, word):
    return carve_base(cfg_base) + ((tag << 5 | set_index) << 6) + (word << 4)


def check_byte_address(addr, cfg_base, half):
    position = check_byte_positions(addr)[half]
    return ecc_line_address(addr, cfg_base) + 16 * macro_word(addr) + position


# Write classes

class WriteClass(IntEnum):
    EMPTY = 0
    FULL = 1
    PARTIAL = 2


def half_strobes(wstrb, half):
    return wstrb >> (8 * half) & 0xFF


def touched_halves(wstrb):
    return tuple(h for h in (0, 1) if half_strobes(wstrb, h) == 0xFF)


def write_class(wstrb):
    halves = [half_strobes(wstrb, h) for h in (0, 1)]
    if any(strobes not in (0x00, 0xFF) for strobes in halves):
        return WriteClass.PARTIAL
    if wstrb == 0:
        return WriteClass.EMPTY
    return WriteClass.FULL


def merge_mask(addr, halves):
    first = 2 * beat_index(addr)
    mask = 0
    for h in halves:
        mask |= 1 << (first + h)
    return mask


def strobe_bits(wstrb):
    bits = 0
    for k in range(16):
        if wstrb >> k & 1:
            bits |= 0xFF << (8 * k)
    return bits


def merge_bytes(old, new, wstrb):
    bits = strobe_bits(wstrb)
    return (old & ~bits | new & bits) & BEAT_MASK


# Read-modify-write

@dataclass(frozen=True)
class Merged:
    data: int
    check: int
    old: DecodedBeat
    poisoned: tuple


def rmw_merge(old_data, old_check, new_data, wstrb):
    old = decode_beat(old_data, old_check)
    data = merge_bytes(old.data, new_data, wstrb)
    check = encode_beat(data)
    poisoned = []
    for h in (0, 1):
        if old.words[h].outcome == Outcome.UNCORRECTABLE and half_strobes(wstrb, h) != 0xFF:
            check ^= POISON << (8 * h)
            poisoned.append(h)
    return Merged(data, check, old, tuple(poisoned))


# Channel behaviour

@dataclass(frozen=True)
class ControllerBeat:
    write: bool
    addr: int
    data: int
    strobes: int


@dataclass(frozen=True)
class ReadResponse:
    data: int | None
    status: Status | None


class PortClosed(Exception):
    pass


REGISTER_OFFSETS = {
    0x00: "CTRL",
    0x04: "CARVE_BASE",
    0x08: "STATUS",
    0x0C: "CORR_COUNT",
    0x10: "UNCORR_COUNT",
    0x14: "ADDR_ERR_COUNT",
    0x18: "FAIL_ADDR",
    0x1C: "FAIL_INFO",
}


@dataclass
class Channel:
    dram: dict = field(default_factory=dict)
    unflushed: set = field(default_factory=set)
    uncertain: set = field(default_factory=set)

    def __post_init__(self):
        self.reset_registers()

    def reset_registers(self):
        self.enable = False
        self.cfg_base = 0
        self.corr_count = 0
        self.uncorr_count = 0
        self.addr_err_count = 0
        self.fail_valid = False
        self.fail_kind = 0
        self.fail_addr = 0
        self.spurious = False
        self.bank_valid = False

    # DRAM image

    def dram_beat(self, addr):
        return self.dram.get(beat_address(addr), 0)

    def dram_write(self, addr, data, wstrb=0xFFFF):
        key = beat_address(addr)
        self.dram[key] = merge_bytes(self.dram.get(key, 0), data, wstrb)

    def _check_byte(self, addr, half):
        location = check_byte_address(addr, self.cfg_base, half)
        return self.dram_beat(location) >> (8 * (location & 0xF)) & 0xFF

    def _set_check_byte(self, addr, half, value):
        location = check_byte_address(addr, self.cfg_base, half)
        self.dram_write(location, value << (8 * (location & 0xF)), 1 << (location & 0xF))

    def stored_check(self, addr):
        return self._check_byte(addr, 1) << 8 | self._check_byte(addr, 0)

    def _store_check(self, addr, check, halves):
        for h in halves:
            self._set_check_byte(addr, h, check >> (8 * h) & 0xFF)
            self.unflushed.add((beat_address(addr), h))
            self.uncertain.discard((beat_address(addr), h))

    # The carve-out is kept as if the cache wrote through. A back-door
    # preload bypasses the bank, so it must only touch lines the bank does
    # not hold (before enable, or after a flush or an mclk reset).
    def preload(self, addr, data):
        self.dram_write(addr, data)
        check = encode_beat(data)
        for h in (0, 1):
            self._set_check_byte(addr, h, check >> (8 * h) & 0xFF)
            self.uncertain.discard((beat_address(addr), h))

    def corrupt(self, addr, data_flip=0, check_flip=0):
        key = beat_address(addr)
        self.dram[key] = self.dram.get(key, 0) ^ (data_flip & BEAT_MASK)
        for h in (0, 1):
            flip = check_flip >> (8 * h) & 0xFF
            if flip:
                self._set_check_byte(addr, h, self._check_byte(addr, h) ^ flip)

    def _is_uncertain(self, addr):
        key = beat_address(addr)
        return (key, 0) in self.uncertain or (key, 1) in self.uncertain

    # Error log and counters

    def _count_status(self, status, addr):
        if status == Status.CORRECTED:
            self.corr_count = min(self.corr_count + 1, COUNTER_MAX)
        elif status == Status.UNCORRECTABLE:
            self.uncorr_count = min(self.uncorr_count + 1, COUNTER_MAX)
        elif status == Status.ADDRESS_ERROR:
            self.addr_err_count = min(self.addr_err_count + 1, COUNTER_MAX)
        if status != Status.OK and not self.fail_valid:
            self.fail_valid = True
            self.fail_kind = int(status)
            self.fail_addr = beat_address(addr)

    # Fabric port

    def _require_open(self):
        if not self.enable:
            raise PortClosed("fab_req_ready is low while the channel is disabled")

    def read(self, addr, flip=0):
        self._require_open()
        if is_address_error(addr, self.cfg_base):
            self._count_status(Status.ADDRESS_ERROR, addr)
            return ReadResponse(0, Status.ADDRESS_ERROR), []
        self.bank_valid = True
        issued = [ControllerBeat(False, beat_address(addr), 0, 0)]
        if self._is_uncertain(addr):
            return ReadResponse(None, None), issued
        raw = self.dram_beat(addr) ^ (flip & BEAT_MASK)
        result = decode_beat(raw, self.stored_check(addr))
        self._count_status(result.status, addr)
        return ReadResponse(result.data, result.status), issued

    def write(self, addr, data, wstrb, flip=0):
        self._require_open()
        if is_address_error(addr, self.cfg_base):
            self._count_status(Status.ADDRESS_ERROR, addr)
            return []
        self.bank_valid = True
        address = beat_address(addr)

        if write_class(wstrb) != WriteClass.PARTIAL:
            self.dram_write(address, data, wstrb)
            self._store_check(address, encode_beat(data), touched_halves(wstrb))
            return [ControllerBeat(True, address, data & BEAT_MASK, wstrb)]

        # An uncertain old beat leaves the merged beat uncertain, and its
        # error events are not predicted either.
        issued = [ControllerBeat(False, address, 0, 0)]
        uncertain = self._is_uncertain(address)
        raw = self.dram_beat(address) ^ (flip & BEAT_MASK)
        merged = rmw_merge(raw, self.stored_check(address), data, wstrb)
        if not uncertain:
            self._count_status(merged.old.status, address)
        self.dram_write(address, merged.data)
        self._store_check(address, merged.check, (0, 1))
        if uncertain:
            self.uncertain.update({(address, 0), (address, 1)})
        issued.append(ControllerBeat(True, address, merged.data, 0xFFFF))
        return issued

    def spurious_response(self):
        self.spurious = True

    # Flush and mclk reset

    def flush(self):
        self.unflushed.clear()
        self.bank_valid = False

    def mclk_reset(self):
        self.uncertain |= self.unflushed
        self.unflushed = set()
        self.reset_registers()

    # Registers

    def register_read(self, offset):
        name = REGISTER_OFFSETS[offset & 0x1C]
        if name == "CTRL":
            return int(self.enable)
        if name == "CARVE_BASE":
            return self.cfg_base
        if name == "STATUS":
            return int(self.enable) | int(self.spurious) << 3 | int(self.bank_valid) << 4
        if name == "CORR_COUNT":
            return self.corr_count
        if name == "UNCORR_COUNT":
            return self.uncorr_count
        if name == "ADDR_ERR_COUNT":
            return self.addr_err_count
        # The log's fields read 0 while it is empty
        if not self.fail_valid:
            return 0
        if name == "FAIL_ADDR":
            return self.fail_addr & 0xFFFFFFFF
        return self.fail_addr >> 32 & 0xFF | self.fail_kind << 8 | 1 << 31

    def register_write(self, offset, value):
        name = REGISTER_OFFSETS[offset & 0x1C]
        if name == "CTRL":
            enable = bool(value & 1)
            if enable and self.cfg_base == 0:
                return True
            self.enable = enable
            if value & 2:
                self.flush()
        elif name == "CARVE_BASE":
            base = value & 0xFFFFFFF
            if self.enable or self.bank_valid or not is_legal_base(base):
                return True
            self.cfg_base = base
        elif name == "STATUS":
            if value & 1 << 3:
                self.spurious = False
        elif name == "CORR_COUNT":
            self.corr_count = 0
        elif name == "UNCORR_COUNT":
            self.uncorr_count = 0
        elif name == "ADDR_ERR_COUNT":
            self.addr_err_count = 0
        elif name == "FAIL_INFO":
            if value & 1 << 31:
                self.fail_valid = False
        return False


CHANNELS = 8
CHANNEL_STRIDE = 0x20


@dataclass
class Engine:
    channels: list = field(default_factory=lambda: [Channel() for _ in range(CHANNELS)])
    mclk_in_reset: bool = False

    def _decode(self, paddr):
        paddr &= 0xFFF
        if paddr >= CHANNELS * CHANNEL_STRIDE:
            return None
        return self.channels[paddr // CHANNEL_STRIDE], paddr % CHANNEL_STRIDE

    def apb_read(self, paddr):
        target = self._decode(paddr)
        if target is None or self.mclk_in_reset:
            return 0, True
        channel, offset = target
        return channel.register_read(offset), False

    def apb_write(self, paddr, value):
        target = self._decode(paddr)
        if target is None or self.mclk_in_reset:
            return True
        channel, offset = target
        return channel.register_write(offset, value & 0xFFFFFFFF)

    def mclk_reset(self):
        for channel in self.channels:
            channel.mclk_reset()
