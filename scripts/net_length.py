"""Routed length of named nets in a DEF, by category: net_length.py DEF NETS, where NETS has a
category and a net name on each line (as scripts/madi_placement.tcl writes them)."""
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_nets import nets, read_def, routed_length  # noqa: E402

categories = collections.defaultdict(set)
for line in open(sys.argv[2]):
    category, name = line.split(None, 1)
    categories[name.strip().replace("\\", "")].add(category)
text, scale = read_def(sys.argv[1])
length = collections.Counter()
count = collections.Counter()
for name, entry in nets(text):
    if name not in categories:
        continue
    total = routed_length(entry, scale)
    for category in categories[name]:
        length[category] += total
        count[category] += 1
for category in sorted(set(c for cs in categories.values() for c in cs)):
    print("%-26s %4d nets, routed %7.0f um" % (category, count[category], length[category]))
