#!/usr/bin/env python3
# usage: scripts/input_dates.py MANIFEST
# Gives each file of the checkout whose content the build folder has seen before the date that it
# had then, and records the content and date of every other one. The flow's stages are dated by make,
# so a fresh checkout of unchanged files leaves the build folder's results current, and a changed
# file is newer than every result made before the change. Prints "ok" when done.

import hashlib
import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SKIPPED = {".git", "build", "__pycache__"}


def source_files():
    for folder, folders, files in os.walk(ROOT):
        folders[:] = [name for name in folders if name not in SKIPPED and not os.path.islink(os.path.join(folder, name))]
        for name in files:
            path = Path(folder) / name
            if not path.is_symlink():
                yield path.relative_to(ROOT).as_posix()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scripts/input_dates.py MANIFEST")
    manifest = ROOT / sys.argv[1]
    seen = json.loads(manifest.read_text()) if manifest.exists() else {}

    for name in source_files():
        path = ROOT / name
        if path.is_symlink() or not path.is_file():
            continue
        content = digest(path)
        entry = seen.get(name)
        if entry and entry["sha256"] == content:
            if path.stat().st_mtime_ns != entry["mtime_ns"]:
                os.utime(path, ns=(entry["mtime_ns"], entry["mtime_ns"]))
        else:
            seen[name] = {"sha256": content, "mtime_ns": path.stat().st_mtime_ns}

    manifest.parent.mkdir(parents=True, exist_ok=True)
    temporary = manifest.with_suffix(".tmp")
    temporary.write_text(json.dumps(seen, indent=0, sort_keys=True))
    temporary.replace(manifest)
    print("ok")


if __name__ == "__main__":
    main()
