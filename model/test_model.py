import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import parquet_check
from stavanger_model import Encoder, Q, bank_bucket, h3, read_hex

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
KEEP_ALL = (1 << 32) - 1


# BEAT BUILDERS

def data(values, last=0, slots=None):
    slots = slots if slots is not None else list(range(len(values)))
    tdata = 0
    tkeep = 0
    for slot, value in zip(slots, values):
        tdata |= value << (64 * slot)
        tkeep |= 0xFF << (8 * slot)
    return {"tdata": tdata, "tkeep": tkeep, "tuser": 0, "tlast": last}


def page(values, slots_per_beat=4):
    beats = [data(values[i:i + slots_per_beat]) for i in range(0, len(values), slots_per_beat)]
    if beats:
        beats[-1]["tlast"] = 1
    else:
        beats = [data([], last=1)]
    return beats


def control(opcode, width_code=0, ratio=0, limit=0):
    word = opcode | width_code << 16 | ratio << 24 | limit << 32
    return {"tdata": word, "tkeep": 0, "tuser": 1, "tlast": 0}


def configure(width_code=3, ratio=100, limit=2048):
    return control(1, width_code, ratio, limit)


def chunk_end():
    return control(2)


def status():
    return control(3)


def head(kind, count, length, width_code=3, bit_width=0, cause=0, last=None):
    word = kind | cause << 2 | width_code << 4 | bit_width << 8 | count << 16 | length << 32
    return {"tdata": word, "tkeep": KEEP_ALL, "tuser": 1, "tlast": int(length == 0) if last is None else last}


def body(payload):
    return {"tdata": int.from_bytes(bytes(payload), "little"), "tkeep": (1 << len(payload)) - 1,
            "tuser": 0, "tlast": 1}


def run(beats):
    encoder = Encoder()
    for beat in beats:
        encoder.push(beat)
    return encoder, encoder.pop_output()


def run_checked(beats):
    encoder, out = run(beats)
    parquet_check.check(beats, out)
    return encoder, out


# HASH

def test_hash_constants():
    assert h3(0) == 0
    for i in range(64):
        assert h3(1 << i) == Q[i]
    assert h3(3) == Q[0] ^ Q[1]
    assert bank_bucket(1) == (0x1e2 & 7, 0x1e2 >> 3)


def same_bucket(count, start=1):
    by_bucket = {}
    value = start
    while True:
        members = by_bucket.setdefault(bank_bucket(value), [])
        members.append(value)
        if len(members) == count:
            return members
        value += 1


# HAND-WRITTEN PAGES

def test_eight_equal_indices():
    value = 0x1122334455667788
    _, out = run_checked(page([value] * 8) + [chunk_end()])
    assert out == [
        head(0, 8, 2), body([0x00, 0x10]),
        head(2, 1, 8), body([0x88, 0x77, 0x66, 0x55, 0x44, 0x33, 0x22, 0x11]),
    ]


def test_one_mixed_block():
    a, b, c = 10, 20, 30
    _, out = run_checked(page([a, b, a, b, c, a, b, c]) + [chunk_end()])
    assert out[:2] == [head(0, 8, 4, bit_width=2), body([0x02, 0x03, 0x44, 0x92])]
    assert out[2] == head(2, 3, 24, last=0)


def test_short_last_block_mixed():
    a, b, c = 5, 6, 7
    _, out = run_checked(page([a] * 8 + [b, c, b]) + [chunk_end()])
    assert out[:2] == [head(0, 11, 6, bit_width=2), body([0x02, 0x10, 0x00, 0x03, 0x19, 0x00])]


def test_short_last_block_uniform():
    _, out = run_checked(page([1] * 8 + [2, 2]) + [chunk_end()])
    assert out[:2] == [head(0, 10, 5, bit_width=1), body([0x01, 0x10, 0x00, 0x04, 0x01])]


def test_width_zero_long_run():
    _, out = run_checked(page([42] * 200) + [chunk_end()])
    assert out[:2] == [head(0, 200, 3), body([0x00, 0x90, 0x03])]


def test_empty_page():
    _, out = run_checked([data([], last=1), chunk_end()])
    assert out == [head(0, 0, 1), body([0x00]), head(2, 0, 0)]


def test_ratio_boundary():
    stream = [configure(0, 25)] + page([0x1234] * 12) + [chunk_end()]
    _, out = run_checked(stream)
    assert out == [head(0, 12, 2, width_code=0), body([0x00, 0x18]),
                   head(2, 1, 1, width_code=0), body([0x34])]

    stream = [configure(0, 24)] + page([0x1234] * 12) + [chunk_end()]
    encoder, out = run_checked(stream)
    assert out == [head(2, 0, 0, width_code=0),
                   head(1, 12, 12, width_code=0, cause=3), body([0x34] * 12)]
    assert encoder.fallbacks == 1


def test_status_fields():
    stream = [configure(1, 60, 300)] + page([1, 2, 3, 2] * 16) + [control(0x7F), status(), status(), chunk_end()]
    _, out = run_checked(stream)
    first = 3 | 3 << 8 | 1 << 25 | 1 << 32 | 1 << 48 | 60 << 50 | 300 << 64
    second = first & ~(1 << 25)
    assert out[2:4] == [{"tdata": first, "tkeep": KEEP_ALL, "tuser": 2, "tlast": 1},
                       {"tdata": second, "tkeep": KEEP_ALL, "tuser": 2, "tlast": 1}]


