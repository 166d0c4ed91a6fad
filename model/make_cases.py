"""Write the testbench's frame pool, tests/cases/frames.hex.

Each record holds a frame's header, a, s and the expected commands c as 16-bit
words. The testbench makes the stream beats itself from the element hash.
"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import mvm_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "tests" / "cases" / "frames.hex"

# name, seed, two_sensor, d_scale, r_scale, |a| limit, |s| limit, pol_shift, cmd_shift, cancel
# A shift given as ("fit", k) is the smallest that brings the largest sum to 2^14,
# plus k. A negative k drives that stage into saturation.
# With cancel set, s is drawn as zero-sum noise minus dA. The scaled matrices have a
# mean of -1/2, so without it the small second sums would all saturate.
FRAMES = [
    ("typical_a", 0x1001, 0, 0, 0, 32767, 12000, ("fit", 0), ("fit", 0), False),
    ("typical_b", 0x2002, 0, 0, 0, 32767, 12000, ("fit", 0), ("fit", 0), False),
    ("typical_c", 0x3003, 0, 0, 0, 20000, 16000, ("fit", 0), ("fit", 0), False),
    ("two_sensor_a", 0x4004, 1, 0, 0, 32767, 12000, ("fit", 0), ("fit", 0), False),
    ("two_sensor_b", 0x5005, 1, 0, 0, 32767, 12000, ("fit", 0), ("fit", 0), False),
    ("saturate_pol", 0x6006, 0, 0, 0, 32768, 32768, ("fit", -3), ("fit", 0), False),
    ("saturate_cmd", 0x7007, 0, 0, 0, 32767, 12000, ("fit", 0), ("fit", -3), False),
    ("ties_pol", 0x8008, 0, 10, 12, 255, 4000, 2, ("fit", 0), False),
    ("ties_cmd", 0x9009, 0, 15, 13, 3, 100, 0, 2, True),
    ("large_pol_shift", 0xA00A, 0, 0, 0, 32767, 12000, 44, ("fit", 0), False),
    ("two_sensor_saturate", 0xB00B, 1, 0, 0, 32768, 32768, ("fit", -2), ("fit", -2), False),
    ("unrounded_cmd", 0xC00C, 0, 15, 15, 3, 12, 0, 0, True),
    ("pol_shift_45", 0xD00D, 0, 0, 0, 32767, 12000, 45, ("fit", 0), False),
    ("cmd_shift_50", 0xE00E, 0, 0, 0, 32767, 12000, ("fit", 0), 50, False),
    ("saturate_all", 0xF00F, 0, 0, 0, 32767, 12000, ("fit", 0), 0, False),
    ("rails", 0x1111, 0, 15, 15, 3, 12, 0, 0, True),
]

# Commands pinned to a value by moving slopes that only their own row of R weighs. The
# rails frame puts two commands exactly on the rails, which are not clipped, and two one
# step beyond them.
PINNED = {
    "rails": {100: 32767, 201: -32768, 302: 32768, 403: -32769},
}

TARGET = 1 << 14


def fit_shift(sums, setting):
    if not isinstance(setting, tuple):
        return setting
    largest = int(np.abs(sums).max())
    shift = 0
    while (largest >> shift) > TARGET:
        shift += 1
    return max(0, shift + setting[1])


def draw(rng, count, limit):
    """Uniform values in [-limit, limit - 1] with both ends of that range present."""
    values = rng.integers(-limit, limit, count)
    values[rng.integers(0, count, 4)] = -limit
    values[rng.integers(0, count, 4)] = limit - 1
    return values.astype(np.int64)


def ties(sums, shift):
    if shift == 0:
        return 0
    return int(np.count_nonzero((sums & ((1 << shift) - 1)) == (1 << (shift - 1))))


def pin_commands(r, s_pol, pinned):
    """Slopes moved so that the unshifted sums of the pinned rows take their values."""
    rows = list(pinned)
    weights = r[rows].astype(np.int64)
    s_pol = s_pol.copy()
    for k, row in enumerate(rows):
        own = weights[k] != 0
        for other in range(len(rows)):
            if other != k:
                own &= weights[other] == 0
        columns = np.flatnonzero(own)[:2]
        missing = pinned[row] - int(weights[k] @ s_pol)
        step = int(weights[k, columns[0]])
        first = missing // step // 2
        s_pol[columns[0]] += first
        s_pol[columns[1]] += (missing - first * step) // int(weights[k, columns[1]])
    return s_pol


def build(spec):
    name, seed, two_sensor, d_scale, r_scale, a_limit, s_limit, pol_setting, cmd_setting, cancel = spec
    rng = np.random.default_rng(seed)
    a = draw(rng, model.ROWS, a_limit)
    s = draw(rng, model.SLOPES, s_limit)

    pol_sums = model.first_sums(model.matrix_d(seed, d_scale), a)
    pol_shift = fit_shift(pol_sums, pol_setting)
    d_a = model.sat16(model.rnd(pol_sums, pol_shift))
    if cancel:
        noise = rng.integers(-s_limit, s_limit + 1, model.SLOPES)
        noise[model.SENSOR_SLOPES:] = -noise[:model.SENSOR_SLOPES]
        if name in PINNED:
            noise = pin_commands(model.matrix_r(seed, r_scale), noise, PINNED[name])
        s = model.sat16(noise - d_a)
    s_pol = model.sat16(s + d_a)
    cmd_sums = model.second_sums(model.matrix_r(seed, r_scale), s_pol, two_sensor)
    cmd_shift = fit_shift(cmd_sums, cmd_setting)

    result = model.frame(seed, two_sensor, pol_shift, cmd_shift, d_scale, r_scale, a, s)
    used = model.SENSOR_SLOPES if two_sensor else model.SLOPES
    c = result["c"]
    stats = {
        "name": name,
        "mode": "two" if two_sensor else "four",
        "pol_shift": pol_shift,
        "cmd_shift": cmd_shift,
        "dA zero": int(np.count_nonzero(result["dA"][:used] == 0)),
        "dA sat": int(np.count_nonzero(np.abs(model.rnd(pol_sums[:used], pol_shift)) > 32767)),
        "dA ties": ties(pol_sums[:used], pol_shift),
        "s_pol sat": int(np.count_nonzero(np.abs(s[:used] + result["dA"][:used]) > 32767)),
        "c zero": int(np.count_nonzero(c == 0)),
        "c sat": int(np.count_nonzero((c == 32767) | (c == -32768))),
        "c ties": ties(result["cmd_sums"], cmd_shift),
        "c clipped": result["clipped"],
    }
    for row, value in PINNED.get(name, {}).items():
        if model.rnd(int(result["cmd_sums"][row]), cmd_shift) != value:
            raise ValueError(f"{name}: command {row} is not pinned at {value}")
    header = np.zeros(model.HEADER_WORDS, dtype=np.int64)
    header[:8] = [seed & 0xFFFF, seed >> 16, two_sensor, pol_shift, cmd_shift, d_scale, r_scale, result["clipped"]]
    header[15] = model.RECORD_MAGIC
    record = np.concatenate([header, a, s, c]) & 0xFFFF
    return record, stats


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the testbench frame pool")
    parser.add_argument("--output", type=pathlib.Path, default=OUTPUT)
    args = parser.parse_args(argv)

    lines = ["// generated by model/make_cases.py"]
    for number, spec in enumerate(FRAMES):
        record, stats = build(spec)
        lines.append(f"// frame {number} {stats['name']}")
        for start in range(0, len(record), 16):
            lines.append(" ".join(f"{int(word):04x}" for word in record[start:start + 16]))
        print(f"{number:2d} " + " ".join(f"{key}={value}" for key, value in stats.items()))

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"{len(FRAMES)} frames, {len(FRAMES) * model.FRAME_WORDS} words in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
