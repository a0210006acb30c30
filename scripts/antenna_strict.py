# ==============================================================================
# antenna_strict.py : antenna ratios of a GDS counted layer by layer
# ==============================================================================
#
# python3 scripts/antenna_strict.py --gds FILE --top CELL --work DIR [--threads N]
#
# Sign-off's antenna check reads the router's database, where a hardened
# block is an abstract, and the kit's antenna deck gives a net credit for a
# driver's diffusion even where only a metal above the layer in question
# joins that driver to the gate. This check runs a run-time copy of the
# kit's antenna deck (written under DIR, never kept in the repository) in
# which a net counts as protected on a layer only if diffusion of more than
# 0.16 um2 is joined to it through the layers up to that one. Each gate
# shape that the copy flags is listed with its cell, place and cumulative
# ratio, and the check fails if there is any. The kit's limit on the
# cumulative ratio (Ant.b) is 200.
#
# Three edits make the copy; each must match the deck as expected, or the
# check fails rather than run a deck that is not the one described here.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--summary", help="summary file (default: WORK/antenna_strict.txt)")
arguments = parser.parse_args()

summary_path = arguments.summary or os.path.join(arguments.work, "antenna_strict.txt")


def stop(message):
    print(f"ANTENNA-STRICT-ERROR: {message}")
    sys.exit(1)


if not os.path.isfile(arguments.gds) or os.path.getsize(arguments.gds) == 0:
    stop(f"no GDS {arguments.gds}")
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    stop("PDK_ROOT is not set")
decks = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
kit_deck = os.path.join(decks, "antenna.drc")
if not os.path.isfile(kit_deck):
    stop(f"no antenna deck {kit_deck}")

# ------------------------------------------------------------------------------
# The stricter copy of the deck
# ------------------------------------------------------------------------------

with open(kit_deck) as handle:
    text = handle.read()

edits = [
    # The net-wide diode flag, which sees drivers through every layer, is off
    ("area(d) > 0.16 ? 1 : 0", "0"),
    # Each layer's ratio reads the diffusion joined up to that layer ...
    ("{ var =>", '{ "d" => diode, var =>'),
    # ... and is zero where that diffusion is larger than 0.16 um2
    ("put('#{ratio_name}', area(#{var}) / area)",
     "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)"),
]
for old, new in edits:
    count = text.count(old)
    if count != 1:
        stop(f"the kit's deck holds '{old}' {count} times, not once")
    text = text.replace(old, new)

# The copy lies outside the kit's folder, so its own folder is named
text, count = re.subn(r"(?m)^\s*script_dir\s*=.*$", f"script_dir = '{decks}'", text)
if count != 1:
    stop(f"the kit's deck sets script_dir {count} times, not once")

os.makedirs(arguments.work, exist_ok=True)
deck = os.path.join(arguments.work, "antenna_strict.drc")
with open(deck, "w") as handle:
    handle.write(text)

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

report = os.path.join(arguments.work, "antenna_strict.lyrdb")
log = os.path.join(arguments.work, "antenna_strict.log")
if os.path.exists(report):
    os.remove(report)
command = ["klayout", "-b", "-r", deck,
           "-rd", f"input={os.path.abspath(arguments.gds)}",
           "-rd", f"topcell={arguments.top}",
           "-rd", f"report={os.path.abspath(report)}",
           "-rd", f"threads={arguments.threads}"]
with open(log, "w") as handle:
    result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
if result.returncode != 0:
    stop(f"klayout ended with code {result.returncode}, see {log}")
if not os.path.isfile(report):
    stop(f"klayout wrote no report {report}")
with open(log) as handle:
    log_text = handle.read()
if "Executing rule Ant.i" not in log_text:
    stop(f"the deck did not reach its last rule, see {log}")

# ------------------------------------------------------------------------------
# Read the report
# ------------------------------------------------------------------------------

try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    stop(f"unreadable report {report}: {error}")

flagged = {}
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    cell = (item.findtext("cell") or "").strip("'")
    values = item.find("values")
    if not category or values is None:
        stop(f"an item of {report} has no category or no values")
    shape = None
    ratios = {}
    for value in values:
        content = value.text or ""
        if content.startswith("polygon:") or content.startswith("box:"):
            shape = content.split(":", 1)[1].strip()
            continue
        match = re.match(r"^\[#(\w+)\]\s*float:\s*(\S+)$", content)
        if match:
            ratios[match.group(1)] = float(match.group(2))
    if shape is None:
        stop(f"an item of {report} in {category} has no shape")
    cumulative = [value for name, value in ratios.items() if name.startswith("sum_")]
    worst = max(cumulative) if cumulative else max(ratios.values(), default=float("nan"))
    key = (cell, shape)
    entry = flagged.setdefault(key, {"categories": [], "ratio": worst})
    entry["categories"].append(category)
    entry["ratio"] = max(entry["ratio"], worst)

lines = [f"antenna-strict: {arguments.gds} (top cell {arguments.top}), deck {deck}"]
for (cell, shape), entry in sorted(flagged.items(), key=lambda pair: -pair[1]["ratio"]):
    first = shape.strip("()").split(";")[0]
    lines.append(f"  gate in {cell} at ({first}): ratio {entry['ratio']:.1f}, "
                 f"{', '.join(sorted(set(entry['categories'])))}")
if flagged:
    lines.append(f"FAIL  antenna-strict: {len(flagged)} gate shapes flagged")
else:
    lines.append("PASS  antenna-strict: no gate shape flagged")
with open(summary_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if flagged else 0)
