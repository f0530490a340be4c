#!/usr/bin/env python3
"""Checks of the east end of the top against the reference arithmetic."""

import argparse
import importlib.util
import random
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MASK40 = (1 << 40) - 1
PAIRS = 6
WINDOWS = PAIRS * 3 * 32

SOURCES = [
    "tb/fakeram7_256x256.sv",
    "rtl/akepa_sram.sv",
    "rtl/akepa_normalize.sv",
    "rtl/akepa_drain_normalizer.sv",
    "rtl/akepa_buffer.sv",
    "rtl/akepa_east_stream.sv",
    "rtl/akepa_east_end.sv",
    "tests/unit/east_end_tb.sv",
]


def load_reference():
    path = ROOT / "model" / "akepa_arith.py"
    if not path.exists():
        sys.exit(f"FAIL: reference arithmetic {path} not found")
    spec = importlib.util.spec_from_file_location("akepa_arith", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def accumulator(rng):
    kind = rng.random()
    if kind < 0.08:
        return 0
    if kind < 0.12:
        return rng.choice([-(1 << 39), (1 << 39) - 1, 1, -1])
    if kind < 0.22:
        # ties and near ties on the bits rounded away
        length = rng.randint(25, 38)
        shift = length - 23
        value = (1 << length) | (rng.getrandbits(23) << shift) | (1 << (shift - 1))
        value += rng.choice([-1, 0, 0, 1])
        return value if rng.random() < 0.5 else -value
    if kind < 0.55:
        value = rng.getrandbits(40)
        return value - (1 << 40) if value >> 39 else value
    length = rng.randint(1, 39)
    value = rng.getrandbits(length) | (1 << (length - 1))
    return value if rng.random() < 0.5 else -value


def exponent_sum(rng):
    kind = rng.random()
    if kind < 0.8:
        return rng.randint(140, 320)
    if kind < 0.9:
        return rng.randint(0, 140)
    return rng.randint(320, 511)


def write_vectors(path, seed):
    reference = load_reference()
    rng = random.Random(seed)
    lines = []
    for _ in range(WINDOWS):
        window_exponent = exponent_sum(rng)
        for _ in range(128):
            value = accumulator(rng)
            result = reference.normalize(value, window_exponent) & 0xFFFFFFFF
            lines.append(f"{window_exponent:03x}{value & MASK40:010x}{result:08x}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, nargs="*", default=[1, 2, 3])
    parser.add_argument("--build", default=str(ROOT / "build" / "rtl-east" / "east_end"))
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    build = Path(arguments.build)
    if shutil.which("verilator") is None:
        sys.exit("FAIL: verilator not found")
    build.mkdir(parents=True, exist_ok=True)

    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", "east_end_tb",
               "-j", str(arguments.threads), "--Mdir", str(build / "obj"), "-o", "east_end_tb"]
    command += [str(ROOT / source) for source in SOURCES]
    if subprocess.run(command, stdout=subprocess.DEVNULL).returncode != 0:
        sys.exit("FAIL: bench did not build")

    failed = False
    for seed in arguments.seeds:
        vectors = build / f"normalize_{seed}.hex"
        write_vectors(vectors, seed)
        run = subprocess.run([str(build / "obj" / "east_end_tb"), f"+verilator+seed+{seed}", f"+vectors={vectors}",
                              f"+windows={WINDOWS}"], capture_output=True, text=True)
        print(run.stdout, end="")
        if run.returncode != 0 or "PASS" not in run.stdout:
            print(f"FAIL: seed {seed}")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
