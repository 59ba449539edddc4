import os
import sys
import tempfile
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ebp_model as model
import make_cases

CASES_FOLDER = os.path.normpath(make_cases.CASES_FOLDER)


def pair(first, second):
    return (second << 32) | first


def single_batch(ebp, offsets, indices):
    beats = []
    for position in range(0, len(indices), 2):
        chunk = indices[position:position + 2]
        if len(chunk) == 2:
            beats.append((0xFF, pair(chunk[0], chunk[1])))
        else:
            beats.append((0x0F, pair(chunk[0], 0xDEADBEEF)))
    return ebp.batch(offsets, beats or [(0x00, 0)])


def beat_text(vector):
    return [f"{user}{last}{data:0128X}" for user, last, data in vector.beats()]


# row contents and addresses

def test_row_pattern():
    assert model.row_bytes(0x000, 0)[:2] == (0x00, 0xA0)
    assert model.row_bytes(0x040, 0)[0] == 0xDF
    assert model.row_bytes(0x7C0, 1) == (0x80,) * 64
    assert model.row_address(0xFFFFFFFFC0, 1, 1) == 0
    assert model.row_address(0x5AC3E17F40, 3, 0xFFFFFFFF) == 0x1AC3E17E80
    assert model.row_address(0x0123456780, 0, 0x12345) == 0x0123456780


def test_signed_sum():
    ebp = model.Ebp()
    [vector] = single_batch(ebp, [2], [1, 1])
    assert vector.elements[0] == 0xFFFFBE
    [vector] = single_batch(ebp, [1], [0])
    assert vector.elements[:2] == [0x000000, 0xFFFFA0]


# packing at the INT8 extremes

def test_two_rows_minimum():
    ebp = model.Ebp(pattern=1)
    [vector] = single_batch(ebp, [2], [5, 9])
    assert vector.elements == [0xFFFF00] * 64
    assert beat_text(vector) == [
        "00" + "00" + "FFFF00" * 21,
        "00" + "FF00" + "FFFF00" * 20 + "FFFF",
        "01" + "FFFF00" * 21 + "FF",
    ]


def test_two_rows_maximum():
    ebp = model.Ebp(pattern=2)
    [vector] = single_batch(ebp, [2], [5, 9])
    assert beat_text(vector) == [
        "00" + "FE" + "0000FE" * 21,
        "00" + "00FE" + "0000FE" * 20 + "0000",
        "01" + "0000FE" * 21 + "00",
    ]


def test_largest_bags():
    ebp = model.Ebp(pattern=1)
    [vector] = single_batch(ebp, [65536], list(range(65536)))
    assert vector.elements == [0x800000] * 64 and not vector.marked
    assert ebp.status == 0

    ebp = model.Ebp(pattern=2)
    [vector] = single_batch(ebp, [65537], list(range(65537)))
    assert vector.elements == [0x7F007F] * 64 and vector.marked
    assert ebp.status == model.SIZE_ERR


# bag formation

def test_malformed_offset():
    ebp = model.Ebp(pattern=2)
    vectors = single_batch(ebp, [2, 1, 3], [10, 11, 12])
    assert [(vector.elements[0], vector.marked) for vector in vectors] == [
        (254, False), (0, True), (127, False)]
    assert ebp.status == model.OFFSET_ERR
    assert ebp.counts()["tlast_err_count"] == 0
    assert ebp.counts()["lookup"] == 3


def test_index_stream_longer():
    ebp = model.Ebp(pattern=2)
    vectors = single_batch(ebp, [1], [7, 8, 9])
    assert [(vector.elements[0], vector.marked) for vector in vectors] == [(127, False)]
    counts = ebp.counts()
    assert (counts["lookup"], counts["status"], counts["tlast_err_count"]) == (1, model.TLAST_ERR, 1)

    [vector] = single_batch(ebp, [2], [8, 9])
    assert ebp.counts()["miss"] == 3


def test_offset_stream_longer():
    ebp = model.Ebp(pattern=2)
    vectors = single_batch(ebp, [1, 3, 4], [7, 8])
    assert [(vector.elements[0], vector.marked) for vector in vectors] == [(127, False), (127, True)]
    assert ebp.counts()["tlast_err_count"] == 1

    vectors = single_batch(ebp, [1, 5, 0], [7, 8])
    assert [(vector.elements[0], vector.marked) for vector in vectors] == [(127, False), (127, True)]
    assert ebp.status == model.TLAST_ERR
    assert ebp.counts()["tlast_err_count"] == 2

    vectors = single_batch(ebp, [0, 3], [])
    assert [(vector.elements[0], vector.marked) for vector in vectors] == [(0, False), (0, True)]


def test_empty_batch_then_normal():
    ebp = model.Ebp(pattern=2)
    offsets = [(0, 0), (1, 0), (1, 2), (0, 1), (1, 1)]
    indices = [(1, 0x00, pair(3, 4)), (1, 0xFF, pair(3, 4)), (0, 0x01, pair(5, 6)), (1, 0xEE, 0)]
    vectors = ebp.run(offsets, indices)
    assert [(vector.elements[0], vector.marked) for vector in vectors] == [
        (0, False), (0, False), (254, False), (127, False), (0, False)]
    assert ebp.counts()["tlast_err_count"] == 0 and ebp.status == 0


def test_keep_bits():
    assert model.beat_indices(0xEE, pair(1, 2)) == []
    assert model.beat_indices(0x01, pair(1, 2)) == [1]
    assert model.beat_indices(0xF0, pair(1, 2)) == [2]
    assert model.beat_indices(0x11, pair(1, 2)) == [1, 2]


