#!/usr/bin/env python3
"""Unit checks of the tile and the arithmetic units against the reference arithmetic."""

import argparse
import importlib.util
import random
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MASK40 = (1 << 40) - 1
TILES = 8
LANES = 16


def load_reference(directory):
    path = Path(directory) / "akepa_arith.py"
    if not path.exists():
        sys.exit(f"FAIL: reference arithmetic {path} not found")
    spec = importlib.util.spec_from_file_location("akepa_arith", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def signed40(value):
    value &= MASK40
    return value - (1 << 40) if value >> 39 else value


class Reference:
    """Calls into the reference with 40-bit values kept as signed integers."""

    def __init__(self, module):
        self.module = module

    def scale(self, value, weight):
        return self.module.bf16_scale(value, weight) & 0xFFFF

    def term(self, row, column, exponent_sum):
        return signed40(self.module.lane_term(row, column, exponent_sum))

    def accumulate(self, previous, term):
        return signed40(self.module.accumulate(previous, term))

    def preload(self, decay, state, exponent_sum):
        return signed40(self.module.preload_convert(decay, state, exponent_sum))

    def normalize(self, accumulator, exponent_sum):
        return self.module.normalize(signed40(accumulator), exponent_sum) & 0xFFFFFFFF


def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def fp32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


# arithmetic unit vectors

def scale_vectors(reference, rng):
    pairs = []
    for a in range(128):
        for b in range(128):
            pairs.append((bf16(rng.getrandbits(1), 127, a), bf16(rng.getrandbits(1), 127, b)))
    boundaries = [(1, 126), (1, 127), (1, 128), (64, 63), (64, 64), (127, 1), (200, 181), (200, 182),
                  (254, 127), (254, 128), (254, 254), (128, 253), (128, 254), (254, 1), (1, 1)]
    for ex, ew in boundaries:
        for _ in range(300):
            pairs.append((bf16(rng.getrandbits(1), ex, rng.getrandbits(7)), bf16(rng.getrandbits(1), ew, rng.getrandbits(7))))
        pairs.append((bf16(0, ex, 127), bf16(1, ew, 127)))
        pairs.append((bf16(1, ex, 0), bf16(1, ew, 0)))
    for _ in range(8000):
        pairs.append((bf16(rng.getrandbits(1), rng.randint(0, 254), rng.getrandbits(7)),
                      bf16(rng.getrandbits(1), rng.randint(0, 254), rng.getrandbits(7))))
    pairs += [(0x0000, 0x3F80), (0x3F80, 0x0000), (0x8000, 0x3F80), (0x7F7F, 0x7F7F), (0xFF7F, 0x7F7F),
              (0x3F80, 0x3F80), (0x0001, 0x3F80), (0x007F, 0x3F80), (0x3F80, 0x4000)]
    return [f"{v:04x}{w:04x}{reference.scale(v, w):04x}" for v, w in pairs]


def preload_vectors(reference, rng):
    cases = []
    for _ in range(6000):
        decay = bf16(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(7))
        state = fp32(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(23))
        base = ((decay >> 7) & 255) + ((state >> 23) & 255)
        shift = rng.choice([0, 1, 2, 16, 30, 31, 32, 33, 34, 40, 100, rng.randint(0, 40)])
        exponent_sum = base + shift
        if exponent_sum > 511:
            continue
        cases.append((decay, state, exponent_sum))
    cases += [(0x7F7F, 0x7F7FFFFF, 508), (0xFF7F, 0x7F7FFFFF, 508), (0x7F7F, 0xFF7FFFFF, 508),
              (0x0000, 0x3F800000, 300), (0x3F80, 0x00000000, 300), (0x3F80, 0x3F800000, 254),
              (0x3F80, 0xBF800000, 254 + 32), (0x3F80, 0xBF800000, 254 + 33), (0x3F80, 0x3FFFFFFF, 254 + 32),
              (0xBFFF, 0x3FFFFFFF, 254 + 31), (0x0080, 0x00800000, 2), (0x0080, 0x00800000, 35),
              (0x0080, 0x00800000, 36)]
    return [f"{d:04x}{s:08x}{x:03x}{reference.preload(d, s, x) & MASK40:010x}" for d, s, x in cases]


def normalize_vectors(reference, rng):
    values = [0, 1, MASK40, (1 << 39) - 1, 1 << 39, (1 << 39) + 1, 1 << 23, (1 << 24) - 1, 1 << 24,
              (1 << 24) + 1, (1 << 25) - 1, (1 << 25) + 1, (1 << 25) + 2, (1 << 25) + 3, (1 << 25) + 6,
              ((1 << 24) - 1) << 15 | (1 << 14), ((1 << 24) - 1) << 15 | ((1 << 14) - 1),
              ((1 << 24) - 2) << 15 | (1 << 14), ((1 << 24) - 1) << 16 | (1 << 15)]
    for _ in range(3000):
        values.append(rng.getrandbits(40))
    for _ in range(3000):
        length = rng.randint(1, 39)
        values.append(rng.getrandbits(length) | (1 << (length - 1)))
    for _ in range(2000):
        # ties and near ties on the rounded-away bits
        length = rng.randint(25, 39)
        dropped = length - 24
        kept = rng.getrandbits(24) | (1 << 23)
        tail = rng.choice([1 << (dropped - 1), (1 << (dropped - 1)) - 1, (1 << (dropped - 1)) + 1, 0, (1 << dropped) - 1])
        values.append((kept << dropped) | tail)
    cases = []
    for value in values:
        for sign in (0, 1):
            magnitude = value & MASK40
            accumulator = (-magnitude) & MASK40 if sign else magnitude
            exponent_sum = rng.choice([rng.randint(0, 511), 0, 511, 158, 159, 120, 130, 380, 390, 400, 413, 412, 450])
            cases.append((accumulator, exponent_sum))
    for leading in range(40):
        for exponent_sum in (158 - leading, 159 - leading, 412 - leading, 413 - leading, 411 - leading):
            if 0 <= exponent_sum <= 511:
                cases.append(((1 << leading) | rng.getrandbits(leading) if leading else 1, exponent_sum))
                cases.append((((1 << (leading + 1)) - 1), exponent_sum))
    return [f"{a:010x}{x:03x}{reference.normalize(a, x):08x}" for a, x in cases]


def random_operand(rng, exponent_low, exponent_high, zero_share=0.05):
    if rng.random() < zero_share:
        return 0
    return bf16(rng.getrandbits(1), rng.randint(exponent_low, exponent_high), rng.getrandbits(7))


def lane_vectors(reference, rng):
    lines = []
    accumulator = 0
    for pass_index in range(400):
        kind = rng.choice(["random", "random", "random", "positive", "negative", "both", "shifts"])
        length = rng.choice([1, 2, 3, 64, rng.randint(1, 70)])
        exponent_sum = rng.randint(2, 508)
        if kind == "positive":
            preload = (1 << 39) - rng.randint(1, 1 << 36)
        elif kind == "negative":
            preload = -(1 << 39) + rng.randint(0, 1 << 36)
        elif kind == "both":
            preload = (1 << 39) - rng.randint(1, 1 << 34)
        else:
            preload = signed40(rng.getrandbits(rng.randint(1, 40)))
        for t in range(length):
            if kind in ("positive", "negative", "both"):
                exponent_sum = 300
                sign = 0 if kind == "positive" or (kind == "both" and t < length // 3) else 1
                row = bf16(sign, 150, 127 - rng.randint(0, 2))
                column = bf16(0, 150, 127 - rng.randint(0, 2))
            else:
                shift = rng.choice([0, 1, 16, 31, 32, 33, 34, 60, rng.randint(0, 40)])
                total = exponent_sum - shift
                if total < 2:
                    row, column = 0, random_operand(rng, 1, 254)
                else:
                    ex = rng.randint(max(1, total - 254), min(254, total - 1))
                    row = random_operand(rng, ex, ex)
                    column = random_operand(rng, total - ex, total - ex)
            first = t == 0
            base = preload if first else accumulator
            accumulator = reference.accumulate(base, reference.term(row, column, exponent_sum))
            lines.append(f"{row:04x}{column:04x}{exponent_sum:03x}{int(first):01x}{preload & MASK40:010x}{accumulator & MASK40:010x}")
    return lines


# tile chain scenario

class Cycle:
    def __init__(self, rng):
        self.rst = 0
        self.tag = 0
        self.values = [rng.getrandbits(40) for _ in range(4)]
        self.row = [rng.getrandbits(16) for _ in range(8)]
        self.column = [rng.getrandbits(16) for _ in range(16)]
        self.valid = 0
        self.first = rng.getrandbits(1)
        self.last = rng.getrandbits(1)
        self.exponent = rng.getrandbits(9)

    def drain_word(self):
        word = self.tag << 160
        for v in range(4):
            word |= (self.values[v] & MASK40) << (40 * v)
        return word

    def operand_word(self):
        word = (self.exponent << 387) | (self.last << 386) | (self.first << 385) | (self.valid << 384)
        for s in range(8):
            word |= self.row[s] << (16 * s)
        for lane in range(16):
            word |= self.column[lane] << (128 + 16 * lane)
        return word


class Scenario:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.preloads = {}
        self.kinds = {}

    def at(self, index):
        while len(self.cycles) <= index:
            self.cycles.append(Cycle(self.rng))
        return self.cycles[index]

    def window(self, start, load, drain, pass_index=None, requests=32):
        """Arm cycle and requests from start; returns the cycle of the last request."""
        arm = self.at(start)
        arm.tag = 1
        arm.values[0] = (self.rng.getrandbits(38) << 2) | (drain << 1) | load
        cycle = start
        for request in range(requests):
            cycle += 1
            while self.rng.random() < 0.25:
                cycle += 1
            entry = self.at(cycle)
            entry.tag = 2
            if load:
                entry.values = [v & MASK40 for v in self.preloads[pass_index][request]]
        return cycle

    def make_pass(self, pass_index, start):
        rng = self.rng
        kind = self.kinds[pass_index]
        exponent_sum = rng.randint(60, 500)
        row_high = rng.randint(max(1, exponent_sum - 254), min(254, exponent_sum - 1))
        column_high = exponent_sum - row_high
        spread = rng.choice([0, 3, 20, 40])
        cycle = start
        positions = []
        for t in range(64):
            if t > 0:
                while rng.random() < 0.08:
                    cycle += 1
            entry = self.at(cycle)
            entry.valid = 1
            entry.first = int(t == 0)
            entry.last = int(t == 63)
            entry.exponent = exponent_sum
            for s in range(8):
                if kind == "random":
                    entry.row[s] = random_operand(rng, max(1, row_high - spread), row_high)
                else:
                    entry.row[s] = bf16(int(kind == "negative"), row_high, 127)
            for lane in range(16):
                if kind == "random":
                    entry.column[lane] = random_operand(rng, max(1, column_high - spread), column_high)
                else:
                    entry.column[lane] = bf16(0, column_high, 127)
            positions.append(cycle)
            cycle += 1
        return positions[0], positions[-1]


def preload_block(rng, kind):
    if kind == "positive":
        return [[(1 << 39) - rng.randint(1, 1 << 36) for _ in range(4)] for _ in range(32)]
    if kind == "negative":
        return [[-(1 << 39) + rng.randint(0, 1 << 36) for _ in range(4)] for _ in range(32)]
    return [[signed40(rng.getrandbits(rng.randint(1, 38))) for _ in range(4)] for _ in range(32)]


def build_scenario(rng, passes):
    scenario = Scenario(rng)
    for c in range(6):
        scenario.at(c).rst = 1
    for p in range(passes):
        scenario.kinds[p] = "random"
    scenario.kinds[2] = "positive"
    scenario.kinds[3] = "negative"
    for p in range(passes):
        scenario.preloads[p] = preload_block(rng, scenario.kinds[p])
    cursor = 14
    loaded_until = None
    undrained = None
    reset_done = False
    for p in range(passes):
        if loaded_until is None:
            last_request = scenario.window(cursor, 1, 0, p)
            cursor = last_request + 4 + rng.randint(0, 3)
        else:
            cursor = max(cursor, loaded_until + 4)
        first, last = scenario.make_pass(p, cursor)
        arm = max(first + 8, undrained + 8 if undrained is not None else 0) + rng.randint(0, 3)
        split = rng.random() < 0.25 or p == passes - 1
        if not split:
            loaded_until = scenario.window(arm, 1, int(undrained is not None), p + 1)
            undrained = last
            cursor = last + 1 + rng.choice([0, 0, 0, 5])
            continue
        # the next pass cannot be loaded yet: drain, then load it later
        if undrained is not None:
            arm = scenario.window(arm, 0, 1) + 1
        last_request = scenario.window(max(last + 8, arm) + rng.randint(0, 3), 0, 1)
        undrained = None
        loaded_until = None
        cursor = last_request + 1 + rng.randint(0, 4)
        if p >= passes // 2 and not reset_done:
            # a partial window leaves tile 1 armed, and the reset must disarm it
            partial = scenario.window(cursor + 4, 0, 1, None, 6)
            reset_start = partial + 30
            for c in range(reset_start, reset_start + 4):
                scenario.at(c).rst = 1
            cursor = reset_start + 28
            reset_done = True
    # stray cycles outside windows pass every tile unchanged
    end = len(scenario.cycles) + 20
    for offset, tag in ((0, 2), (3, 3), (5, 2), (9, 3)):
        scenario.at(end + offset).tag = tag
    scenario.at(end + 120)
    if not reset_done:
        sys.exit("FAIL: scenario has no reset")
    return scenario


def expected_chain(reference, scenario):
    """East edge of tile 7 for every cycle, sixteen cycles after the input of tile 0."""
    armed = [None] * TILES
    preload = [[0] * LANES for _ in range(TILES)]
    accumulator = [[0] * LANES for _ in range(TILES)]
    drain = [[None] * LANES for _ in range(TILES)]
    cycles = scenario.cycles
    count = len(cycles)
    expected = [None] * count
    reset_cycles = [c for c, entry in enumerate(cycles) if entry.rst]
    results = 0
    for c, entry in enumerate(cycles):
        if entry.rst:
            armed = [None] * TILES
            continue
        tag = entry.tag
        values = list(entry.values)
        known = True
        for k in range(TILES):
            if tag == 1:
                armed[k] = {"load": values[0] & 1, "drain": (values[0] >> 1) & 1, "count": 0}
            elif tag == 2 and armed[k] is not None:
                window = armed[k]
                group = window["count"]
                if window["load"]:
                    for v in range(4):
                        preload[k][4 * group + v] = signed40(values[v])
                if window["drain"]:
                    tag = 3
                    values = [drain[k][4 * group + v] for v in range(4)]
                    if None in values:
                        known = False
                    results += 1
                else:
                    tag = 0
                    values = [0, 0, 0, 0]
                window["count"] += 1
                if window["count"] == 4:
                    armed[k] = None
        if entry.valid:
            for k in range(TILES):
                for lane in range(LANES):
                    term = reference.term(entry.row[k], entry.column[lane], entry.exponent)
                    base = preload[k][lane] if entry.first else accumulator[k][lane]
                    accumulator[k][lane] = reference.accumulate(base, term)
                    if entry.last:
                        drain[k][lane] = accumulator[k][lane]
        out = c + 2 * TILES
        near_reset = any(r - 2 * TILES - 2 <= c <= r + 24 for r in reset_cycles)
        if out < count and known and not near_reset:
            word = tag << 160
            for v in range(4):
                word |= (values[v] & MASK40) << (40 * v)
            expected[out] = word
    return expected, results


def write_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")


def run(command, log):
    with open(log, "w") as handle:
        completed = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    return completed.returncode


def last_line(log):
    lines = [line for line in Path(log).read_text().splitlines()
             if line.strip() and not line.startswith("- ") and not line.startswith("%")]
    return lines[-1] if lines else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default=str(ROOT / "model"), help="folder holding akepa_arith.py")
    parser.add_argument("--build", default=str(ROOT / "build" / "rtl-tile"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--passes", type=int, default=24)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    reference = Reference(load_reference(arguments.model))
    rng = random.Random(arguments.seed)
    build = Path(arguments.build)
    vectors = build / "vectors"
    vectors.mkdir(parents=True, exist_ok=True)
    failures = []

    # vectors
    counts = {}
    for name, generator in (("scale", scale_vectors), ("preload", preload_vectors),
                            ("normalize", normalize_vectors), ("lane", lane_vectors)):
        lines = generator(reference, rng)
        write_lines(vectors / f"{name}.hex", lines)
        counts[name] = len(lines)
    scenario = build_scenario(rng, arguments.passes)
    expected, results = expected_chain(reference, scenario)
    write_lines(vectors / "tile_stimulus.hex",
                [f"{entry.rst:01x}{entry.drain_word():041x}{entry.operand_word():099x}" for entry in scenario.cycles])
    write_lines(vectors / "tile_expected.hex",
                [f"{0:01x}{0:041x}" if word is None else f"{1:01x}{word:041x}" for word in expected])
    counts["tile"] = len(scenario.cycles)
    print(f"vectors: {counts}, {results} result cycles expected")

    tile_files = ["rtl/akepa_tile.sv", "rtl/akepa_lane.sv", "rtl/akepa_clock_gate.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv"]

    benches = {
        "arith": ["tests/unit/arith_tb.sv", "rtl/akepa_bf16_scale.sv", "rtl/akepa_preload_convert.sv", "rtl/akepa_normalize.sv"],
        "lane": ["tests/unit/lane_tb.sv", "rtl/akepa_lane.sv"],
        "tile": ["tests/unit/tile_tb.sv"] + tile_files,
    }
    plusargs = [f"+vectors={vectors}"] + [f"+{name}_count={count}" for name, count in counts.items()]
    for name, files in benches.items():
        objects = build / f"obj_{name}"
        if objects.exists():
            shutil.rmtree(objects)
        log = build / f"{name}_build.log"
        command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "-Wno-fatal",
                   "--x-assign", "unique", "--x-initial", "unique", "--top-module", f"{name}_tb",
                   "--Mdir", str(objects), "-o", f"{name}_tb"] + files
        if run(command, log) != 0:
            failures.append(f"{name}: build failed, see {log}")
            continue
        log = build / f"{name}_run.log"
        code = run([str(objects / f"{name}_tb"), f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2", "+verilator+error+limit+50"] + plusargs, log)
        verdict = last_line(log)
        print(f"{name}: {verdict} ({log})")
        if code != 0 or verdict != "PASS":
            failures.append(f"{name}: {verdict}")

    # four-state run of the tile chain, so that no register left unreset can leak an unknown
    image = build / "tile_icarus"
    log = build / "tile_icarus.log"
    if run(["iverilog", "-g2012", "-o", str(image)] + benches["tile"], log) != 0:
        failures.append(f"tile, four-state: build failed, see {log}")
    else:
        code = run(["vvp", "-n", str(image)] + plusargs, log)
        lines = [line for line in log.read_text().splitlines() if line.strip() and "$finish" not in line]
        verdict = lines[-1] if lines else "FAIL"
        print(f"tile, four-state: {verdict} ({log})")
        if code != 0 or verdict != "PASS":
            failures.append(f"tile, four-state: {verdict}")

    # lint and a yosys read of the tile as checked in
    log = build / "lint.log"
    code = run(["verilator", "--lint-only", "-Wall", "--top-module", "akepa_tile", "tests/unit/tile_lint.vlt"] + tile_files, log)
    print(f"lint: {'clean' if code == 0 else 'FAIL'} ({log})")
    if code != 0:
        failures.append(f"lint: see {log}")
    for unit in ("akepa_bf16_scale", "akepa_preload_convert", "akepa_normalize", "akepa_lane"):
        log = build / f"lint_{unit}.log"
        code = run(["verilator", "--lint-only", "-Wall", f"rtl/{unit}.sv"], log)
        print(f"lint {unit}: {'clean' if code == 0 else 'FAIL'}")
        if code != 0:
            failures.append(f"lint {unit}: see {log}")
    log = build / "yosys.log"
    script = ("read_verilog -sv -lib tests/unit/icg_blackbox.v; read_slang rtl/akepa_tile.sv rtl/akepa_lane.sv rtl/akepa_clock_gate.sv "
              "rtl/akepa_bf16_scale.sv rtl/akepa_preload_convert.sv rtl/akepa_normalize.sv; hierarchy -top akepa_tile; stat")
    code = run(["yosys", "-q", "-l", str(log), "-p", script], build / "yosys_stdout.log")
    print(f"yosys read: {'parsed' if code == 0 else 'FAIL'} ({log})")
    if code != 0:
        failures.append(f"yosys read: see {log}")

    if failures:
        print("FAIL")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
