import functools

ELEMENTS = 64
SETS = 256
BAG_LIMIT = 65536
BEATS = 3
BEAT_BITS = 512
ADDRESS_MASK = (1 << 40) - 1
SUM_MASK = (1 << 24) - 1
COUNTER_MASK = (1 << 48) - 1
WORD_MASK = (1 << 32) - 1

READ_ERR = 1 << 0
TLAST_ERR = 1 << 1
SIZE_ERR = 1 << 2
OFFSET_ERR = 1 << 3

BASE_LO = 0x00
BASE_HI = 0x04
STRIDE = 0x08
MISS_CAP = 0x0C
STATUS = 0x10
READ_ERR_COUNT = 0x14
TLAST_ERR_COUNT = 0x18
LOOKUP_LO = 0x20
LOOKUP_HI = 0x24
MISS_LO = 0x28
MISS_HI = 0x2C
READ_LO = 0x30
READ_HI = 0x34


class TimingDependent(Exception):
    pass


def row_address(base, stride, index):
    return (base + index * stride * 64) & ADDRESS_MASK


@functools.lru_cache(maxsize=65536)
def row_bytes(address, pattern):
    if pattern == 1:
        return (0x80,) * ELEMENTS
    if pattern == 2:
        return (0x7F,) * ELEMENTS
    if pattern != 0:
        raise ValueError(f"unknown row pattern {pattern}")
    number = (address >> 6) & WORD_MASK
    row = []
    for j in range(ELEMENTS):
        value = (number * 0x9E3779B1 + j * 0x85EBCA77) & WORD_MASK
        value ^= value >> 15
        row.append(value & 0xFF)
    return tuple(row)


@functools.lru_cache(maxsize=65536)
def row_elements(address, pattern):
    return tuple(byte - 256 if byte & 0x80 else byte for byte in row_bytes(address, pattern))


def beat_indices(keep, data):
    indices = []
    if keep & 0x01:
        indices.append(data & WORD_MASK)
    if keep & 0x10:
        indices.append((data >> 32) & WORD_MASK)
    return indices


def split_batches(beats):
    batches = []
    current = []
    for beat in beats:
        current.append(beat[1:])
        if beat[0]:
            batches.append(current)
            current = []
    if current:
        raise ValueError("stream ends without TLAST")
    return batches


class Vector:
    def __init__(self, elements, marked):
        self.elements = [element & SUM_MASK for element in elements]
        self.marked = marked

    def value(self):
        total = 0
        for k, element in enumerate(self.elements):
            total |= element << (24 * k)
        return total

    def beats(self):
        value = self.value()
        mask = (1 << BEAT_BITS) - 1
        return [(int(self.marked), int(b == BEATS - 1), (value >> (BEAT_BITS * b)) & mask)
                for b in range(BEATS)]

    def __eq__(self, other):
        return self.elements == other.elements and self.marked == other.marked

    def __repr__(self):
        return f"Vector({self.elements!r}, marked={self.marked})"


