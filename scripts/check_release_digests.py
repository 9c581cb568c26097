#!/usr/bin/env python3
"""Compare rebuilt files with the digests that a release recorded."""

import argparse
import hashlib
import pathlib
import sys


def digest(path):
    data = path.read_bytes()
    if path.suffix == ".spef":
        lines = data.splitlines(keepends=True)
        data = b"".join(line for line in lines if not line.startswith(b"*DATE "))
    elif path.suffix == ".sdc":
        data = b"".join(sorted_derates(data.splitlines(keepends=True)))
    return hashlib.sha256(data).hexdigest()


# Sort each run of derates on library cells
# The timer writes them in no fixed order, so two runs on one database can differ there.
def sorted_derates(lines):
    result = []
    run = []
    for line in lines + [b""]:
        if line.startswith(b"set_timing_derate ") and b"[get_lib_cells " in line:
            run.append(line)
            continue
        result.extend(sorted(run))
        run = []
        result.append(line)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("digests", type=pathlib.Path, help="file of 'sha256  build/PATH' lines")
    parser.add_argument("--build", default="build", help="build folder that stands for build/ in the file")
    arguments = parser.parse_args()

    # Read the recorded digests
    entries = []
    for number, line in enumerate(arguments.digests.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64 or not fields[1].startswith("build/"):
            print(f"digests: {arguments.digests}:{number}: unreadable line: {line}")
            return 1
        entries.append((fields[0], pathlib.Path(arguments.build) / fields[1][len("build/"):]))
    if not entries:
        print(f"digests: {arguments.digests} holds no digest")
        return 1

    # Compare each rebuilt file
    failed = 0
    for recorded, path in entries:
        if not path.is_file():
            print(f"digests: {path}: MISSING")
            failed += 1
        elif digest(path) != recorded:
            print(f"digests: {path}: FAILED")
            failed += 1
        else:
            print(f"digests: {path}: OK")
    print(f"digests: {len(entries) - failed} of {len(entries)} files equal {arguments.digests}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
