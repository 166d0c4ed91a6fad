import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_cases  # noqa: E402
import mvm_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases" / "frames.hex"


# plain references

def plain_hash16(seed, matrix, row, column):
    mask = 0xFFFFFFFF
    x = ((seed * 0x9E3779B1) & mask) ^ (matrix << 30) ^ (row << 16) ^ column
    x ^= x >> 16
    x = (x * 0x7FEB352D) & mask
    x ^= x >> 15
    x = (x * 0x846CA68B) & mask
    x ^= x >> 16
    return x & 0xFFFF


def plain_element(seed, matrix, row, column, scale):
    value = plain_hash16(seed, matrix, row, column)
    if value >= 0x8000:
        value -= 0x10000
    return value >> scale


def plain_rnd(x, n):
    if n == 0:
        return x
    quotient, remainder = divmod(x, 1 << n)
    return quotient + (1 if 2 * remainder >= (1 << n) else 0)


def mismatches(expected, seen):
    return [index for index, (e, s) in enumerate(zip(expected, seen)) if int(e) != int(s)]


# rounding and saturation

@pytest.mark.parametrize("x, n, result", [
    (5, 0, 5), (-5, 0, -5),
    (1, 1, 1), (-1, 1, 0), (3, 1, 2), (-3, 1, -1), (5, 1, 3), (-5, 1, -2),
    (6, 2, 2), (-6, 2, -1), (5, 2, 1), (-5, 2, -1), (7, 2, 2), (-7, 2, -2),
    (2, 2, 1), (-2, 2, 0), (1, 2, 0), (-1, 2, 0),
    ((1 << 43) - 1, 44, 0), (-(1 << 43), 44, 0),
    ((1 << 43) - 1, 63, 0), (-(1 << 43), 63, 0),
    ((1 << 43) - 1, 43, 1), (-(1 << 43), 43, -1),
    (0x3FFF_8000, 16, 0x4000), (-0x3FFF_8000, 16, -0x3FFF),
])
def test_rnd_by_hand(x, n, result):
    assert model.rnd(x, n) == result
    assert plain_rnd(x, n) == result
    assert model.rnd(np.array([x], dtype=np.int64), n)[0] == result


@pytest.mark.parametrize("x, result", [
    (0, 0), (32767, 32767), (32768, 32767), (-32768, -32768), (-32769, -32768),
    (1 << 42, 32767), (-(1 << 42), -32768), (-1, -1),
])
def test_sat16_by_hand(x, result):
    assert model.sat16(x) == result
    assert model.sat16(np.array([x], dtype=np.int64))[0] == result


def test_rnd_vector_against_plain():
    rng = np.random.default_rng(3)
    x = rng.integers(-(1 << 43), 1 << 43, 2000)
    for n in (0, 1, 2, 7, 21, 43, 44, 63):
        vector = model.rnd(x, n)
        assert [int(v) for v in vector] == [plain_rnd(int(v), n) for v in x]


# element hash

def test_hash_against_plain():
    rng = np.random.default_rng(5)
    for _ in range(300):
        seed = int(rng.integers(0, 1 << 32))
        matrix = int(rng.integers(0, 4))
        row = int(rng.integers(0, 1 << 14))
        column = int(rng.integers(0, 1 << 16))
        assert int(model.hash16(seed, matrix, row, column)) == plain_hash16(seed, matrix, row, column)


def test_hash_constants_of_the_testbench():
    assert int(model.hash16(0x1001, 0, 0, 0)) == 24538
    assert int(model.hash16(0x1001, 0, 5, 7)) == 12858
    assert int(model.hash16(0x1001, 0, 4095, 511)) == 13930
    assert int(model.hash16(0xB00B, 3, 86, 65535)) == 39227


def test_elements_against_plain():
    d = model.matrix_d(0x77, 3)
    r = model.matrix_r(0x77, 11)
    for row, column in [(0, 0), (4095, 511), (2048, 17), (513, 300)]:
        assert d[row, column] == plain_element(0x77, 0, row, column, 3)
    for row, column in [(0, 0), (511, 4095), (300, 2048), (7, 513)]:
        assert r[row, column] == plain_element(0x77, 1, row, column, 11)


# products against plain loops

def small_frame(seed=0x5151, two_sensor=0):
    rng = np.random.default_rng(seed)
    a = rng.integers(-32768, 32768, model.ROWS)
    s = rng.integers(-20000, 20000, model.SLOPES)
    return a, s