class Ebp:
    def __init__(self, pattern=0, error_addresses=()):
        self.pattern = pattern
        self.error_addresses = frozenset(address & ADDRESS_MASK for address in error_addresses)
        self.reset()

    def reset(self):
        self.base = 0
        self.held_low = 0
        self.stride = 1
        self.miss_cap = 32
        self.status = 0
        self.lookups = 0
        self.misses = 0
        self.read_errors = 0
        self.tlast_errors = 0
        self.snapshots = {LOOKUP_HI: 0, MISS_HI: 0, READ_HI: 0}
        self.valid = [False] * SETS
        self.tags = [0] * SETS
        self.table = 0
        self.fetched = set()
        self.error_sets = set()
        self.miss_exact = True
        self.read_exact = True
        self.read_err_exact = True

    # registers

    def write(self, address, value):
        address &= 0xFC
        value &= WORD_MASK
        if address == BASE_LO:
            self.held_low = value & 0xFFFFFFC0
        elif address == BASE_HI:
            self.base = ((value & 0xFF) << 32) | self.held_low
            self._change_table()
        elif address == STRIDE:
            self.stride = value & 0xFFFF
            self._change_table()
        elif address == MISS_CAP:
            self.miss_cap = min(max(value & 0x3F, 1), 32)
        elif address == STATUS:
            self.status &= ~value & 0xF

    def read(self, address):
        address &= 0xFC
        if address == BASE_LO:
            return self.base & 0xFFFFFFC0
        if address == BASE_HI:
            return self.base >> 32
        if address == STRIDE:
            return self.stride
        if address == MISS_CAP:
            return self.miss_cap
        if address == STATUS:
            return self.status
        if address == READ_ERR_COUNT:
            return self.exact("read_err_count")
        if address == TLAST_ERR_COUNT:
            return self.tlast_errors
        counters = {LOOKUP_LO: "lookup", MISS_LO: "miss", READ_LO: "read"}
        if address in counters:
            value = self.exact(counters[address])
            self.snapshots[address + 4] = value >> 32
            return value & WORD_MASK
        if address in self.snapshots:
            return self.snapshots[address]
        return 0

    def _change_table(self):
        self.valid = [False] * SETS
        self.table += 1

    # figures after traffic

    def counts(self):
        return {
            "lookup": self.lookups & COUNTER_MASK,
            "miss": self.misses & COUNTER_MASK if self.miss_exact else None,
            "read": self.misses & COUNTER_MASK if self.read_exact else None,
            "status": self.status,
            "read_err_count": self.read_errors & WORD_MASK if self.read_err_exact else None,
            "tlast_err_count": self.tlast_errors & WORD_MASK,
        }

    def exact(self, name):
        value = self.counts()[name]
        if value is None:
            raise TimingDependent(f"{name} depends on the timing of the read responses")
        return value

    # cache

    def _lookup(self, index, address):
        self.lookups += 1
        number = index & 0xFF
        tag = index >> 8
        error = address in self.error_addresses
        hit = self.valid[number] and self.tags[number] == tag

        # an error response clears the valid bit when it arrives, so a hit in a
        # set that has held an error row may turn into a miss and a new read
        if hit and number in self.error_sets:
            self.miss_exact = False
            if error:
                self.read_err_exact = False

        if not hit:
            self.misses += 1
            self.valid[number] = True
            self.tags[number] = tag
            key = (self.table, address)
            if key in self.fetched:
                self.read_exact = False
                if error:
                    self.read_err_exact = False
            self.fetched.add(key)
            if error:
                self.read_errors += 1

        if error:
            self.error_sets.add(number)
            self.status |= READ_ERR
            self.read_exact = False
        return error

    # pooling

    def _pool(self, bag):
        sums = [0] * ELEMENTS
        marked = len(bag) > BAG_LIMIT
        if marked:
            self.status |= SIZE_ERR
        uses = {}
        for index in bag:
            address = row_address(self.base, self.stride, index)
            if self._lookup(index, address):
                marked = True
            uses[address] = uses.get(address, 0) + 1
        for address, count in uses.items():
            for k, element in enumerate(row_elements(address, self.pattern)):
                sums[k] += count * element
        return Vector(sums, marked)

    def batch(self, offsets, beats):
        indices = []
        for keep, data in beats:
            indices.extend(beat_indices(keep, data))
        count = len(indices)

        vectors = []
        position = 0
        truncated = False
        for offset in offsets:
            if offset < position:
                self.status |= OFFSET_ERR
                vectors.append(Vector([0] * ELEMENTS, True))
                continue
            vector = self._pool(indices[position:min(offset, count)])
            position = offset
            if offset > count:
                vector.marked = True
                vectors.append(vector)
                truncated = True
                break
            vectors.append(vector)

        if truncated or position < count:
            self.tlast_errors += 1
            self.status |= TLAST_ERR
        return vectors

    def run(self, offset_beats, index_beats):
        offset_batches = split_batches(offset_beats)
        index_batches = split_batches(index_beats)
        if len(offset_batches) != len(index_batches):
            raise ValueError("the streams hold different numbers of batches")
        vectors = []
        for offsets, beats in zip(offset_batches, index_batches):
            vectors.extend(self.batch([offset for (offset,) in offsets], beats))
        return vectors
