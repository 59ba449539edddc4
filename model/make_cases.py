#!/usr/bin/env python3
import os
import shutil
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ebp_model import Ebp, row_address

CASES_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
SEED = 0x5EED_EB9
MASK64 = (1 << 64) - 1


class Sequence:
    # splitmix64, so the cases do not change with the python version
    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
        return value ^ (value >> 31)

    def below(self, limit):
        return self.next() % limit

    def pick(self, items):
        return items[self.below(len(items))]

    def chance(self, percent):
        return self.below(100) < percent


class Case:
    def __init__(self, title, summary, base=0, stride=1, pattern=0, errors=(), exact=None):
        self.title = title
        self.summary = summary
        self.base = base
        self.stride = stride
        self.pattern = pattern
        self.errors = list(errors)
        if exact is None:
            exact = () if errors else ("miss", "read_err_count")
        self.exact = exact
        self.offset_beats = []
        self.index_beats = []
        self.random = None

    def address(self, index):
        return row_address(self.base, self.stride, index)

    def junk(self):
        return self.random.next() & 0xFFFFFFFF

    def beat(self, keep, first=None, second=None):
        low = self.junk() if first is None else first
        high = self.junk() if second is None else second
        return (keep, (high << 32) | low)

    def pack(self, indices):
        beats = []
        for position in range(0, len(indices) - 1, 2):
            beats.append(self.beat(0xFF, indices[position], indices[position + 1]))
        if len(indices) % 2:
            beats.append(self.beat(0x0F, indices[-1]))
        if not beats:
            beats.append(self.beat(0x00))
        return beats

    def batch(self, offsets, indices=None, beats=None):
        if beats is None:
            beats = self.pack(indices)
        for position, offset in enumerate(offsets):
            self.offset_beats.append((int(position == len(offsets) - 1), offset))
        for position, (keep, data) in enumerate(beats):
            self.index_beats.append((int(position == len(beats) - 1), keep, data))

    def bags(self, sizes, draw):
        offsets = []
        indices = []
        for size in sizes:
            indices.extend(draw() for _ in range(size))
            offsets.append(len(indices))
        self.batch(offsets, indices)


def ends(sizes):
    offsets = []
    total = 0
    for size in sizes:
        total += size
        offsets.append(total)
    return offsets


# case contents

def basic(case):
    hot = [case.random.below(4096) for _ in range(24)]

    def draw():
        if case.random.chance(30):
            return case.random.pick(hot)
        return case.random.below(4096)

    for number in range(3):
        sizes = [case.random.below(41) for _ in range(4 + case.random.below(3))]
        if number == 0:
            sizes[0] = 40
            sizes[2] = 0
        case.bags(sizes, draw)


def conflicts(case):
    case.batch(ends([2, 1, 3, 1, 4]), [0x100, 0x100, 0x300, 0x300, 0x300, 0x300, 0x100,
                                       0x100, 0x300, 0x100, 0x300])
    case.batch(ends([3, 1, 2]), [0x100, 0x200, 0x300, 0x300, 0x200, 0x100])
    case.batch(ends([3, 2, 2]), [0x1205, 0x3405, 0x1205, 0x1205, 0x3405, 0x3405, 0x3405])
    case.batch(ends([2, 3, 3]), [0x0FF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFF00, 0x000, 0x000,
                                 0xFFFFFF00, 0x0FF])

    tags = [case.random.below(1 << 24) for _ in range(6)]
    sequence = [(tag << 8) | 0x5A for tag in tags]
    sequence += sequence[::-1] + [sequence[0]] * 3
    case.batch(ends([5, 5, 5]), sequence)

    shared = [case.random.below(1 << 16) for _ in range(8)]
    indices = [case.random.pick(shared) for _ in range(40)]
    case.batch(ends([9, 1, 13, 17]), indices)


def empty_bags(case):
    indices = [case.random.below(1 << 20) for _ in range(40)]
    case.batch([0, 0, 3, 3, 5, 5, 5, 9], indices[:9])
    case.batch([0, 0, 0], [])
    case.batch([0], [])
    case.batch([2], indices[9:11])
    case.batch([0, 0, 0, 0, 0], beats=[case.beat(0x00, 0x0, 0x0)])
    case.batch([1, 1, 4, 4, 7], indices[11:18])
    case.batch([0], [])
    case.batch([0, 22], indices[18:40])


