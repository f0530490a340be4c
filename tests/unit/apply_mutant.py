#!/usr/bin/env python3
"""Copies rtl/ to OUT/rtl with one sign-off survivor written back into the source."""

import argparse
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Each edit names a file, a text that must occur exactly once and its replacement. The top's
# survivors sit in one instance, so the buffer takes a parameter that only buffers[0] sets.
MUTANTS = {
    "tag_east": [
        ("akepa_tile.sv",
         "            valid_east <= 1'b0;\n            tag_east <= TAG_IDLE;",
         "            valid_east <= 1'b0;\n            tag_east <= TAG_ARM;"),
    ],
    "read_pending": [
        ("akepa_buffer.sv",
         "module akepa_buffer (",
         "module akepa_buffer #(\n    parameter bit MUTANT = 1'b0\n) ("),
        ("akepa_buffer.sv",
         "        if (reset) begin\n            read_pending <= 1'b0;",
         "        if (reset && !MUTANT) begin\n            read_pending <= 1'b0;"),
        ("akepa_east_end.sv",
         "        akepa_buffer buffer (",
         "        akepa_buffer #(.MUTANT(index == 0)) buffer ("),
    ],
    "checkpoint_haul": [
        ("akepa.sv",
         "                job_haul_valid[s] <= ~job_haul_valid[s-1];\n            end\n        end\n",
         "                job_haul_valid[s] <= ~job_haul_valid[s-1];\n            end\n        end\n"
         "        checkpoint_haul_valid[2] <= ~checkpoint_haul_valid[1];\n"),
    ],
    "valid_operand": [
        ("akepa_tile.sv",
         "assign busy = valid_west || valid_operand || valid_product",
         "assign busy = valid_west || (s == 2 ? 1'b0 : valid_operand) || valid_product"),
    ],
    "beats_enough_moved": [
        ("akepa_west_stream.sv",
         "    assign beats_enough_moved = take || (|port_beats_left[27:2])",
         "    assign beats_enough_moved = 1'b1"),
    ],
    # not a sign-off mutant: buffer 0 flags its read data after a write instead of a read, for the
    # read_pending proof's self-test
    "read_pending_write": [
        ("akepa_buffer.sv",
         "module akepa_buffer (",
         "module akepa_buffer #(\n    parameter bit MUTANT = 1'b0\n) ("),
        ("akepa_buffer.sv",
         "            read_pending <= sram_enable & ~sram_write;",
         "            read_pending <= sram_enable & (MUTANT ? sram_write : ~sram_write);"),
        ("akepa_east_end.sv",
         "        akepa_buffer buffer (",
         "        akepa_buffer #(.MUTANT(index == 0)) buffer ("),
    ],
    # not a sign-off mutant: a variant that does change an output, for the haul proof's self-test
    "haul_stage3": [
        ("akepa.sv",
         "                job_haul_valid[s] <= ~job_haul_valid[s-1];\n            end\n        end\n",
         "                job_haul_valid[s] <= ~job_haul_valid[s-1];\n            end\n        end\n"
         "        checkpoint_haul_valid[3] <= ~checkpoint_haul_valid[2];\n"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("out", help="folder that receives rtl/")
    arguments = parser.parse_args()

    target = Path(arguments.out) / "rtl"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(ROOT / "rtl", target)

    for name, old, new in MUTANTS[arguments.mutant]:
        path = target / name
        text = path.read_text()
        if text.count(old) != 1:
            sys.exit(f"FAIL: {arguments.mutant}: the text to replace occurs {text.count(old)} times in {name}")
        path.write_text(text.replace(old, new))
    print(f"{arguments.mutant}: {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
