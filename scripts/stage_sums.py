#!/usr/bin/env python3
"""Checksums of a build folder's stage outputs, and their comparison.

    stage_sums.py write BUILD > SUMS
    stage_sums.py compare SUMS_A SUMS_B

'write' lists the sha256 of every netlist, database, DEF, SPEF, GDS, LEF and
Liberty file under BUILD/flow and BUILD/handoff (the hand-off's work folder
left out), one line per file, sorted by path. Two fields carry the time at
which a file was written and are left out of the sum, so that two runs of
one commit can be compared by content: the '*DATE' line of a SPEF, and the
modification and access times of a GDS library and of each of its
structures (records BGNLIB and BGNSTR). Nothing else is changed.

'compare' prints 'same', 'DIFF' or 'ONLY A' / 'ONLY B' for each path and
exits with status 1 when any path differs or stands in one list only.
"""

import hashlib
import os
import struct
import sys

EXTENSIONS = (".odb", ".v", ".def", ".spef", ".gds", ".lef", ".lib")
GDS_TIME_RECORDS = (0x01, 0x05)  # BGNLIB, BGNSTR


def gds_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        chunk = data[offset:offset + length]
        if record in GDS_TIME_RECORDS:
            chunk = chunk[:4] + bytes(length - 4)
        digest.update(chunk)
        offset += length
        if record == 0x04:  # ENDLIB: the rest is padding
            digest.update(data[offset:])
            break
    return digest.hexdigest()


def spef_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def plain_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def file_sum(path):
    if path.endswith(".gds"):
        return gds_sum(path)
    if path.endswith(".spef"):
        return spef_sum(path)
    return plain_sum(path)


def stage_files(build):
    files = []
    for top in ("flow", "handoff"):
        root = os.path.join(build, top)
        if not os.path.isdir(root):
            raise SystemExit(f"stage_sums: no folder {root}")
        for folder, subfolders, names in os.walk(root):
            subfolders[:] = sorted(s for s in subfolders
                                   if not (top == "handoff" and folder == root and s == "work"))
            for name in names:
                if name.endswith(EXTENSIONS):
                    files.append(os.path.relpath(os.path.join(folder, name), build))
    if not files:
        raise SystemExit(f"stage_sums: no stage output under {build}")
    return sorted(files)


def write(build):
    for path in stage_files(build):
        print(f"{file_sum(os.path.join(build, path))}  {path}")


def read_sums(path):
    sums = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                raise SystemExit(f"stage_sums: {path}:{number}: not a checksum line")
            sums[fields[1]] = fields[0]
    if not sums:
        raise SystemExit(f"stage_sums: {path} lists no file")
    return sums


def compare(first, second):
    a, b = read_sums(first), read_sums(second)
    misses = 0
    for path in sorted(set(a) | set(b)):
        if path not in b:
            status = "ONLY A"
        elif path not in a:
            status = "ONLY B"
        elif a[path] == b[path]:
            status = "same"
        else:
            status = "DIFF"
        misses += status != "same"
        print(f"{status:7s} {a.get(path, b.get(path))[:16]}  {path}")
    total = len(set(a) | set(b))
    if misses:
        print(f"stage_sums: FAIL, {misses} of {total} files differ or stand in one list only")
        return 1
    print(f"stage_sums: PASS, {total} of {total} files identical")
    return 0


def main(argv):
    if len(argv) == 2 and argv[0] == "write":
        write(argv[1])
        return 0
    if len(argv) == 3 and argv[0] == "compare":
        return compare(argv[1], argv[2])
    print(__doc__, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