def test_status_defaults():
    _, out = run([configure(2, 0, 0), status(), configure(3, 100, 4095), status()])
    assert out[0]["tdata"] == 3 | 2 << 48 | 100 << 50 | 2048 << 64
    assert out[1]["tdata"] == 3 | 3 << 48 | 100 << 50 | 2048 << 64


def test_control_inside_page():
    stream = [data([7, 7]), chunk_end(), status(), data([7], last=1), status(), chunk_end()]
    _, out = run_checked(stream)
    assert out[0] == head(0, 3, 2)
    assert out[2]["tdata"] >> 25 & 1 == 1
    assert out[2]["tdata"] >> 8 & 0xFFF == 1


def test_page_limit():
    values = list(range(1, 1024)) + [1] * 7
    stream = [configure(3, 127)] + [data(values[i:i + 3], slots=[0, 2, 3]) for i in range(0, 1029, 3)]
    stream[-1]["tlast"] = 1
    stream += [status(), chunk_end()]
    encoder, out = run_checked(stream)
    assert [p["values"] for p in encoder.pages] == [1023, 6]
    assert [p["cause"] for p in encoder.pages] == [0, 0]


def test_full_bucket_and_limit():
    five = same_bucket(5)
    encoder, _ = run_checked(page(five * 3) + [chunk_end()])
    assert encoder.pages[0]["cause"] == 1

    encoder, _ = run_checked([configure(3, 100, 4)] + page(five[:4] * 20) + page(five) + [chunk_end()])
    assert [p["cause"] for p in encoder.pages] == [0, 2]

    encoder, _ = run_checked([configure(3, 100, 3)] + page(five[:4] * 20) + [chunk_end()])
    assert [p["cause"] for p in encoder.pages] == [2]


def test_stale_ways_are_free():
    eight = same_bucket(8)
    stream = page(eight[:4] * 4) + [chunk_end()] + page(eight[4:] * 4) + [chunk_end()]
    encoder, _ = run_checked(stream)
    assert [p["kind"] for p in encoder.pages] == [0, 0]


def test_generation_wrap():
    stream = []
    for chunk in range(17):
        stream += page([chunk, chunk + 1, 99]) + [chunk_end()]
    stream += [status()]
    _, out = run_checked(stream)
    assert out[-1]["tdata"] >> 20 & 0xF == 1


# RANDOM STREAMS

def random_stream(rng):
    stream = []
    pool = [rng.getrandbits(64) for _ in range(rng.choice([1, 2, 5, 40, 300]))]
    if rng.random() < 0.3:
        pool += same_bucket(5, rng.getrandbits(60))
    for _ in range(rng.randint(1, 6)):
        if rng.random() < 0.6:
            stream.append(configure(rng.randint(0, 3), rng.choice([0, 20, 50, 80, 100, 127]),
                                    rng.choice([0, 3, 30, 500, 2048, 4095])))
        for _ in range(rng.randint(0, 5)):
            count = rng.choice([0, 1, 7, 8, 9, 17, 64, rng.randint(1, 1100)])
            values = [rng.choice(pool) for _ in range(count)]
            if rng.random() < 0.3:
                run_length = rng.randint(1, 40)
                values = [v for v in values for _ in range(run_length)][:count]
            beats = []
            while values:
                slots = [s for s in range(4) if rng.random() < 0.7]
                beat = data(values[:len(slots)], slots=slots)
                beat["tkeep"] |= rng.getrandbits(32) & 0xFEFEFEFE
                beats.append(beat)
                values = values[len(slots):]
            if not beats or rng.random() < 0.2:
                beats.append(data([]))
            beats[-1]["tlast"] = 1
            if rng.random() < 0.05:
                beats.insert(rng.randrange(len(beats)), control(rng.choice([1, 2, 3, 9])))
            stream += beats
            if rng.random() < 0.2:
                stream.append(control(rng.choice([3, 3, 0, 0xFF])))
        stream.append(chunk_end())
    return stream


def test_random_streams():
    rng = random.Random(0x5D1C7)
    causes = set()
    for _ in range(60):
        encoder, _ = run_checked(random_stream(rng))
        causes |= {p["cause"] for p in encoder.pages}
    assert causes == {0, 1, 2, 3}


def test_reset_mid_stream():
    rng = random.Random(77)
    for _ in range(10):
        before = random_stream(rng)
        after = random_stream(rng)
        cut = rng.randrange(len(before))
        encoder = Encoder()
        for beat in before[:cut]:
            encoder.push(beat)
        encoder.reset()
        for beat in after:
            encoder.push(beat)
        _, expected = run(after)
        assert encoder.pop_output() == expected


# COMMITTED CASES

def test_committed_cases():
    if not os.path.isdir(CASES):
        return
    names = sorted(f[:-len(".in.hex")] for f in os.listdir(CASES) if f.endswith(".in.hex"))
    for name in names:
        beats = read_hex(os.path.join(CASES, name + ".in.hex"))
        _, out = run(beats)
        assert out == read_hex(os.path.join(CASES, name + ".out.hex")), name

        # a chunk left open is closed before the decode, and a closed one ignores it
        closing = [{"tdata": 0x02, "tkeep": 0, "tuser": 1, "tlast": 0}]
        _, closed = run(beats + closing)
        parquet_check.check(beats + closing, closed)


if __name__ == "__main__":
    failed = 0
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print("PASS", name)
        except AssertionError as error:
            failed += 1
            print("FAIL", name, error)
    print("%d of %d tests passed" % (len(tests) - failed, len(tests)))
    sys.exit(1 if failed else 0)