def keep_patterns(case):
    indices = iter(range(0x7000, 0x7100))
    nothing = None

    def index():
        return next(indices)

    beats = [
        case.beat(0x0F, index()),
        case.beat(0x01, index()),
        case.beat(0xF0, nothing, index()),
        case.beat(0x10, nothing, index()),
        case.beat(0x00),
        case.beat(0xEE),
        case.beat(0x11, index(), index()),
        case.beat(0xFF, index(), index()),
        case.beat(0xE1, index()),
        case.beat(0x1E, nothing, index()),
        case.beat(0x00),
        case.beat(0x10, nothing, index()),
    ]
    case.batch([1, 3, 4, 7, 7, 11], beats=beats)

    beats = [case.beat(0x00), case.beat(0x00), case.beat(0x66)]
    beats += [case.beat(0xFF, index(), index()) for _ in range(3)]
    beats += [case.beat(0x00)]
    case.batch([2, 5, 6], beats=beats)

    beats = [case.beat(0xF0, nothing, index()) for _ in range(7)]
    case.batch([3, 7], beats=beats)

    beats = [case.beat(0x00), case.beat(0xEE), case.beat(0x01, index())]
    case.batch([0, 1], beats=beats)

    beats = [case.beat(0x01, index()), case.beat(0x10, nothing, index()), case.beat(0x0F, index()),
             case.beat(0x10, nothing, index()), case.beat(0x11, index(), index()),
             case.beat(0x00)]
    case.batch([1, 2, 6], beats=beats)


def malformed(case):
    def draw(count):
        return [case.random.below(1 << 32) for _ in range(count)]

    case.batch([3, 1, 5, 5, 2, 8], draw(8))
    case.batch([4, 0], draw(4))
    case.batch([6, 5, 4, 3, 10], draw(10))
    case.batch([40, 0, 39, 40], draw(40))
    case.batch([2, 4, 6], draw(6))


def index_longer(case):
    first = [case.random.below(1 << 12) for _ in range(9)]
    case.batch([3, 5], first)
    case.batch([2, 4], [case.random.below(1 << 12) for _ in range(4)])
    case.batch([0], [0x0AB, 0x0AC, 0x0AD])
    case.batch([1, 3], [case.random.below(1 << 12) for _ in range(8)])
    case.batch([0, 0], beats=[case.beat(0x00), case.beat(0x10, None, 0x0AE)])

    # the dropped indices come back here, so a unit that looked them up
    # shows extra hits in the miss count
    case.batch([4, 8], first[5:] + [0x0AB, 0x0AC, 0x0AD, 0x0AE])


def offset_longer(case):
    def draw(count):
        return [case.random.below(1 << 12) for _ in range(count)]

    case.batch([2, 6, 7, 9], draw(4))
    case.batch([3, 6], draw(6))
    case.batch([3, 5], draw(3))
    case.batch([0, 2, 0], [])
    case.batch([4, 9, 1], draw(6))
    case.batch([0xFFFFFFFF], draw(3))
    case.batch([1, 1, 5], draw(5))


def trailing_empty(case):
    def draw(count):
        return [case.random.below(1 << 16) for _ in range(count)]

    case.batch([3, 6, 6, 6], draw(6))
    case.batch([4, 4], draw(4))
    case.batch([0, 0, 0, 0], [])
    case.batch([1, 2, 2], beats=case.pack(draw(2)) + [case.beat(0x00)])
    case.batch([5, 5, 5, 5, 5, 5, 5, 5], draw(5))


def extremes(case):
    def draw():
        return case.random.below(1 << 10)

    case.bags([1, 2, 0, 3], draw)
    case.bags([40, 127], draw)
    case.bags([129, 1], draw)


def high_base(case):
    def draw():
        if case.random.chance(25):
            return case.random.pick([0xFFFFFFFF, 0xFFFFFFFE, 0x80000000, 0x55555555, 0xAAAAAAAA])
        return case.random.below(1 << 32)

    for _ in range(3):
        case.bags([case.random.below(41) for _ in range(5)], draw)