@pytest.mark.parametrize("two_sensor", [0, 1])
def test_products_against_plain_loops(two_sensor):
    seed = 0x5151
    a, s = small_frame(seed)
    result = model.frame(seed, two_sensor, 20, 22, 0, 0, a, s)
    for i in [0, 1, 511, 512, 2047, 2048, 4095]:
        total = sum(plain_element(seed, 0, i, k, 0) * int(a[k]) for k in range(model.ROWS))
        assert int(result["pol_sums"][i]) == total
        d_a = min(max(plain_rnd(total, 20), -32768), 32767)
        assert int(result["dA"][i]) == d_a
        assert int(result["s_pol"][i]) == min(max(int(s[i]) + d_a, -32768), 32767)
    used = model.SENSOR_SLOPES if two_sensor else model.SLOPES
    for row in [0, 11, 12, 504, 511]:
        total = sum(plain_element(seed, 1, row, i, 0) * int(result["s_pol"][i]) for i in range(used))
        assert int(result["cmd_sums"][row]) == total
        assert int(result["c"][row]) == min(max(plain_rnd(total, 22), -32768), 32767)


def test_two_sensor_ignores_upper_slopes():
    seed = 0x2222
    a, s = small_frame(seed)
    first = model.frame(seed, 1, 20, 21, 0, 0, a, s)
    changed = s.copy()
    changed[model.SENSOR_SLOPES:] = -changed[model.SENSOR_SLOPES:] + 7
    second = model.frame(seed, 1, 20, 21, 0, 0, a, changed)
    assert np.array_equal(first["c"], second["c"])
    four = model.frame(seed, 0, 20, 21, 0, 0, a, s)
    assert not np.array_equal(first["c"], four["c"])


# stream layout

@pytest.mark.parametrize("lanes", range(6, 15))
def test_layout_rebuilds_both_matrices(lanes):
    seed = 0x3131
    d = model.assemble(model.stream_product(seed, 2, 5, lanes, 0), lanes, 0)
    r = model.assemble(model.stream_product(seed, 2, 5, lanes, 1), lanes, 1)
    assert np.array_equal(d, model.matrix_d(seed, 2))
    assert np.array_equal(r, model.matrix_r(seed, 5))


@pytest.mark.parametrize("lanes", [6, 12, 13])
def test_single_beats_match_products(lanes):
    seed = 0x4141
    beats = model.product_beats(lanes)
    whole = [model.stream_product(seed, 1, 0, lanes, product) for product in (0, 1)]
    for index in [0, 1, 511, 512, beats - 1, beats, beats + 700, 2 * beats - 1]:
        product, local = divmod(index, beats)
        assert np.array_equal(model.stream_beat(seed, 1, 0, lanes, index), whole[product][local])


def test_beat_by_hand():
    lanes, seed = 12, 0x99
    beats = model.product_beats(lanes)
    group, column = 3, 100
    beat = model.stream_beat(seed, 0, 0, lanes, group * 512 + column)
    # slice 2, slot 5 of the first product
    assert beat[2 * 16 + 5] == plain_hash16(seed, 0, 512 * 2 + 3 * 12 + 5, column)
    # slot 12 is junk at L = 12
    assert beat[2 * 16 + 12] == plain_hash16(seed, 2, group, (2 * 16 + 12) * 512 + column)
    beat = model.stream_beat(seed, 0, 0, lanes, beats + (model.row_groups(lanes) - 1) * 512 + 9)
    # last group holds 8 rows: slot 7 is row 511, slot 8 is junk
    assert beat[7 * 16 + 7] == plain_hash16(seed, 1, 511, 7 * 512 + 9)
    assert beat[7 * 16 + 8] == plain_hash16(seed, 3, model.row_groups(lanes) - 1, (7 * 16 + 8) * 512 + 9)


def test_vector_beat_formats():
    assert model.pack_beat([1, -1, 0x1234, -32768]) == 0x8000_1234_FFFF_0001
    a = np.arange(512)
    assert model.applied_beats(a)[1] == model.pack_beat([4, 5, 6, 7])
    assert len(model.slope_beats(np.zeros(4096), 1)) == 256
    assert len(model.slope_beats(np.zeros(4096), 0)) == 512


# registers

