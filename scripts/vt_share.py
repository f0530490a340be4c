#!/usr/bin/env python3
# usage: scripts/vt_share.py [--selftest] [FILE.v | FILE.odb ...]

import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SLVT_LIMIT = 32.0
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

DEFAULT_FILES = [
    "build/flow/akepa_tile/results/asap7/akepa_tile/base/1_2_yosys.v",
    "build/flow/akepa_tile/results/asap7/akepa_tile/base/3_place.odb",
    "build/flow/akepa/results/asap7/akepa/base/1_2_yosys.v",
    "build/flow/akepa/results/asap7/akepa/base/3_place.odb",
]

STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
MACROS = {"fakeram7_256x256", "akepa_tile"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class Unreadable(Exception):
    pass


def classify(master, counts, excluded):
    cell = STANDARD_CELL.match(master)
    if cell and PHYSICAL_ONLY.match(cell.group(1)):
        excluded["filler or tap"] += 1
    elif cell:
        counts[cell.group(2)] += 1
    elif master in MACROS:
        excluded["macro"] += 1
    else:
        raise Unreadable(f"cell {master} is neither an ASAP7 standard cell nor a known macro")


def read_netlist(path):
    levels = {}
    module = None
    for number, line in enumerate(open(path), 1):
        line = line.split("//")[0].strip()
        if not line or line.startswith((".", "(*", ")", "`")):
            continue
        words = line.split()
        if words[0] == "module":
            module = re.match(r"module\s+([\w\\$]+)", line).group(1)
            levels[module] = (Counter(), Counter())
            continue
        if words[0] in KEYWORDS or module is None:
            continue
        if len(words) < 2 or not re.match(r"^[A-Za-z_]\w*$", words[0]):
            continue
        if "(" not in line and not words[1].startswith("\\"):
            continue
        try:
            classify(words[0], *levels[module])
        except Unreadable as error:
            raise Unreadable(f"{path}:{number}: {error}")
    return levels


def read_database(path):
    import odb

    database = odb.read_db(odb.dbDatabase.create(), str(path))
    if database is None or database.getChip() is None:
        raise Unreadable(f"{path}: no block in the database")
    block = database.getChip().getBlock()
    counts, excluded = Counter(), Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            excluded["macro"] += 1
        elif master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            excluded["filler or tap"] += 1
        else:
            classify(master.getName(), counts, excluded)
    return {block.getName(): (counts, excluded)}


def report(path, levels):
    misses = 0
    for level, (counts, excluded) in levels.items():
        total = sum(counts.values())
        print(f"{path} ({level})")
        print("  flavor    cells   share")
        for suffix, name in FLAVORS.items():
            share = 100.0 * counts[suffix] / total if total else 0.0
            print(f"  {name:<6} {counts[suffix]:8d}  {share:5.1f}%")
        left_out = ", ".join(f"{count} {kind}" for kind, count in sorted(excluded.items())) or "none"
        print(f"  left out: {left_out}")
        share = 100.0 * counts["SL"] / total if total else 100.0
        if total == 0:
            print(f"FAIL vt_share: {level} in {path} has no standard cells")
            misses += 1
        elif share > SLVT_LIMIT:
            print(f"FAIL vt_share: {level} SLVT share {share:.1f}% of {total} cells is above {SLVT_LIMIT:.0f}%")
            misses += 1
        else:
            print(f"PASS vt_share: {level} SLVT share {share:.1f}% of {total} cells")
    return misses


def run_in_openroad(files):
    # plain Python has no odb module, so the database files go to OpenROAD's own interpreter
    if shutil.which("openroad") is None:
        print("FAIL vt_share: openroad not found, needed for " + " ".join(map(str, files)))
        return 1
    result = subprocess.run(["openroad", "-python", "-exit", __file__, *map(str, files)],
                            capture_output=True, text=True, timeout=900)
    summary = re.compile(r"^(PASS vt_share: every level|FAIL vt_share: \d+ miss|\[WARNING ORD-0039\])")
    lines = [line for line in result.stdout.splitlines() if not summary.match(line)]
    print("\n".join(lines))
    verdicts = [line for line in lines if line.startswith(("PASS vt_share", "FAIL vt_share"))]
    if result.returncode != 0 and not any(line.startswith("FAIL") for line in verdicts):
        print(f"FAIL vt_share: openroad exited with {result.returncode}: {result.stderr.strip()[-300:]}")
    if not verdicts:
        print("FAIL vt_share: no verdict from openroad for " + " ".join(map(str, files)))
        return 1
    return 0 if result.returncode == 0 else 1


def check(files):
    misses = 0
    databases = []
    for path in files:
        if not path.exists():
            print(f"FAIL vt_share: {path} not found")
            misses += 1
            continue
        try:
            if path.suffix == ".odb":
                try:
                    import odb  # noqa: F401
                except ImportError:
                    databases.append(path)
                    continue
                misses += report(path, read_database(path))
            else:
                levels = read_netlist(path)
                if not levels:
                    raise Unreadable(f"{path}: no module found")
                misses += report(path, levels)
        except (Unreadable, OSError, UnicodeDecodeError) as error:
            print(f"FAIL vt_share: {error}")
            misses += 1
    if databases:
        misses += run_in_openroad(databases)
    return misses


def selftest():
    # 33 SLVT cells of 100 must fail, 32 of 100 must pass, fillers, taps and macros aside
    folder = ROOT / "build/checks/vt_share"
    folder.mkdir(parents=True, exist_ok=True)
    outcomes = {}
    for slvt, expected in ((33, "FAIL"), (32, "PASS")):
        path = folder / f"selftest_{slvt}.v"
        lines = [f"module selftest_{slvt} (a, y);", "  input a;", "  output y;"]
        flavors = ["SL"] * slvt + ["L"] * 40 + ["R"] * (60 - slvt)
        for index, suffix in enumerate(flavors):
            lines.append(f"  INVx1_ASAP7_75t_{suffix} cell{index} (.A(a), .Y(y));")
        lines.append("  TAPCELL_ASAP7_75t_R tap0 ();")
        lines.append("  FILLER_ASAP7_75t_SL filler0 ();")
        lines.append("  fakeram7_256x256 sram0 (.clk(a));")
        lines.append("endmodule")
        path.write_text("\n".join(lines) + "\n")
        misses = report(path, read_netlist(path))
        outcomes[slvt] = ("FAIL" if misses else "PASS") == expected
    if all(outcomes.values()):
        print("PASS vt_share selftest: 33% SLVT failed and 32% passed as they must")
        return 0
    print("FAIL vt_share selftest: the limit did not separate 33% from 32%")
    return 1


def main(arguments):
    if arguments == ["--selftest"]:
        return selftest()
    files = [ROOT / name for name in (arguments or DEFAULT_FILES)]
    misses = check(files)
    if misses:
        print(f"FAIL vt_share: {misses} miss{'es' if misses > 1 else ''}")
        return 1
    print("PASS vt_share: every level within the SLVT limit")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
