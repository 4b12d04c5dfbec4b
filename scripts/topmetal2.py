import json
import os
import sys

import klayout.db as db

if len(sys.argv) not in (2, 3):
    sys.exit("usage: topmetal2.py GDS [TOPCELL]")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
rules = json.load(open(kit))["drc_rules"]
space_um = float(rules["TM2_bR"])
width_um = float(rules["TM2_bR_w"])
run_um = float(rules["TM2_bR_cr"])

layout = db.Layout()
layout.read(sys.argv[1])
if len(sys.argv) == 3:
    top = layout.cell(sys.argv[2])
    if top is None:
        sys.exit(f"no cell {sys.argv[2]} in {sys.argv[1]}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{len(tops)} top cells in {sys.argv[1]}: name one")
    top = tops[0]
print(f"gds {sys.argv[1]}, top cell {top.name}")


def dbu(microns):
    return int(round(microns / layout.dbu))


# every datatype of TopMetal2 (134) and of TopVia2 (133), texts included
failures = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in (133, 134):
        continue
    count = 0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        count += 1
        iterator.next()
    name = "topmetal2" if info.layer == 134 else "topvia2"
    print(f"{name} {info.layer}/{info.datatype}: {count} shapes")
    if count:
        failures += 1
        print(f"FAIL: {count} shapes on {name} {info.layer}/{info.datatype}")


def region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# TM2.bR as the kit's deck writes it: wide lines by an opening of half the width, then the
# space to any TopMetal2 where the edges project onto each other by more than the run length
metal = region(134, 0)
metal.merge()
wide = (metal - region(27, 0)).sized(-dbu(width_um / 2)).sized(dbu(width_um / 2))
pairs = metal.separation_check(wide, dbu(space_um), min_projection=dbu(run_um + 0.001))
print(f"tm2.br: measured {metal.count()} TopMetal2 polygons, {wide.count()} wide: {pairs.count()} violations "
      f"(space {space_um} um, width over {width_um} um, run over {run_um} um)")
for pair in list(pairs.each())[:10]:
    box = pair.bbox()
    print(f"  at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) to "
          f"({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f}), {pair.distance() * layout.dbu:.3f} um")
if pairs.count():
    failures += 1
    print(f"FAIL: {pairs.count()} TM2.bR violations")

print("CHECK FAIL" if failures else "CHECK PASS")
sys.exit(1 if failures else 0)
