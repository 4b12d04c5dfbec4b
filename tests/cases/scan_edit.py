import re
import sys

# Copies a netlist with one scan flop of lane 1 changed: "enable" ties its SCE low, so the
# chain traces whole but loses its bits there; "break" ties its SCD low, which cuts the chain.
source, target, mode = sys.argv[1:4]
text = open(source).read()
pin = {"enable": "SCE", "break": "SCD"}[mode]
flop = re.search(r"sg13g2_sdfrbpq_1\s+(\\g_lane\[1\]\.\S+)\s*\(.*?\);", text, re.S)
if not flop:
    sys.exit("no scan flop of lane 1 in " + source)
edited, count = re.subn(r"\." + pin + r"\((?:\\\S+\s*|[^()]*?)\)", "." + pin + "(1'b0)", flop.group(0), count=1)
if count != 1:
    sys.exit("no " + pin + " pin on " + flop.group(1))
open(target, "w").write(text.replace(flop.group(0), edited, 1))
print(f"{mode}: {pin} of {flop.group(1)} tied low")
