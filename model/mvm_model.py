"""Bit-exact reference model of levanzo_mvm.

The matrices D and R are never stored. Their elements come from a 32-bit
integer hash of (seed, matrix, row, column) that the testbench computes in
exactly the same way, so a frame is described by its seed, two scales, a and s.
"""

import argparse
import sys

import numpy as np

ROWS = 512
SLOPES = 4096
SENSOR_SLOPES = 2048
PARTITIONS = 8
SLICE_SLOTS = 16
BEAT_ELEMENTS = PARTITIONS * SLICE_SLOTS
APPLIED_BEATS = 128
CMD_BEATS = 128

MATRIX_D = 0
MATRIX_R = 1
JUNK_D = 2
JUNK_R = 3

SEED_MULTIPLIER = 0x9E3779B1
MIX_FIRST = 0x7FEB352D
MIX_SECOND = 0x846CA68B


# element hash

def hash16(seed, matrix, row, column):
    """Low 16 bits of the mixed key {matrix[1:0], row[13:0], column[15:0]}."""
    row = np.asarray(row, dtype=np.uint32)
    column = np.asarray(column, dtype=np.uint32)
    base = (int(seed) * SEED_MULTIPLIER) & 0xFFFFFFFF
    key = ((int(matrix) & 3) << 30)
    with np.errstate(over="ignore"):
        x = np.uint32(base ^ key) ^ ((row & 0x3FFF) << np.uint32(16)) ^ (column & 0xFFFF)
        x = x ^ (x >> np.uint32(16))
        x = x * np.uint32(MIX_FIRST)
        x = x ^ (x >> np.uint32(15))
        x = x * np.uint32(MIX_SECOND)
        x = x ^ (x >> np.uint32(16))
    return np.asarray(x & np.uint32(0xFFFF)).astype(np.uint16)


def element(seed, matrix, row, column, scale):
    """Signed matrix element: the hash as int16, shifted right arithmetically by scale."""
    return hash16(seed, matrix, row, column).view(np.int16) >> np.int16(scale)


def matrix_d(seed, scale):
    rows = np.arange(SLOPES, dtype=np.uint32)[:, None]
    columns = np.arange(ROWS, dtype=np.uint32)[None, :]
    return element(seed, MATRIX_D, rows, columns, scale)


def matrix_r(seed, scale):
    rows = np.arange(ROWS, dtype=np.uint32)[:, None]
    columns = np.arange(SLOPES, dtype=np.uint32)[None, :]
    return element(seed, MATRIX_R, rows, columns, scale)


# numbers

def rnd(x, n):
    """Round half up by n bits, for Python ints or int64 arrays."""
    if n == 0:
        return x
    if isinstance(x, np.ndarray):
        return (x + (np.int64(1) << np.int64(n - 1))) >> np.int64(n)
    return (x + (1 << (n - 1))) >> n


def sat16(x):
    if isinstance(x, np.ndarray):
        return np.clip(x, -32768, 32767)
    return min(max(x, -32768), 32767)


def clipped(x):
    """Commands that sat16 changes: a value exactly on a rail is not clipped."""
    return int(np.count_nonzero((np.asarray(x) > 32767) | (np.asarray(x) < -32768)))


def first_sums(d, a):
    return d.astype(np.int64) @ np.asarray(a, dtype=np.int64)


def second_sums(r, s_pol, two_sensor):
    used = SENSOR_SLOPES if two_sensor else SLOPES
    return r[:, :used].astype(np.int64) @ np.asarray(s_pol[:used], dtype=np.int64)


def frame(seed, two_sensor, pol_shift, cmd_shift, d_scale, r_scale, a, s):
    """One frame: returns a dict with the sums, dA, s_pol and c."""
    a = np.asarray(a, dtype=np.int64)
    s = np.asarray(s, dtype=np.int64)
    d = matrix_d(seed, d_scale)
    r = matrix_r(seed, r_scale)
    pol_sums = first_sums(d, a)
    d_a = sat16(rnd(pol_sums, pol_shift))
    s_pol = sat16(s + d_a)
    cmd_sums = second_sums(r, s_pol, two_sensor)
    rounded = rnd(cmd_sums, cmd_shift)
    c = sat16(rounded)
    return {"pol_sums": pol_sums, "dA": d_a, "s_pol": s_pol,
            "cmd_sums": cmd_sums, "c": c, "clipped": clipped(rounded)}


# stream layout

