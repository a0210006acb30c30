# ==============================================================================
# damage_abstract.py : damaged copies of the hand-off views
# ==============================================================================
#
# python3 tests/damage_abstract.py CASE VIEWS_DIR COPY_DIR

import os
import re
import shutil
import sys

DESIGN = "tdl_path"
CORNER = "slow_1p08V_125C_aged"
CASES  = ("arc", "setup", "latency", "pin", "antenna")
SCALE  = 1.5

# A pin moved by one Metal4 pitch east
PIN_SHIFT_UM = 0.48

# A gate area raised by ten times the check's tolerance
GATE_RAISE_UM2 = 0.001

if len(sys.argv) != 4 or sys.argv[1] not in CASES:
    print(f"usage: damage_abstract.py CASE VIEWS_DIR COPY_DIR, cases {CASES}")
    sys.exit(2)
case, source, target = sys.argv[1:4]

# The copy links every view but the damaged one, which is written afresh
shutil.rmtree(target, ignore_errors=True)
os.makedirs(target)
for name in os.listdir(source):
    os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))


def rewrite(name, change):
    path = os.path.join(target, name)
    text = open(os.path.join(source, name)).read()
    damaged = change(text)
    if damaged == text:
        print(f"damage_abstract.py: {case} changed nothing in {name}")
        sys.exit(1)
    os.remove(path)
    with open(path, "w") as output:
        output.write(damaged)


def scale_values(block):
    def scaled(match):
        numbers = [f"{float(value) * SCALE:.5f}" for value in match.group(1).split(",")]
        return f'values("{",".join(numbers)}")'
    return re.sub(r'values\("([^"]*)"\)', scaled, block, count=1)


def damage_timing(text, pin_pattern, timing_type):
    """Scales the first table of the first arc of timing_type under a matching pin."""
    for pin in re.finditer(rf'pin\("({pin_pattern})"\)', text):
        arc = text.find(f"timing_type : {timing_type};", pin.end())
        next_pin = text.find("pin(", pin.end())
        if arc < 0 or (0 <= next_pin < arc):
            continue
        end = text.find("}", arc)
        print(f"damage_abstract.py: {timing_type} of {pin.group(1)} scaled by {SCALE}")
        return text[:arc] + scale_values(text[arc:end]) + text[end:]
    return text


if case == "arc":
    rewrite(f"{DESIGN}_{CORNER}.lib", lambda text: damage_timing(text, r"out_valid", "rising_edge"))
elif case == "setup":
    rewrite(f"{DESIGN}_{CORNER}.lib", lambda text: damage_timing(text, r"in_valid", "setup_rising"))
elif case == "latency":
    rewrite(f"{DESIGN}_{CORNER}.lib", lambda text: damage_timing(text, r"clk", "max_clock_tree_path"))
elif case == "antenna":
    def raise_gate(text):
        pin = re.search(r"^\s*PIN in_valid\b.*?^\s*END in_valid", text, flags=re.S | re.M)
        if pin is None:
            return text

        def raised(match):
            return f"ANTENNAGATEAREA {float(match.group(1)) + GATE_RAISE_UM2:.4f}"

        damaged = re.sub(r"ANTENNAGATEAREA\s+(\S+)", raised, pin.group(0), count=1)
        print(f"damage_abstract.py: gate area of in_valid raised by {GATE_RAISE_UM2} um2")
        return text[:pin.start()] + damaged + text[pin.end():]

    rewrite(f"{DESIGN}.lef", raise_gate)
else:
    def move_pin(text):
        pin = re.search(r"^\s*PIN out_valid\b.*?^\s*END out_valid", text, flags=re.S | re.M)
        if pin is None:
            return text

        def shifted(match):
            x_low, y_low, x_high, y_high = (float(value) for value in match.groups())
            return f"RECT {x_low + PIN_SHIFT_UM:.3f} {y_low:.3f} {x_high + PIN_SHIFT_UM:.3f} {y_high:.3f} ;"

        moved = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shifted, pin.group(0), count=1)
        print(f"damage_abstract.py: pin out_valid moved {PIN_SHIFT_UM} um east")
        return text[:pin.start()] + moved + text[pin.end():]

    rewrite(f"{DESIGN}.lef", move_pin)
