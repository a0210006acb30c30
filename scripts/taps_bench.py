# ==============================================================================
# taps_bench.py : the top's testbench with the four paths at another TAPS
# ==============================================================================
#
# The design is built with TAPS 1, and the sign-off bench runs it there
# (Moose-TDL Specification, section 1). The lengths 2 and 3 are accepted as
# well, and at TAPS 1 nothing that depends on them reaches an output. This
# script writes, under its output folder, a copy of the top's RTL whose four
# path instances set TAPS to N, builds the top's bench with its own TAPS
# parameter set to N (Verilator, with the kit's SRAM and cell models), and
# runs every bench run that the top's design file lists. A run passes when
# it prints its header with TAPS N, exits with 0, prints no BENCH FAIL and no
# error, and its last line before the simulator's report is BENCH PASS.
#
# With --fault NAME, one named line of the RTL is changed in a copy first,
# and the script passes only if a run that started in the right
# configuration then fails or hangs: the bad input of this test.

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "designs/moose_tdl.json"
TOP_RTL = "rtl/moose_tdl.sv"

# One-line faults, each as the file, the line as written and the line as
# changed. Each must match exactly one line of the current RTL.
FAULTS = {
    # The filter's output width taken from the wrong length: 12 bits at
    # TAPS 3 and 13 at TAPS 2, where the path expects 13 and 12
    "fir_width": (
        "rtl/tdl_fir.sv",
        "  localparam int WIDTH       = (TAPS == 3) ? 13 : 12",
        "  localparam int WIDTH       = (TAPS == 2) ? 13 : 12",
    ),
}

# The path instances of the top, as written in its RTL
PATH_INSTANCE = re.compile(r"^(\s*)tdl_path (u_path[0-3]) \($")
PATH_COUNT = 4

VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
]

BUILD_TIMEOUT_S = 900


