"""Make a Liberty view faster: take PS picoseconds off every value of the clock-to-output delay
tables (cell_rise, cell_fall) or the setup constraint tables of the named pins.

usage: faster_view.py IN OUT PS PIN... (PIN as clock_to_output:NAME or setup:NAME)
"""
import re
import sys

source, target, picoseconds = sys.argv[1], sys.argv[2], float(sys.argv[3])
edits = dict(arg.split(":", 1)[::-1] for arg in sys.argv[4:])
lines = open(source).read().split("\n")
out = []
pin = kind = table = None
changed = 0
for line in lines:
    match = re.match(r'^    pin\("([^"]+)"\) \{$', line)
    if match:
        pin = match.group(1)
    elif line == "    }":
        pin = None
    if re.match(r"^      timing\(\) \{$", line):
        kind = None
    match = re.match(r"^\s*timing_type : (\w+);$", line)
    if match:
        kind = match.group(1)
    match = re.match(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", line)
    if match:
        table = match.group(1)
    wanted = pin in edits and (
        (edits[pin] == "clock_to_output" and kind == "rising_edge" and table in ("cell_rise", "cell_fall"))
        or (edits[pin] == "setup" and kind == "setup_rising" and table in ("rise_constraint", "fall_constraint")))
    if wanted and ("values(" in line or re.match(r'^\s*"[-0-9.]', line)):
        head, body, tail = re.match(r'^(.*?")([^"]*)(".*)$', line).groups()
        values = ["%.5f" % (float(value) - picoseconds / 1000) for value in body.split(",")]
        line = head + ", ".join(values) + tail
        changed += 1
    if line.strip() == "}":
        table = None if table and line.startswith("        }") else table
    out.append(line)
if changed == 0:
    sys.exit("no table of %s found in %s" % (" ".join(sys.argv[4:]), source))
open(target, "w").write("\n".join(out))
print("%s: %d table rows %g ps faster" % (target, changed, picoseconds))