def error_hits(case):
    bad = 0x025
    other = 0x1A7
    case.batch(ends([3, 2, 1, 1, 1, 1]), [bad, 0x010, bad, 0x011, 0x012, bad, 0x125, bad, 0x125])
    case.batch(ends([4, 2, 2]), [0x013, 0x014, 0x015, other, 0x016, 0x017, other, other])
    case.batch(ends([2, 3, 2]), [0x018, 0x019, bad, bad, 0x01A, 0x125, 0x125])


def error_once(case):
    bad = [0x040, 0x081, 0x0C2, 0x1E3]
    good = [case.random.below(0x40) for _ in range(30)]
    case.batch(ends([4, 1, 5, 1, 6]), [bad[0]] + good[0:3] + [bad[1]] + good[3:7] + [bad[2]]
               + [good[7]] + [good[8], good[9], good[10], good[11], good[12], bad[3]])
    case.batch(ends([10, 7]), good[13:30])


def zero_stride(case):
    def draw():
        return case.random.below(1 << 32)

    case.bags([3, 0, 17, 1], draw)
    case.bags([25, 2], draw)


def mixed(case):
    hot = [case.random.below(1 << 32) for _ in range(16)]

    def draw():
        if case.random.chance(40):
            return case.random.pick(hot)
        return case.random.below(1 << 32)

    for number in range(12):
        sizes = [case.random.below(41) if case.random.chance(80) else 0
                 for _ in range(1 + case.random.below(4))]
        indices = [draw() for _ in range(sum(sizes))]
        offsets = ends(sizes)

        position = 1 + case.random.below(len(offsets))
        if case.random.chance(25) and offsets[position - 1] > 0:
            offsets.insert(position, case.random.below(offsets[position - 1]))

        if number % 4 == 1:
            indices += [draw() for _ in range(1 + case.random.below(5))]
        elif number % 4 == 2 and indices:
            indices = indices[:case.random.below(len(indices))]

        beats = []
        pending = list(indices)
        while pending:
            shape = case.random.below(6)
            if shape == 0:
                beats.append(case.beat(case.random.pick([0x00, 0xEE, 0x66])))
            elif shape == 1:
                beats.append(case.beat(case.random.pick([0x01, 0x0F, 0xE1]), pending.pop(0)))
            elif shape == 2:
                beats.append(case.beat(case.random.pick([0x10, 0xF0, 0x1E]), None, pending.pop(0)))
            elif len(pending) >= 2:
                beats.append(case.beat(case.random.pick([0xFF, 0x11]), pending.pop(0), pending.pop(0)))
        if not beats or case.random.chance(15):
            beats.append(case.beat(0x00))
        case.batch(offsets, beats=beats)