def fail(message):
    print(f"TAPS BENCH FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    with open(os.path.join(ROOT, path)) as handle:
        return handle.read().split("\n")


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def top_copy(taps, out):
    """The top's RTL with its four path instances at TAPS taps"""
    lines = read_lines(TOP_RTL)
    changed = []
    for index, line in enumerate(lines):
        match = PATH_INSTANCE.match(line)
        if match:
            lines[index] = f"{match.group(1)}tdl_path #(.TAPS ({taps})) {match.group(2)} ("
            changed.append(match.group(2))
    if sorted(changed) != [f"u_path{n}" for n in range(PATH_COUNT)]:
        fail(f"{TOP_RTL}: expected the instances u_path0 to u_path3, found {changed}")
    path = os.path.join(out, "moose_tdl.sv")
    write_lines(path, lines)
    print(f"taps bench: {TOP_RTL} written with TAPS {taps} on {', '.join(changed)}")
    return path


def fault_copy(name, out):
    """A copy of one RTL file with the named line changed"""
    source, old, new = FAULTS[name]
    lines = read_lines(source)
    hits = [index for index, line in enumerate(lines) if line == old]
    if len(hits) != 1:
        fail(f"fault {name}: {len(hits)} lines of {source} read '{old.strip()}', expected 1")
    lines[hits[0]] = new
    path = os.path.join(out, "fault_" + os.path.basename(source))
    write_lines(path, lines)
    print(f"taps bench: fault {name}, {source} line {hits[0] + 1}: '{old.strip()}' -> '{new.strip()}'")
    return source, path


def kit_models():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    cells = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    files = [
        os.path.join(sram, "RM_IHPSG13_2P_512x32_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
        os.path.join(cells, "sg13g2_udp.v"),
    ]
    library = os.path.join(cells, "sg13g2_stdcell.v")
    for path in files + [library]:
        if not os.path.isfile(path):
            fail(f"missing kit model {path}")
    return files + ["-v", library]


def judge(log, status, taps):
    """None for a passing run, else the reason it did not pass"""
    lines = [line for line in log.split("\n") if line.strip()]
    header = [line for line in lines if line.startswith("moose_tdl_tb: test ")]
    if not header:
        return "no header line"
    if not header[0].endswith(f", TAPS {taps}"):
        return f"header '{header[0]}' does not give TAPS {taps}"
    if any("BENCH FAIL" in line for line in lines):
        return "BENCH FAIL"
    errors = [line for line in lines if line.startswith("%Error") or line.startswith("%Fatal")]
    if errors:
        return errors[0]
    if status != 0:
        return f"exit status {status}"
    own = [line for line in lines if not line.startswith("- ")]
    if not own or own[-1] != "BENCH PASS":
        return f"last line '{own[-1] if own else ''}' is not BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser(description="The top's bench with the paths at another TAPS")
    parser.add_argument("--taps", type=int, required=True, choices=[1, 2, 3])
    parser.add_argument("--fault", choices=sorted(FAULTS), help="one-line fault to build in, which must be caught")
    parser.add_argument("--out", required=True, help="build folder, emptied first")
    parser.add_argument("--threads", type=int, default=2, help="compile jobs and runs side by side")
    parser.add_argument("--timeout", type=int, default=120, help="seconds allowed to each run")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    if shutil.which("verilator") is None:
        fail("verilator not found")
    with open(DESIGN) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]

    out = os.path.abspath(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    replaced = {TOP_RTL: top_copy(arguments.taps, out)}
    if arguments.fault:
        source, path = fault_copy(arguments.fault, out)
        replaced[source] = path
    files = [replaced.get(path, path) for path in design["files"]]
    if TOP_RTL not in design["files"]:
        fail(f"{DESIGN} does not list {TOP_RTL}")
    for source in replaced:
        if source not in design["files"]:
            fail(f"{DESIGN} does not list {source}")

    # Build
    command = (["verilator"] + VERILATOR_FLAGS
               + ["-j", str(arguments.threads), "--Mdir", os.path.join(out, "obj"),
                  "--top-module", bench["top"], f"-GTAPS={arguments.taps}", "-o", "bench"]
               + kit_models() + files + bench["files"])
    with open(os.path.join(out, "build.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    start = time.time()
    with open(os.path.join(out, "build.log"), "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=BUILD_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            fail(f"the build took over {BUILD_TIMEOUT_S} s (see {out}/build.log)")
    if status != 0:
        fail(f"verilator exited with {status} (see {out}/build.log)")
    print(f"taps bench: built in {time.time() - start:.0f} s")

    # Runs
    binary = os.path.join(out, "obj", "bench")

    def run(plusargs):
        arguments_list = plusargs.split() + [f"+period_ns={period_ns}"]
        name = plusargs.replace("+", "").replace(" ", ",")
        try:
            result = subprocess.run([binary] + arguments_list, capture_output=True, text=True,
                                    timeout=arguments.timeout)
            log, status, hung = result.stdout + result.stderr, result.returncode, False
        except subprocess.TimeoutExpired as expired:
            output = (expired.stdout or b"") + (expired.stderr or b"")
            log = output.decode(errors="replace") if isinstance(output, bytes) else output
            status, hung = None, True
        with open(os.path.join(out, f"run.{name}.log"), "w") as handle:
            handle.write(log)
        reason = f"no end within {arguments.timeout} s" if hung else judge(log, status, arguments.taps)
        started = any(line.startswith("moose_tdl_tb: test ") and line.endswith(f", TAPS {arguments.taps}")
                      for line in log.split("\n"))
        return name, reason, started

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        results = list(pool.map(run, bench["plusargs"]))

    for name, reason, _ in results:
        print(f"taps bench: TAPS {arguments.taps} run {name}: {'pass' if reason is None else reason}")

    if arguments.fault:
        caught = [name for name, reason, started in results if reason is not None and started]
        if not caught:
            fail(f"fault {arguments.fault} at TAPS {arguments.taps}: no run that started with TAPS "
                 f"{arguments.taps} failed")
        print(f"TAPS BENCH PASS: fault {arguments.fault} at TAPS {arguments.taps} caught by "
              f"{len(caught)} of {len(results)} runs")
    else:
        missed = [name for name, reason, _ in results if reason is not None]
        if missed:
            fail(f"TAPS {arguments.taps}: {len(missed)} of {len(results)} runs failed: {', '.join(missed)}")
        print(f"TAPS BENCH PASS: TAPS {arguments.taps}, {len(results)} of {len(results)} runs passed")


if __name__ == "__main__":
    main()
