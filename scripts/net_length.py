"""Routed length of named nets in a DEF, by category: net_length.py DEF NETS, where NETS has a
category and a net name on each line (as scripts/madi_placement.tcl writes them)."""
import collections
import re
import sys

categories = collections.defaultdict(set)
for line in open(sys.argv[2]):
    category, name = line.split(None, 1)
    categories[name.strip().replace("\\", "")].add(category)
text = open(sys.argv[1]).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nNETS"):text.index("\nEND NETS")]
length = collections.Counter()
count = collections.Counter()
for entry in re.split(r"\n\s*- ", section)[1:]:
    name = entry.split(None, 1)[0].replace("\\", "")
    if name not in categories:
        continue
    total = 0.0
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            if last is None:
                last = (float(x), float(y))
                continue
            point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    for category in categories[name]:
        length[category] += total / scale
        count[category] += 1
for category in sorted(set(c for cs in categories.values() for c in cs)):
    print("%-26s %4d nets, routed %7.0f um" % (category, count[category], length[category]))