CASES = [
    (basic, Case("Basic bags", "Three batches of bags with random sizes from 0 to 40 rows, "
                 "with 30% of the indices drawn from a small hot set so that hits and set conflicts "
                 "occur. Bag boundaries fall inside beats.")),
    (conflicts, Case("Duplicates and set conflicts", "Duplicate indices in one beat and across bags, "
                     "0x100 then 0x300 in set 0 followed by hits on 0x300, 0x100 then 0x200 then 0x300 "
                     "(each a miss), A-B-A in set 0x05, the extreme indices 0 and 0xFFFFFFFF, six tags "
                     "in one set evicting each other, and a bag mix over eight indices.")),
    (empty_bags, Case("Empty bags", "Empty bags at the start and in the middle of a batch, batches "
                      "of only empty bags that send a single index beat with TKEEP 0 and TLAST, each "
                      "followed by a normal batch, and a batch whose first bag is empty.")),
    (keep_patterns, Case("TKEEP patterns", "Beats with only index 0 (TKEEP 0x0F, 0x01, 0xE1), only "
                         "index 1 (0xF0, 0x10, 0x1E), both (0xFF, 0x11) and none (0x00, 0xEE, 0x66), "
                         "null beats without TLAST between indices, a batch ending in a null beat "
                         "with TLAST, and data in absent halves that must be ignored.")),
    (malformed, Case("Malformed offsets", "Offsets below the running position, single and in a "
                     "row, including a malformed last offset of a well-formed batch. Each gives a "
                     "marked empty vector and OFFSET_ERR, and the bags after it continue from the "
                     "unchanged position.")),
    (index_longer, Case("Index stream longer", "Batches whose index stream extends past the last "
                        "offset, with the drop starting inside a beat and a batch of only empty "
                        "bags that carries indices. The dropped indices are not looked up, which the "
                        "last batch shows by looking them up as misses.")),
    (offset_longer, Case("Offset stream longer", "Batches whose offsets run past the index count. "
                         "The first such bag is cut short and marked (empty when the indices are "
                         "used up), and the offsets after it are dropped without a vector, including "
                         "one that would be malformed and sets no OFFSET_ERR. One offset is "
                         "0xFFFFFFFF.")),
    (trailing_empty, Case("Trailing empty bags", "Batches that end in one or more empty bags, "
                          "including one whose index stream ends in a null beat with TLAST. None of "
                          "them is a TLAST mismatch.")),
    (extremes, Case("INT8 minimum", "Every row byte 0x80 (-128). Bag sizes 0, 1, 2, 3, 40, 127 and "
                    "129.", pattern=1)),
    (extremes, Case("INT8 maximum", "Every row byte 0x7F (+127). Bag sizes 0, 1, 2, 3, 40, 127 and "
                    "129.", pattern=2)),
    (high_base, Case("High base and stride 3", "Base 0x5AC3E17F40, which has bits above 32, and "
                     "stride 3. Large indices make the row address wrap at 2^40.",
                     base=0x5AC3E17F40, stride=3)),
    (error_hits, Case("Error responses with later hits", "Rows answered with SLVERR and looked "
                      "up again in the same bag and in later bags, so the later lookups are hits "
                      "on a marked set or refetches. A good row of the same set evicts the error "
                      "row in between and is then hit without a mark. The miss count and READ_ERR_COUNT depend on timing "
                      "and are not checked.", base=0x1000, stride=1,
                      errors=[row_address(0x1000, 1, 0x025), row_address(0x1000, 1, 0x1A7),
                              row_address(0x1000, 1, 0x3FF)])),
    (error_once, Case("Error responses looked up once", "Four rows answered with SLVERR, each "
                      "looked up once, at the start, inside and at the end of bags. No later lookup "
                      "falls in their sets, so the miss count and READ_ERR_COUNT (4) are exact.",
                      base=0x0, stride=2,
                      errors=[row_address(0, 2, index) for index in (0x040, 0x081, 0x0C2, 0x1E3)],
                      exact=("miss", "read_err_count"))),
    (zero_stride, Case("Stride 0", "Stride 0, so every index reads the row at the base address "
                       "while the cache still tags each index on its own.", base=0x0123456780,
                       stride=0)),
    (mixed, Case("Mixed batches", "Twelve random batches that combine empty bags, malformed "
                 "offsets, both TLAST mismatches and every TKEEP pattern, with stride 0xFFFF and "
                 "base 0xFFFFFFFFC0 so that addresses wrap.", base=0xFFFFFFFFC0, stride=0xFFFF)),
]


# file writers

