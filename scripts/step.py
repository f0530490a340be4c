#!/usr/bin/env python3
# usage: scripts/step.py MARKER [--after MARKER | --base FILE=SAVED ...] [--state FILE ...]
#                        [--input FILE ...] -- COMMAND ...
# Runs a flow step that make's own rules do not date, unless its marker holds the same command and is
# newer than the marker of the step before it and than every input. The ECO steps rewrite a few files in place (--state), so
# each step saves the ones that it changed beside its marker and a step that runs again first gets
# back the files as the step before it left them.

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path


def fail(name, text):
    print(f"step {name}: {text}")
    sys.exit(1)


def main():
    if "--" not in sys.argv:
        sys.exit("usage: scripts/step.py MARKER [options] -- COMMAND ...")
    split = sys.argv.index("--")
    command = sys.argv[split + 1:]
    parser = argparse.ArgumentParser(prog="scripts/step.py")
    parser.add_argument("marker", type=Path)
    parser.add_argument("--after", type=Path)
    parser.add_argument("--base", action="append", default=[])
    parser.add_argument("--state", action="append", default=[])
    parser.add_argument("--input", action="append", default=[])
    options = parser.parse_args(sys.argv[1:split])
    marker = options.marker
    name = marker.name.removesuffix(".done")
    if not command:
        fail(name, "no command after --")

    # kept
    inputs = [Path(path) for path in options.input] + ([options.after] if options.after else [])
    if marker.exists():
        stale = [path for path in inputs if not path.exists() or path.stat().st_mtime_ns > marker.stat().st_mtime_ns]
        if json.loads(marker.read_text())["command"] != command:
            print(f"step {name}: runs again with another command")
        elif stale:
            print(f"step {name}: runs again, since {stale[0]} is newer or missing")
        else:
            print(f"step {name}: kept, its marker is newer than its inputs")
            return
        marker.unlink()

    # the files as the step before left them
    if options.after:
        if not options.after.exists():
            fail(name, f"the step before it has not run ({options.after} is missing)")
        state = json.loads(options.after.read_text())["state"]
    else:
        state = dict(pair.split("=", 1) for pair in options.base)
    for target, saved in state.items():
        if not Path(saved).exists():
            fail(name, f"{saved} is missing")
        now, before = Path(target), Path(saved).stat()
        if not now.exists() or now.stat().st_mtime_ns != before.st_mtime_ns or now.stat().st_size != before.st_size:
            shutil.copy2(saved, target)

    dates = {path: Path(path).stat().st_mtime_ns if Path(path).exists() else None for path in options.state}
    result = subprocess.run(command)
    if result.returncode:
        sys.exit(result.returncode)

    # changed files saved beside the marker
    folder = marker.with_name(name + ".saved")
    for path in options.state:
        if Path(path).exists() and Path(path).stat().st_mtime_ns != dates[path]:
            folder.mkdir(exist_ok=True)
            saved = folder / Path(path).name
            shutil.copy2(path, saved)
            state[path] = str(saved)
    temporary = marker.with_suffix(".tmp")
    temporary.write_text(json.dumps({"command": command, "state": state}, indent=1) + "\n")
    os.replace(temporary, marker)


if __name__ == "__main__":
    main()
