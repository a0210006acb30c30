#!/usr/bin/env python3
# ==============================================================================
# drop_spef_nets.py : copy a SPEF without some of its nets
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--nets", required=True, help="regular expression on the net name")
arguments = parser.parse_args()

pattern = re.compile(arguments.nets)
names = {}
dropped = 0
skipping = False
in_map = False

with open(arguments.source) as source, open(arguments.target, "w") as target:
    for line in source:
        words = line.split()

        # Name map
        if words[:1] == ["*NAME_MAP"]:
            in_map = True
        elif in_map and words and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
            names[words[0]] = words[1]
        elif words:
            in_map = False

        # Net sections
        if words[:1] == ["*D_NET"]:
            name = names.get(words[1], words[1])
            skipping = bool(pattern.search(name))
            dropped += skipping
        if not skipping:
            target.write(line)
        elif words[:1] == ["*END"]:
            skipping = False

if dropped == 0:
    print(f"no net of {arguments.source} matches {arguments.nets}")
    sys.exit(1)
print(f"dropped {dropped} nets matching {arguments.nets}")