def row_groups(lanes):
    return -(-ROWS // lanes)


def product_beats(lanes):
    return ROWS * row_groups(lanes)


def stream_beat(seed, d_scale, r_scale, lanes, index):
    """Beat index (0 to 2P - 1) of a frame's stream as 128 uint16, element 16p + j."""
    beats = product_beats(lanes)
    product = index // beats
    group, column = divmod(index % beats, ROWS)
    partition = np.repeat(np.arange(PARTITIONS, dtype=np.uint32), SLICE_SLOTS)
    slot = np.tile(np.arange(SLICE_SLOTS, dtype=np.uint32), PARTITIONS)
    row = group * lanes + slot
    used = (slot < lanes) & (row < ROWS)
    if product == 0:
        data = element(seed, MATRIX_D, ROWS * partition + row, column, d_scale)
    else:
        data = element(seed, MATRIX_R, row, ROWS * partition + column, r_scale)
    junk = hash16(seed, JUNK_D + product, group,
                  (SLICE_SLOTS * partition + slot) * ROWS + column)
    return np.where(used, data.view(np.uint16), junk)


def stream_product(seed, d_scale, r_scale, lanes, product):
    """All P beats of one product, shape (P, 128), uint16."""
    beats = product_beats(lanes)
    index = np.arange(beats, dtype=np.uint32)[:, None]
    group = index // ROWS
    column = index % ROWS
    partition = np.repeat(np.arange(PARTITIONS, dtype=np.uint32), SLICE_SLOTS)[None, :]
    slot = np.tile(np.arange(SLICE_SLOTS, dtype=np.uint32), PARTITIONS)[None, :]
    row = group * lanes + slot
    used = (slot < lanes) & (row < ROWS)
    row_clipped = np.where(used, row, 0)
    if product == 0:
        data = element(seed, MATRIX_D, ROWS * partition + row_clipped, column, d_scale)
    else:
        data = element(seed, MATRIX_R, row_clipped, ROWS * partition + column, r_scale)
    junk = hash16(seed, JUNK_D + product, group,
                  (SLICE_SLOTS * partition + slot) * ROWS + column)
    return np.where(used, data.view(np.uint16), junk)


def assemble(beats, lanes, product):
    """Rebuild D (product 0) or R (product 1) from the beats of one product."""
    index = np.arange(beats.shape[0])[:, None]
    group = index // ROWS
    column = index % ROWS
    partition = np.repeat(np.arange(PARTITIONS), SLICE_SLOTS)[None, :]
    slot = np.tile(np.arange(SLICE_SLOTS), PARTITIONS)[None, :]
    row = group * lanes + slot
    used = np.broadcast_to((slot < lanes) & (row < ROWS), beats.shape)
    values = beats.view(np.int16)
    if product == 0:
        matrix = np.zeros((SLOPES, ROWS), dtype=np.int16)
        where = (np.broadcast_to(ROWS * partition + row, beats.shape)[used],
                 np.broadcast_to(column, beats.shape)[used])
    else:
        matrix = np.zeros((ROWS, SLOPES), dtype=np.int16)
        where = (np.broadcast_to(row, beats.shape)[used],
                 np.broadcast_to(ROWS * partition + column, beats.shape)[used])
    matrix[where] = values[used]
    return matrix


# beat formats of the vector ports

def pack_beat(values):
    """Element m in bits [16m +: 16] of one integer."""
    word = 0
    for m, value in enumerate(values):
        word |= (int(value) & 0xFFFF) << (16 * m)
    return word


def applied_beats(a):
    return [pack_beat(a[4 * b:4 * b + 4]) for b in range(APPLIED_BEATS)]


def slope_beats(s, two_sensor):
    count = SENSOR_SLOPES // 8 if two_sensor else SLOPES // 8
    return [pack_beat(s[8 * b:8 * b + 8]) for b in range(count)]


def cmd_beats(c):
    return [pack_beat(c[4 * b:4 * b + 4]) for b in range(CMD_BEATS)]


# registers and boundary copies

OKAY = 0
SLVERR = 2


class Block:
    """CTRL, the boundary copies and the frame counts as seen through the registers."""

    def __init__(self, lanes=12):
        self.lanes = lanes
        self.ctrl = 0
        self.active = 0
        self.frames = 0
        self.cmd_beats = 0
        self.sat_commands = 0

    def write_ctrl(self, data, strobe=0xF):
        for byte in range(4):
            if strobe >> byte & 1:
                mask = 0xFF << (8 * byte)
                self.ctrl = (self.ctrl & ~mask) | (data & mask)
        self.ctrl &= 0x003F3F03

    def axi_reset(self):
        self.ctrl = 0

    def core_reset(self):
        self.active = 0
        self.frames = 0
        self.cmd_beats = 0
        self.sat_commands = 0

    def boundary(self):
        """Take the boundary if run is set: returns (two_sensor, pol_shift, cmd_shift) or None."""
        if not self.ctrl & 1:
            return None
        self.active = (self.ctrl & 0x003F3F02) | 1
        return ((self.ctrl >> 1) & 1, (self.ctrl >> 8) & 0x3F, (self.ctrl >> 16) & 0x3F)

    def complete(self, clipped=0):
        self.active &= ~1
        self.frames = (self.frames + 1) & 0xFFFFFFFF
        self.cmd_beats = (self.cmd_beats + CMD_BEATS) & 0xFFFFFFFF
        self.sat_commands = clipped

    def abandon(self):
        """A frame that a BIST hold ends is not counted and changes no count."""
        self.active &= ~1

    def read(self, address, status=0, stream_beats=0, vector_beats=0):
        """Data and response of a register read; the beat counts and STATUS come from the caller."""
        index = (address & 0xFF) >> 2
        values = {
            0: self.ctrl,
            1: self.active,
            2: status,
            3: self.frames,
            4: stream_beats & 0xFFFF,
            5: vector_beats,
            6: self.cmd_beats,
            7: self.config(),
            8: self.sat_commands,
        }
        if index not in values:
            return 0, SLVERR
        return values[index], OKAY

    def write(self, address, data, strobe=0xF):
        """Response of a register write: only CTRL takes one."""
        if (address & 0xFF) >> 2 == 0:
            self.write_ctrl(data, strobe)
            return OKAY
        return SLVERR

    def config(self):
        return (row_groups(self.lanes) << 8) | self.lanes


def ctrl_value(two_sensor, pol_shift, cmd_shift, run=1):
    return (run & 1) | ((two_sensor & 1) << 1) | ((pol_shift & 0x3F) << 8) | ((cmd_shift & 0x3F) << 16)


# case files

HEADER_WORDS = 16
FRAME_WORDS = HEADER_WORDS + ROWS + SLOPES + ROWS
RECORD_MAGIC = 0xC0DE


def read_cases(path):
    """Frames of a case file as a list of dicts."""
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.extend(int(token, 16) for token in line.split())
    if len(words) % FRAME_WORDS:
        raise ValueError(f"{path}: {len(words)} words is not a whole number of frames")
    frames = []
    for start in range(0, len(words), FRAME_WORDS):
        record = np.array(words[start:start + FRAME_WORDS], dtype=np.uint16)
        if record[15] != RECORD_MAGIC:
            raise ValueError(f"{path}: bad record marker at word {start + 15}")
        signed = record.view(np.int16).astype(np.int64)
        frames.append({
            "seed": int(record[0]) | int(record[1]) << 16,
            "two_sensor": int(record[2]),
            "pol_shift": int(record[3]),
            "cmd_shift": int(record[4]),
            "d_scale": int(record[5]),
            "r_scale": int(record[6]),
            "clipped": int(record[7]),
            "a": signed[HEADER_WORDS:HEADER_WORDS + ROWS],
            "s": signed[HEADER_WORDS + ROWS:HEADER_WORDS + ROWS + SLOPES],
            "c": signed[HEADER_WORDS + ROWS + SLOPES:],
        })
    return frames


def frame_of_case(case):
    return frame(case["seed"], case["two_sensor"], case["pol_shift"], case["cmd_shift"],
                 case["d_scale"], case["r_scale"], case["a"], case["s"])


# command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="levanzo_mvm reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    beat = commands.add_parser("beat", help="print one stream beat in hex, element 127 first")
    beat.add_argument("--seed", type=int, required=True)
    beat.add_argument("--lanes", type=int, default=12)
    beat.add_argument("--d-scale", type=int, default=0)
    beat.add_argument("--r-scale", type=int, default=0)
    beat.add_argument("index", type=int)

    check = commands.add_parser("check", help="recompute the expected commands of a case file")
    check.add_argument("path")

    show = commands.add_parser("show", help="print the commands of one frame of a case file")
    show.add_argument("path")
    show.add_argument("frame", type=int)

    args = parser.parse_args(argv)

    if args.command == "beat":
        if not 6 <= args.lanes <= 14:
            parser.error("lanes must be 6 to 14")
        values = stream_beat(args.seed, args.d_scale, args.r_scale, args.lanes, args.index)
        print("".join(f"{int(v):04x}" for v in values[::-1]))
        return 0

    cases = read_cases(args.path)
    if args.command == "show":
        case = cases[args.frame]
        result = frame_of_case(case)
        for b in range(CMD_BEATS):
            print(f"{b:3d} " + " ".join(f"{int(v):6d}" for v in result["c"][4 * b:4 * b + 4]))
        return 0

    failures = 0
    for number, case in enumerate(cases):
        result = frame_of_case(case)
        wrong = int(np.count_nonzero(result["c"] != case["c"]))
        miscounted = result["clipped"] != case["clipped"]
        failures += wrong + miscounted
        if wrong:
            print(f"frame {number}: {wrong} commands differ")
        elif miscounted:
            print(f"frame {number}: {case['clipped']} clipped commands in the record, {result['clipped']} in the model")
        else:
            print(f"frame {number}: ok")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