# cache

def test_cache_conflicts():
    ebp = model.Ebp()
    single_batch(ebp, [5], [0x100, 0x100, 0x300, 0x300, 0x100])
    assert (ebp.counts()["lookup"], ebp.counts()["miss"]) == (5, 3)

    single_batch(ebp, [3], [0x100, 0x200, 0x300])
    assert ebp.counts()["miss"] == 5
    assert ebp.counts()["read"] is None


def test_table_change():
    ebp = model.Ebp()
    single_batch(ebp, [1], [0x42])
    ebp.write(model.BASE_LO, 0x1000)
    single_batch(ebp, [1], [0x42])
    assert ebp.counts()["miss"] == 1
    assert ebp.read(model.BASE_LO) == 0

    ebp.write(model.BASE_HI, 0x12)
    assert ebp.base == 0x1200001000
    single_batch(ebp, [1], [0x42])
    ebp.write(model.STRIDE, 1)
    single_batch(ebp, [1], [0x42])
    assert ebp.counts()["miss"] == 3
    assert ebp.counts()["read"] == 3


def test_error_rows():
    address = model.row_address(0, 1, 5)
    ebp = model.Ebp(error_addresses=[address])
    vectors = single_batch(ebp, [2, 3, 4], [5, 6, 5, 7])
    assert [vector.marked for vector in vectors] == [True, True, False]
    counts = ebp.counts()
    assert (counts["miss"], counts["read_err_count"], counts["status"]) == (None, None, model.READ_ERR)

    ebp = model.Ebp(error_addresses=[address])
    vectors = single_batch(ebp, [1, 2], [5, 6])
    assert [vector.marked for vector in vectors] == [True, False]
    counts = ebp.counts()
    assert (counts["miss"], counts["read_err_count"]) == (2, 1)


# registers

def test_registers():
    ebp = model.Ebp()
    assert ebp.read(model.STRIDE) == 1 and ebp.read(model.MISS_CAP) == 32
    ebp.write(model.MISS_CAP, 0)
    assert ebp.read(model.MISS_CAP) == 1
    ebp.write(model.MISS_CAP, 40)
    assert ebp.read(model.MISS_CAP) == 32

    ebp.status = model.READ_ERR | model.OFFSET_ERR
    ebp.write(model.STATUS, model.OFFSET_ERR | model.TLAST_ERR)
    assert ebp.read(model.STATUS) == model.READ_ERR

    ebp.lookups = 0x123456789ABC
    assert ebp.read(model.LOOKUP_LO) == 0x56789ABC
    ebp.lookups += 1
    assert ebp.read(model.LOOKUP_HI) == 0x1234
    assert ebp.read(0x1C) == 0


# generated cases

def read_values(path, digits):
    with open(path) as stream:
        lines = stream.read().split()
    assert all(len(line) == digits for line in lines), path
    assert lines[-1] == "F" * digits, path
    return [int(line, 16) for line in lines[:-1]]


def test_cases_current():
    with tempfile.TemporaryDirectory() as folder:
        make_cases.write_cases(folder)
        names = sorted(os.listdir(folder))
        assert names == sorted(os.listdir(CASES_FOLDER))
        for name in names:
            if os.path.isdir(os.path.join(folder, name)):
                for file in sorted(os.listdir(os.path.join(folder, name))):
                    with open(os.path.join(folder, name, file)) as new, \
                            open(os.path.join(CASES_FOLDER, name, file)) as old:
                        assert new.read() == old.read(), f"{name}/{file} is stale"


def test_cases_replay():
    with open(os.path.join(CASES_FOLDER, "count.hex")) as stream:
        count = int(stream.read(), 16)
    assert count >= 10
    for number in range(count):
        folder = os.path.join(CASES_FOLDER, f"case{number:02d}")
        with open(os.path.join(folder, "cfg.hex")) as stream:
            config = [int(line, 16) for line in stream.read().split()]
        base, stride, pattern, errors = config[:4]
        assert len(config) == 4 + errors

        offsets = [(value >> 32, value & 0xFFFFFFFF) for value in read_values(os.path.join(folder, "off.hex"), 9)]
        indices = [(value >> 72, (value >> 64) & 0xFF, value & ((1 << 64) - 1))
                   for value in read_values(os.path.join(folder, "idx.hex"), 19)]
        expected = read_values(os.path.join(folder, "exp.hex"), 130)

        ebp = model.Ebp(pattern, config[4:])
        ebp.write(model.BASE_LO, base & 0xFFFFFFFF)
        ebp.write(model.BASE_HI, base >> 32)
        ebp.write(model.STRIDE, stride)
        beats = []
        for vector in ebp.run(offsets, indices):
            beats += [(user << 516) | (last << 512) | data for user, last, data in vector.beats()]
        assert beats == expected, folder

        with open(os.path.join(folder, "cnt.hex")) as stream:
            totals = stream.read().split()
        counts = ebp.counts()
        for text, name in zip(totals, ["lookup", "miss", "status", "read_err_count", "tlast_err_count"]):
            if counts[name] is None:
                assert set(text) == {"F"}, (folder, name)
            else:
                assert int(text, 16) == counts[name], (folder, name)


if __name__ == "__main__":
    tests = [(name, item) for name, item in list(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            traceback.print_exc()
            print(f"FAILED {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