def write_lines(path, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def case_files(case):
    model = Ebp(case.pattern, case.errors)
    model.write(0x00, case.base & 0xFFFFFFFF)
    model.write(0x04, case.base >> 32)
    model.write(0x08, case.stride)
    vectors = model.run(case.offset_beats, case.index_beats)
    counts = model.counts()
    for name in case.exact:
        if counts[name] is None:
            raise RuntimeError(f"{case.title}: {name} depends on timing")

    config = [f"{case.base:010X}", f"{case.stride:04X}", f"{case.pattern:X}", f"{len(case.errors):04X}"]
    config += [f"{address:010X}" for address in case.errors]

    offsets = [f"{last:X}{value:08X}" for last, value in case.offset_beats] + ["F" * 9]
    indices = [f"{last:X}{keep:02X}{data:016X}" for last, keep, data in case.index_beats] + ["F" * 19]

    expected = []
    for vector in vectors:
        expected += [f"{user:X}{last:X}{data:0128X}" for user, last, data in vector.beats()]
    expected.append("F" * 130)

    def figure(name, digits):
        value = counts[name]
        return "F" * digits if value is None else f"{value:0{digits}X}"

    totals = [figure("lookup", 12), figure("miss", 12), figure("status", 8),
              figure("read_err_count", 8), figure("tlast_err_count", 8)]
    return {"cfg.hex": config, "off.hex": offsets, "idx.hex": indices, "exp.hex": expected,
            "cnt.hex": totals}, vectors, counts


def build_cases():
    cases = []
    for number, (fill, case) in enumerate(CASES):
        case.offset_beats = []
        case.index_beats = []
        case.random = Sequence(SEED + number)
        fill(case)
        cases.append(case)
    return cases


def readme(cases, results):
    lines = [
        "Test cases",
        "==========",
        "",
        "Every file in this folder is generated by ``model/make_cases.py`` from the reference",
        "model in ``model/ebp_model.py`` with a fixed seed. Edit the generator and run it again",
        "rather than editing a case by hand. Each case is replayed after a core reset, with the",
        "base and stride programmed from ``cfg.hex`` and both streams driven with any handshake",
        "timing. Every output beat must match ``exp.hex`` and the registers must match ``cnt.hex``",
        "at the end of the case.",
        "",
        "Files",
        "-----",
        "",
        "Every file is read with ``$readmemh`` and holds one value a line without comments.",
        "``count.hex`` holds the number of cases. The folders are ``case00``, ``case01`` and so on.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Lines",
        "   * - ``cfg.hex``",
        "     - Base (10 digits), stride (4 digits), row pattern (1 digit), number of error",
        "       addresses (4 digits), then the error row addresses (10 digits each)",
        "   * - ``off.hex``",
        "     - One offset beat a line: TLAST (1 digit) and the offset (8 digits). The last line",
        "       is all F.",
        "   * - ``idx.hex``",
        "     - One index beat a line: TLAST (1 digit), TKEEP (2 digits) and TDATA (16 digits,",
        "       index 1 in the upper 8). The last line is all F.",
        "   * - ``exp.hex``",
        "     - One output beat a line: TUSER (1 digit), TLAST (1 digit) and TDATA (128 digits).",
        "       The last line is all F.",
        "   * - ``cnt.hex``",
        "     - LOOKUP (12 digits), MISS (12 digits), STATUS (8 digits), READ_ERR_COUNT",
        "       (8 digits) and TLAST_ERR_COUNT (8 digits) after the case. A value of all F",
        "       depends on the timing of the read responses and is not checked.",
        "",
        "Row contents",
        "------------",
        "",
        "The memory model of the testbench and the reference model give a row at byte address",
        "``A`` the same contents. With ``r`` = ``A[37:6]``, byte ``j`` of the row is:",
        "",
        "- pattern 0: ``h = (r * 0x9E3779B1 + j * 0x85EBCA77) mod 2^32``, then",
        "  ``h = h ^ (h >> 15)``, and the byte is ``h[7:0]``",
        "- pattern 1: 0x80 (-128)",
        "- pattern 2: 0x7F (+127)",
        "",
        "A read of an address in the error list of ``cfg.hex`` is answered with SLVERR and the same",
        "row data.",
        "",
        "Cases",
        "-----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Offsets",
        "     - Index beats",
        "     - Vectors",
        "     - Content",
    ]
    for number, (case, (vectors, counts)) in enumerate(zip(cases, results)):
        marked = sum(vector.marked for vector in vectors)
        lines += [
            f"   * - ``case{number:02d}``",
            f"     - {len(case.offset_beats)}",
            f"     - {len(case.index_beats)}",
            f"     - {len(vectors)} ({marked} marked)",
        ]
        lines += textwrap.wrap(f"{case.title}. {case.summary}", 96, initial_indent="     - ",
                               subsequent_indent="       ")
    return lines


def write_cases(folder):
    cases = build_cases()
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        if name.startswith("case") and os.path.isdir(os.path.join(folder, name)):
            shutil.rmtree(os.path.join(folder, name))

    results = []
    for number, case in enumerate(cases):
        files, vectors, counts = case_files(case)
        results.append((vectors, counts))
        path = os.path.join(folder, f"case{number:02d}")
        os.makedirs(path)
        for name, lines in files.items():
            write_lines(os.path.join(path, name), lines)

    write_lines(os.path.join(folder, "count.hex"), [f"{len(cases):02X}"])
    write_lines(os.path.join(folder, "README.rst"), readme(cases, results))
    return cases, results


if __name__ == "__main__":
    folder = sys.argv[1] if len(sys.argv) > 1 else CASES_FOLDER
    cases, results = write_cases(os.path.normpath(folder))
    rows = sum(counts["lookup"] for _, counts in results)
    print(f"{len(cases)} cases, {rows} lookups, written to {os.path.normpath(folder)}")
