"""Routed length against the pins' half perimeter: net_detour.py DEF NETS_TSV, where NETS_TSV is
the nets.tsv of scripts/slew_extracted.tcl. Prints the spread of routed over half-perimeter length
by length class, how many nets route over twice their half perimeter and how many of those have
pins both north and south of an SRAM within its width (the macros block the vertical layers up to
Metal4), and the worst nets by extracted slew."""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_nets import nets, read_def, routed_length  # noqa: E402

SIZES = {  # width and height in um, from the kit's LEFs
    "RM_IHPSG13_1P_64x64_c2_bm_bist": (784.48, 64.36),
    "RM_IHPSG13_1P_256x32_c2_bm_bist": (416.64, 118.78),
    "RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97),
}

text, scale = read_def(sys.argv[1])
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
place = {}
boxes = []
for m in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", components):
    x, y = int(m.group(3)) / scale, int(m.group(4)) / scale
    place[m.group(1).replace("\\", "")] = (x, y)
    if m.group(2) in SIZES:
        w, h = SIZES[m.group(2)]
        if m.group(5) in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes.append((x, y, x + w, y + h))
if len(boxes) != 9:
    sys.exit(f"{sys.argv[1]}: {len(boxes)} SRAMs found, nine expected")

rows = {}
with open(sys.argv[2]) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    for line in handle:
        fields = dict(zip(header, line.rstrip("\n").split("\t")))
        rows[fields["net"].replace("\\", "")] = fields
if not rows:
    sys.exit(f"{sys.argv[2]}: no nets")


def straddles(points):
    for x0, y0, x1, y1 in boxes:
        below = any(p[1] < y0 and x0 < p[0] < x1 for p in points)
        above = any(p[1] > y1 and x0 < p[0] < x1 for p in points)
        if below and above:
            return True
    return False


found = 0
classes = {}
detours = []
straddling = 0
for name, entry in nets(text):
    if name not in rows:
        continue
    found += 1
    head = re.split(r"\bROUTED\b|\n\s*\+", entry)[0]
    points = [place[i.replace("\\", "")] for i, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
              if i.replace("\\", "") in place]
    length = routed_length(entry, scale)
    hpwl = float(rows[name]["hpwl_um"])
    on_both_sides = straddles(points)
    straddling += on_both_sides
    if hpwl <= 5:
        continue
    ratio = length / hpwl
    for low, high in ((5, 50), (50, 100), (100, 200), (200, 400), (400, 1e9)):
        if low <= hpwl < high:
            classes.setdefault((low, high), []).append(ratio)
    if ratio > 2:
        detours.append((float(rows[name]["load_ext"]), name, hpwl, length, on_both_sides, rows[name]))
if found != len(rows):
    sys.exit(f"{len(rows) - found} nets of {sys.argv[2]} not found in the DEF")

print(f"nets: {found}; with pins north and south of an SRAM within its width: {straddling}")
for (low, high), ratios in sorted(classes.items()):
    ratios.sort()
    n = len(ratios)
    span = f"{low}-{high:.0f} um" if high < 1e9 else f"{low} um and over"
    print(f"half perimeter {span}: {n} nets, routed over half perimeter median {ratios[n // 2]:.2f}, "
          f"p90 {ratios[int(0.9 * (n - 1))]:.2f}, p99 {ratios[int(0.99 * (n - 1))]:.2f}, over 2: {sum(r > 2 for r in ratios)}")
print(f"nets routed over twice their half perimeter: {len(detours)}, of which with pins north and south "
      f"of an SRAM: {sum(d[4] for d in detours)}")
print("worst by extracted load slew (net, driver, half perimeter, routed, across an SRAM, load slew estimated -> extracted):")
for load_ext, name, hpwl, length, on_both_sides, row in sorted(detours, reverse=True)[:10]:
    print(f"  {name} {row['driver_cell']} {hpwl:.0f} um {length:.0f} um {'yes' if on_both_sides else 'no'} "
          f"{float(row['load_est']):.3f} -> {load_ext:.3f} ns")
