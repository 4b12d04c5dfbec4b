"""The markers of scripts/antenna_strict.sh a net at a time: antenna_strict.py REPORT.lyrdb.
The deck computes its ratios for each net, so markers with the same ratios on every layer belong
to the gates of one net. Each such net is one line: the box round its marked gates, the first metal
step that breaks the rule, and the worst cumulative ratio. Prints the count of nets and the worst
ratio; exits 1 when the report cannot be read or holds a marker without a ratio, and when a net's
cumulative ratio is above the bound given as the second argument (a ratio up to 220 against the
limit of 200 may stand under this stricter reading; nets from 200 to the bound are listed).
Usage: antenna_strict.py REPORT.lyrdb [BOUND]"""
import re
import sys
import xml.etree.ElementTree as ET

ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

bound = float(sys.argv[2]) if len(sys.argv) > 2 else None
try:
    root = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    sys.exit(f"cannot read {sys.argv[1]}: {error}")
items = root.find("items")
if items is None:
    sys.exit(f"{sys.argv[1]}: no items section")

nets = {}  # ratios of each layer -> [x0, y0, x1, y1, first step, worst ratio, categories, polygons]
for item in items.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    box = None
    ratios = {}
    for value in item.iter("value"):
        text = value.text or ""
        match = re.match(r"polygon: \((.*)\)", text)
        if match:
            points = [tuple(map(float, p.split(","))) for p in match.group(1).split(";")]
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            box = [min(xs), min(ys), max(xs), max(ys)]
        match = re.match(r"\[#(\w+_ratio|sum_m1_\w+)\] float: (\S+)", text)
        if match:
            ratios[match.group(1)] = float(match.group(2))
    cumulative = [v for k, v in ratios.items() if k.startswith("sum_m1_")]
    if box is None or not cumulative:
        sys.exit(f"{sys.argv[1]}: a marker of {category} without a polygon or a cumulative ratio")
    step = category.split("_", 1)[1] if "_" in category else category
    key = tuple(sorted((k, round(v, 6)) for k, v in ratios.items() if k.endswith("_ratio")))
    net = nets.setdefault(key, box + [step, 0.0, set(), set()])
    net[0:4] = [min(net[0], box[0]), min(net[1], box[1]), max(net[2], box[2]), max(net[3], box[3])]
    if step in ORDER and (net[4] not in ORDER or ORDER.index(step) < ORDER.index(net[4])):
        net[4] = step
    net[5] = max(net[5], max(cumulative))
    net[6].add(category)
    net[7].add(tuple(box))
gates = list(nets.values())

for x0, y0, x1, y1, step, worst, categories, polygons in sorted(gates, key=lambda g: -g[5]):
    print(f"net with {len(polygons)} marked gate polygons at {x0:.3f} {y0:.3f} to {x1:.3f} {y1:.3f} um: "
          f"over the limit from {step} on, cumulative ratio {worst:.2f} ({', '.join(sorted(categories))})")
worst = max((g[5] for g in gates), default=0.0)
print(f"antenna strict: {len(gates)} nets over the limit, worst cumulative ratio {worst:.2f}")
if bound is not None:
    over = [g for g in gates if g[5] > bound]
    if over:
        sys.exit(f"FAIL: antenna strict: {len(over)} nets above the bound of {bound:g}")
    print(f"antenna strict: no net above the bound of {bound:g}")