def test_boundary_copies():
    block = model.Block(lanes=12)
    assert block.config() == (43 << 8) | 12
    assert block.boundary() is None
    block.write_ctrl(model.ctrl_value(1, 21, 22))
    assert block.boundary() == (1, 21, 22)
    block.write_ctrl(model.ctrl_value(0, 5, 6))
    assert block.active == model.ctrl_value(1, 21, 22)
    block.write_ctrl(0x0000_0700, strobe=0b0010)
    assert block.ctrl == model.ctrl_value(0, 7, 6)
    block.complete()
    assert block.active == model.ctrl_value(1, 21, 22, run=0)
    block.axi_reset()
    assert block.boundary() is None


def test_sat_commands_register():
    block = model.Block(lanes=12)
    assert block.read(0x20) == (0, model.OKAY)
    block.complete(model.clipped(np.array([32767, 32768, -32768, -32769, 0, 1 << 40])))
    assert block.read(0x20) == (3, model.OKAY)
    assert block.read(0x23) == (3, model.OKAY)
    assert block.read(0x0C) == (1, model.OKAY)
    assert block.write(0x20, 0xFFFF_FFFF) == model.SLVERR
    assert block.read(0x20) == (3, model.OKAY)
    for address in (0x24, 0x27, 0x80, 0xFC):
        assert block.read(address) == (0, model.SLVERR)
    block.abandon()
    assert block.read(0x20) == (3, model.OKAY)
    assert block.read(0x0C) == (1, model.OKAY)
    block.core_reset()
    assert block.read(0x20) == (0, model.OKAY)


# case files

def test_case_file_matches_model():
    if not CASES.exists():
        pytest.fail(f"{CASES} is missing: run model/make_cases.py")
    first_line = CASES.read_text().splitlines()[0]
    assert "model/make_cases.py" in first_line
    cases = model.read_cases(CASES)
    assert len(cases) == len(make_cases.FRAMES)
    for case in cases:
        result = model.frame_of_case(case)
        assert mismatches(case["c"], result["c"]) == []
        assert case["clipped"] == result["clipped"]


def test_pool_covers_clipping():
    cases = model.read_cases(CASES)
    seen = []
    for case in cases:
        result = model.frame_of_case(case)
        rounded = model.rnd(result["cmd_sums"], case["cmd_shift"])
        seen.append((case, result["clipped"], int(np.count_nonzero(rounded > 32767)),
                     int(np.count_nonzero(rounded < -32768)),
                     int(np.count_nonzero((rounded == 32767) | (rounded == -32768)))))
    counts = {clipped for _, clipped, _, _, _ in seen}
    assert 0 in counts and model.ROWS in counts
    assert any(0 < clipped < model.ROWS for clipped in counts)
    assert any(high and low for _, _, high, low, _ in seen)
    assert any(case["two_sensor"] and clipped for case, clipped, _, _, _ in seen)
    assert all(clipped == 0 for case, clipped, _, _, _ in seen if case["cmd_shift"] >= 44)
    assert any(rail and case["cmd_shift"] < 44 for case, _, _, _, rail in seen)


def test_case_file_is_up_to_date(tmp_path):
    fresh = tmp_path / "frames.hex"
    make_cases.main(["--output", str(fresh)])
    assert fresh.read_text() == CASES.read_text()


# the checks fail on wrong models

def test_checker_sees_round_half_down():
    cases = model.read_cases(CASES)
    ties = cases[[spec[0] for spec in make_cases.FRAMES].index("ties_cmd")]
    result = model.frame_of_case(ties)

    def rnd_half_down(x, n):
        return x if n == 0 else -((-x + (1 << (n - 1))) >> n)

    wrong = model.sat16(rnd_half_down(result["cmd_sums"], ties["cmd_shift"]))
    assert len(mismatches(ties["c"], wrong)) > 0
    assert mismatches(ties["c"], result["c"]) == []


def test_checker_sees_swapped_slots():
    lanes = 12
    beats = model.stream_product(0x3131, 0, 0, lanes, 0)
    swapped = beats.copy()
    swapped[:, [0, 1]] = swapped[:, [1, 0]]
    d = model.matrix_d(0x3131, 0)
    assert not np.array_equal(model.assemble(swapped, lanes, 0), d)
    assert not np.array_equal(model.assemble(beats, lanes + 1, 0), d)


def test_checker_sees_corrupt_case_file(tmp_path):
    lines = CASES.read_text().splitlines()
    last = lines[-1].split()
    last[-1] = f"{(int(last[-1], 16) ^ 1):04x}"
    lines[-1] = " ".join(last)
    corrupt = tmp_path / "frames.hex"
    corrupt.write_text("\n".join(lines) + "\n")
    assert model.main(["check", str(corrupt)]) == 1
    assert model.main(["check", str(CASES)]) == 0
