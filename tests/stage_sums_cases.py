#!/usr/bin/env python3
"""Bad-input cases of scripts/stage_sums.py.

Writes small build folders under WORK: 'a' and 'b' hold the same content,
with other write times in the SPEF's *DATE line and in the GDS's BGNLIB and
BGNSTR records, and must compare as identical. Each damaged copy of 'b' must
fail the comparison: one byte changed in the GDS's geometry, one line changed
in the SPEF's body, and one file left out. Exits 1 on any other outcome.

    stage_sums_cases.py WORK
"""

import os
import shutil
import struct
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "stage_sums.py")


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def gds(stamp, x=0):
    times = struct.pack(">12h", *([stamp] * 12))
    boundary = struct.pack(">10i", x, 0, 1000, 0, 1000, 1000, 0, 1000, x, 0)
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),          # HEADER
        record(0x01, 0x02, times),                           # BGNLIB
        record(0x02, 0x06, b"LIB\0"),                        # LIBNAME
        record(0x05, 0x02, times),                           # BGNSTR
        record(0x06, 0x06, b"TOP\0"),                        # STRNAME
        record(0x08, 0x00),                                  # BOUNDARY
        record(0x0D, 0x02, struct.pack(">h", 8)),            # LAYER
        record(0x0E, 0x02, struct.pack(">h", 0)),            # DATATYPE
        record(0x10, 0x03, boundary),                        # XY
        record(0x11, 0x00),                                  # ENDEL
        record(0x07, 0x00),                                  # ENDSTR
        record(0x04, 0x00),                                  # ENDLIB
    ])


def build(folder, stamp, spef_body="*D_NET n1 0.5\n", gds_x=0, leave_out=None):
    files = {
        "flow/lvl/1_synth.v": b"module top; endmodule\n",
        "flow/lvl/9_final.spef": f'*SPEF "IEEE 1481-1998"\n*DATE "{stamp}"\n{spef_body}'.encode(),
        "flow/lvl/9_final.gds": gds(stamp, gds_x),
        "handoff/lvl/lvl.lef": b"MACRO lvl\nEND lvl\n",
        "handoff/work/lvl/ignored.lib": f"library (x) {{ /* {stamp} */ }}\n".encode(),
    }
    for path, content in files.items():
        if path == leave_out:
            continue
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "wb") as stream:
            stream.write(content)


def sums(work, name):
    result = subprocess.run([sys.executable, SCRIPT, "write", os.path.join(work, name)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"stage_sums write failed on {name}: {result.stderr}")
    path = os.path.join(work, name + ".sums")
    with open(path, "w") as stream:
        stream.write(result.stdout)
    return path


def compare(first, second):
    return subprocess.run([sys.executable, SCRIPT, "compare", first, second],
                          capture_output=True, text=True)


def main(work):
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    build(os.path.join(work, "a"), 1)
    build(os.path.join(work, "b"), 2)
    build(os.path.join(work, "gds_geometry"), 2, gds_x=1)
    build(os.path.join(work, "spef_body"), 2, spef_body="*D_NET n1 0.6\n")
    build(os.path.join(work, "missing"), 2, leave_out="flow/lvl/1_synth.v")
    reference = sums(work, "a")
    failures = 0
    same = compare(reference, sums(work, "b"))
    if same.returncode != 0:
        print(f"stage_sums: the copy with other write times failed:\n{same.stdout}")
        failures += 1
    for case in ("gds_geometry", "spef_body", "missing"):
        result = compare(reference, sums(work, case))
        if result.returncode != 1 or "FAIL" not in result.stdout:
            print(f"stage_sums: the {case} copy did not fail:\n{result.stdout}")
            failures += 1
    if failures:
        return 1
    print("stage_sums: passed the copy with other write times and failed every damaged copy")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
