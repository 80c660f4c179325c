#!/usr/bin/env python3
"""Hand-off view checksums"""

import argparse
import hashlib
import os
import sys

MANIFEST = "MANIFEST.sha256"

# The layout and the timing views carry dates or tool output that can move
# by a digit between runs, so only the abstract, netlists and constraints
# must repeat.
REPEATING = (".lef", ".v", ".sdc")
LISTED = (".gds", ".lib", ".spef")


def kind_of(path):
    if path.endswith(REPEATING):
        return "repeats"
    if path.endswith(LISTED):
        return "listed"
    return ""


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def view_files(folder):
    found = []
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.relpath(os.path.join(root, name), folder)
            if kind_of(path):
                found.append(path)
    return sorted(found)


def read_manifest(path):
    entries = {}
    with open(path) as channel:
        for line in channel:
            # A recorded manifest may open with comment lines
            if line.strip() and not line.startswith("#"):
                digest, name = line.split(None, 1)
                entries[name.strip()] = digest
    return entries


def write(folder):
    files = view_files(folder)
    if not files:
        print(f"manifest: no views in {folder}")
        return 1
    lines = []
    for path in files:
        digest = checksum(os.path.join(folder, path))
        print(f"manifest: {digest[:16]}  {path}")
        lines.append(f"{digest}  {path}\n")
    with open(os.path.join(folder, MANIFEST), "w") as channel:
        channel.writelines(lines)
    print(f"manifest: {len(files)} views in {os.path.join(folder, MANIFEST)}")
    return 0


def compare(folder, record):
    if not os.path.isfile(record):
        print(f"manifest: FAIL  no recorded manifest {record}")
        return 1
    recorded = read_manifest(record)
    fresh_path = os.path.join(folder, MANIFEST)
    if not os.path.isfile(fresh_path):
        print(f"manifest: FAIL  no manifest in {folder}, run write first")
        return 1
    fresh = read_manifest(fresh_path)

    failures = 0
    for path in sorted(set(recorded) | set(fresh)):
        kind = kind_of(path)
        if path not in fresh:
            print(f"manifest: FAIL  {path} is missing")
            failures += 1
        elif path not in recorded:
            print(f"manifest: FAIL  {path} is new")
            failures += 1
        elif fresh[path] == recorded[path]:
            print(f"manifest: same  {path}")
        elif kind == "repeats":
            print(f"manifest: FAIL  {path} differs ({recorded[path][:16]} recorded, {fresh[path][:16]} now)")
            failures += 1
        else:
            print(f"manifest: note  {path} differs, listed only ({recorded[path][:16]} recorded, "
                  f"{fresh[path][:16]} now)")
    print(f"manifest: {'FAIL' if failures else 'PASS'}, {failures} of {len(set(recorded) | set(fresh))} views "
          f"differ where they must repeat or are missing")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write_command = commands.add_parser("write", help="write the manifest of a views folder")
    write_command.add_argument("folder")
    compare_command = commands.add_parser("compare", help="compare a views folder with a recorded manifest")
    compare_command.add_argument("folder")
    compare_command.add_argument("record")
    args = parser.parse_args()
    if args.command == "write":
        sys.exit(write(args.folder))
    sys.exit(compare(args.folder, args.record))


if __name__ == "__main__":
    main()
