# ==============================================================================
# damage_report.py : damaged copies of an antenna count's report
# ==============================================================================
#
# python3 tests/antenna/damage_report.py CASE COUNT_DIR COPY_DIR

import os
import re
import shutil
import sys

CASES = ("shape", "ratio", "category", "count", "truncated")

if len(sys.argv) != 4 or sys.argv[1] not in CASES:
    print(f"usage: damage_report.py CASE COUNT_DIR COPY_DIR, cases {CASES}")
    sys.exit(2)
case, source, target = sys.argv[1:4]

shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)
report = os.path.join(target, "antenna_strict.lyrdb")
summary = os.path.join(target, "antenna_strict.txt")


def first(pattern, replacement, text):
    damaged = re.sub(pattern, replacement, text, count=1)
    if damaged == text:
        print(f"damage_report.py: {case} found nothing to change")
        sys.exit(1)
    return damaged


text = open(report).read()
if case == "shape":
    # The first item's gate shape in a form that the reader does not know
    text = first(r"<value>polygon: ", "<value>outline: ", text)
elif case == "ratio":
    text = first(r"(\[#sum_\w+\] float: )[0-9.]+", r"\g<1>high", text)
elif case == "category":
    # A diode rule that no diode beside a gate can mend
    text = first(r"<category>'Ant\.b_\w+'</category>", "<category>'Ant.g'</category>", text)
elif case == "truncated":
    text = text[: len(text) // 2]
else:
    lines = open(summary).read().splitlines()
    lines[-1] = first(r"(\d+) gate shapes", lambda match: f"{int(match.group(1)) + 1} gate shapes", lines[-1])
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
with open(report, "w") as handle:
    handle.write(text)
