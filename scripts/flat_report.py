#!/usr/bin/env python3
# ==============================================================================
# flat_report.py : judge the flat timing and clock figures
# ==============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

SESSION_NAME = re.compile(r"^(?P<mode>[a-z]+)_(?P<corner>\w+)_(?P<analysis>setup|hold)\.figures$")


class FigureError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise FigureError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise FigureError(f"{where}: {text}")
    return value


def read_figures(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise FigureError(f"no figures in {path}")
    match = SESSION_NAME.match(path.name)
    if not match:
        raise FigureError(f"{path.name} is not named MODE_CORNER_ANALYSIS.figures")
    session = dict(match.groupdict(), path=path, groups={}, clocks={}, parasitics=None)
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "parasitics" and len(words) == 2:
            session["parasitics"] = words[1]
        elif words[0] == "group" and len(words) == 8:
            session["groups"][words[1]] = {
                "wns": number(words[3], path.name),
                "tns": number(words[5], path.name),
                "violators": int(number(words[7], path.name)),
            }
        elif words[0] == "clock" and len(words) == 4:
            session["clocks"].setdefault(words[1], {})[words[2]] = number(words[3], path.name)
        else:
            raise FigureError(f"{path.name}: unread line '{line}'")
    if session["parasitics"] is None:
        raise FigureError(f"{path.name}: no parasitics line")
    if not session["groups"]:
        raise FigureError(f"{path.name}: no path groups")
    return session


def clock_figure(session, clock, key):
    figures = session["clocks"].get(clock)
    if figures is None:
        raise FigureError(f"{session['path'].name}: no figures for clock {clock}")
    if key not in figures:
        raise FigureError(f"{session['path'].name}: no {key} for clock {clock}")
    return figures[key]


def parasitics_note(session):
    return "" if session["parasitics"] == "spef" else "  (no parasitics)"


# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

def judge_timing(sessions):
    lines = []
    failed = False
    for session in sessions:
        groups = session["groups"]
        wns = min(group["wns"] for group in groups.values())
        tns = sum(group["tns"] for group in groups.values())
        violators = sum(group["violators"] for group in groups.values())
        worst = min(groups, key=lambda name: groups[name]["wns"])
        verdict = "PASS" if violators == 0 and wns >= 0 else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{verdict}  flat {session['analysis']:5s} {session['mode']:5s} {session['corner']:20s} "
                     f"WNS {wns:8.3f} ns  TNS {tns:9.3f} ns  {violators:6d} violating  "
                     f"worst group {worst}{parasitics_note(session)}")
    return lines, failed


# ------------------------------------------------------------------------------
# Clock skew and insertion
# ------------------------------------------------------------------------------

def judge_clock(sessions, arguments):
    lines = []
    failed = False
    for session in sessions:
        name = f"{session['mode']:5s} {session['corner']:20s}"
        pins = clock_figure(session, arguments.clock, "pins")
        sram_pins = clock_figure(session, arguments.clock, "sram_pins")
        if pins <= 0:
            raise FigureError(f"{session['path'].name}: empty pin list for {arguments.clock}")
        if sram_pins != arguments.sram_pins:
            raise FigureError(f"{session['path'].name}: {sram_pins:.0f} SRAM clock pins, expected {arguments.sram_pins}")
        for instance in arguments.instances:
            if clock_figure(session, arguments.clock, f"pins_{instance}") <= 0:
                raise FigureError(f"{session['path'].name}: no {arguments.clock} sinks inside {instance}")
        low = clock_figure(session, arguments.clock, "min")
        high = clock_figure(session, arguments.clock, "max")
        spread = clock_figure(session, arguments.clock, "spread")
        if abs(spread - (high - low)) > 0.002:
            raise FigureError(f"{session['path'].name}: skew {spread} is not max {high} less min {low}")
        verdict = "PASS" if spread <= arguments.skew_max and high <= arguments.insertion_max else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{verdict}  flat clock {arguments.clock:4s} {name} {pins:6.0f} sinks  "
                     f"min {low:6.3f}  max {high:6.3f}  skew {spread:6.3f} (<= {arguments.skew_max})  "
                     f"insertion {high:6.3f} (<= {arguments.insertion_max}) ns{parasitics_note(session)}")
        for clock in arguments.information:
            low = clock_figure(session, clock, "min")
            high = clock_figure(session, clock, "max")
            spread = clock_figure(session, clock, "spread")
            count = clock_figure(session, clock, "pins")
            lines.append(f"INFO  flat clock {clock:4s} {name} {count:6.0f} sinks  "
                         f"min {low:6.3f}  max {high:6.3f}  skew {spread:6.3f}  insertion {high:6.3f} ns")
    return lines, failed


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("check", choices=["timing", "clock"])
parser.add_argument("figures", nargs="+", type=Path)
parser.add_argument("--summary", type=Path, required=True)
parser.add_argument("--clock", default="clk")
parser.add_argument("--information", nargs="*", default=["pclk"])
parser.add_argument("--instances", nargs="*", default=[])
parser.add_argument("--sram-pins", type=int, default=0)
parser.add_argument("--skew-max", type=float)
parser.add_argument("--insertion-max", type=float)
arguments = parser.parse_args()

try:
    sessions = [read_figures(path) for path in arguments.figures]
    if arguments.check == "timing":
        lines, failed = judge_timing(sessions)
    else:
        if arguments.skew_max is None or arguments.insertion_max is None:
            raise FigureError("the clock check needs --skew-max and --insertion-max")
        lines, failed = judge_clock(sessions, arguments)
except FigureError as error:
    print(f"FLAT-ERROR: {error}")
    sys.exit(1)

arguments.summary.parent.mkdir(parents=True, exist_ok=True)
arguments.summary.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
