# Draws the floorplan of a placed or routed DEF: klayout -zz -r layout_image.py -rd source=DEF
# -rd lef="LEF ..." -rd png=PNG [-rd density=PNG] [-rd run=NAME]
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import Picture  # noqa: E402

units = [
    ("sampler", r"g_sampler", "#e69f00"),
    ("lane 0", r"g_lane\[0\]", "#0072b2"),
    ("lane 1", r"g_lane\[1\]", "#56b4e9"),
    ("lane 2", r"g_lane\[2\]", "#009e73"),
    ("lane 3", r"g_lane\[3\]", "#88c34a"),
    ("lane 4", r"g_lane\[4\]", "#7b3294"),
    ("MADI", r"u_madi", "#d55e00"),
    ("checker", r"u_checker", "#8c564b"),
    ("writer", r"u_writer", "#cc79a7"),
    ("router", r"u_router", "#b8b000"),
    ("bridge", r"u_bridge", "#e41a1c"),
    ("registers", r"u_regs", "#f0c808"),
    ("spare cells", r"spare_", "#000000"),
    ("other", r"", "#a8a8a8"),
]
other = len(units) - 1
spare = other - 1

pin_groups = [
    ("AES3 lines", r"aes_line", "#e69f00"),
    ("MADI", r"madi", "#d55e00"),
    ("router", r"rtr_", "#b8b000"),
    ("AHB", r"ahb_", "#e41a1c"),
    ("clocks, resets, scan", r"(core_clk|fabric_clk|rst_|scan_|test_mode)", "#000000"),
]

macro_titles = [
    (r"g_lane\[(\d+)\]\.u_lane\.u_ctx_sram", r"lane \1 context SRAM"),
    (r"u_checker\.u_state_sram", "checker state SRAM"),
    (r"u_writer\.u_fb_(\w+)", r"frame buffer \1"),
]

density_steps = [
    (0.30, "under 30%", "#e4e4e4"),
    (0.45, "30 to 45%", "#c6dbef"),
    (0.60, "45 to 60%", "#6baed6"),
    (0.75, "60 to 75%", "#2171b5"),
    (0.90, "75 to 90%", "#fd8d3c"),
    (10.0, "90% and over", "#d7301f"),
]
density_bin = 20.0

# master sizes in microns, and which masters are macros
sizes = {}
blocks = set()
for path in lef.split():
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
        elif master and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
            blocks.add(master)

# components, pins and small nets of the DEF
text = open(source).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
cells = []
macros = []
for name, master, x, y, orient in placed.findall(section):
    if master not in sizes:
        raise RuntimeError("no LEF size for " + master)
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    item = (name.replace("\\", ""), float(x) / scale, float(y) / scale, width, height)
    if master in blocks:
        macros.append(item)
    elif not master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        cells.append(item)
if not cells or not macros:
    raise RuntimeError("no placed cells or macros in " + source)

section = text[text.index("\nPINS"):text.index("\nEND PINS")]
pins = []
for entry in section.split("\n    - ")[1:]:
    found = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
    if found and "USE SIGNAL" in entry:
        pins.append((entry.split()[0], float(found.group(1)) / scale, float(found.group(2)) / scale))

nets = []
section = text[text.index("\nNETS"):text.index("\nEND NETS")]
for entry in section.split("\n    - ")[1:]:
    members = re.findall(r"\( (\S+) \S+ \)", entry.split("+", 1)[0])
    if 1 < len(members) <= 16:
        nets.append([name.replace("\\", "") for name in members])

# Flat synthesis names its logic cells _N_, so each of them takes the unit that most of its
# neighbors on small nets have, round after round. Clock tree and repair cells stay "other". A spare
# cell gives no vote, since the spare flip-flop shares its scan nets with the logic round it.
unit_of = {}
unnamed = set()
for name, x, y, width, height in cells:
    if re.match(r"_\d+_$", name):
        unnamed.add(name)
        continue
    for index, (title, pattern, color) in enumerate(units):
        if re.match(pattern, name):
            unit_of[name] = index
            break
neighbors = {name: [] for name in unnamed}
for members in nets:
    for name in members:
        if name in neighbors:
            neighbors[name].extend(member for member in members if member != name)
for round_number in range(50):
    changes = {}
    for name in sorted(unnamed - set(unit_of)):
        votes = [0] * len(units)
        for neighbor in neighbors[name]:
            if unit_of.get(neighbor, other) not in (other, spare):
                votes[unit_of[neighbor]] += 1
        if max(votes):
            changes[name] = votes.index(max(votes))
    if not changes:
        break
    unit_of.update(changes)


# the die, the macros with their titles, and the pins by group
def frame(picture, text_layer):
    outline = picture.layer(None, "#404040", 1)
    for edge in ((die[0], die[1], die[2], die[1] + 1), (die[0], die[3] - 1, die[2], die[3]),
                 (die[0], die[1], die[0] + 1, die[3]), (die[2] - 1, die[1], die[2], die[3])):
        picture.box(outline, *edge)
    macro_layer = picture.layer(None, "#202020", 2)
    for name, x, y, width, height in macros:
        picture.box(macro_layer, x, y, x + width, y + height)
        title = name
        for pattern, replacement in macro_titles:
            if re.match(pattern, name):
                title = re.sub(pattern + r".*", replacement, name)
                break
        picture.label(text_layer, title, x + width / 2, y + height / 2, 18)
    for title, pattern, color in pin_groups:
        members = [(x, y) for name, x, y in pins if re.match(pattern, name)]
        if not members:
            continue
        layer = picture.layer(color, color)
        for x, y in members:
            if x <= die[0] + 1:
                picture.box(layer, x - 14, y - 1.2, x, y + 1.2)
            elif x >= die[2] - 1:
                picture.box(layer, x, y - 1.2, x + 14, y + 1.2)
            elif y <= die[1] + 1:
                picture.box(layer, x - 1.2, y - 14, x + 1.2, y)
            else:
                picture.box(layer, x - 1.2, y, x + 1.2, y + 14)
        x = sum(x for x, y in members) / len(members)
        y = sum(y for x, y in members) / len(members)
        if x <= die[0] + 1:
            picture.label(text_layer, title, die[0] - 20, y, 16, halign=2)
        elif x >= die[2] - 1:
            picture.label(text_layer, title, die[2] + 20, y, 16, halign=0)
        elif y <= die[1] + 1:
            picture.label(text_layer, title, x, die[1] - 30, 16)
        else:
            picture.label(text_layer, title, x, die[3] + 30, 16)


def legend(picture, text_layer, items, caption):
    step = (die[2] - die[0]) / 7.0
    for index, (layer, title) in enumerate(items):
        x = die[0] + (index % 7) * step
        y = die[1] - 70.0 - (index // 7) * 40.0
        picture.box(layer, x, y - 10, x + 20, y + 10)
        picture.label(text_layer, title, x + 30, y, 16, halign=0)
    if "run" in globals() and run:
        caption += ", " + run
    picture.label(text_layer, caption, die[0], die[3] + 30, 16, halign=0)


world = pya.DBox(die[0] - 200.0, die[1] - 130.0, die[2] + 200.0, die[3] + 55.0)

# standard cells colored by unit
picture = Picture("floorplan")
unit_layers = [picture.layer(color, color) for title, pattern, color in units]
counts = [0] * len(units)
for name, x, y, width, height in cells:
    index = unit_of.get(name, other)
    picture.box(unit_layers[index], x, y, x + width, y + height)
    counts[index] += 1
text_layer = picture.layer("#000000", "#000000")
frame(picture, text_layer)
legend(picture, text_layer, [(unit_layers[i], units[i][0]) for i in range(len(units))],
       "afb floorplan: standard cells by unit, SRAMs outlined, pins by group")
picture.save(png, world, 1400)
print("cells by unit: " + ", ".join("%s %d" % (units[i][0], counts[i]) for i in range(len(units))))
print("%d macros, %d pins, written %s" % (len(macros), len(pins), png))

# cell density: standard-cell area over the part of each bin that no macro covers, and bins mostly
# under a macro left blank
if "density" in globals() and density:
    columns = int((die[2] - die[0]) / density_bin) + 1
    rows = int((die[3] - die[1]) / density_bin) + 1
    used = [[0.0] * columns for row in range(rows)]
    blocked = [[0.0] * columns for row in range(rows)]

    def spread(grid, x0, y0, x1, y1):
        for row in range(max(0, int((y0 - die[1]) / density_bin)), min(rows, int((y1 - die[1]) / density_bin) + 1)):
            for column in range(max(0, int((x0 - die[0]) / density_bin)), min(columns, int((x1 - die[0]) / density_bin) + 1)):
                left = die[0] + column * density_bin
                bottom = die[1] + row * density_bin
                overlap_x = min(x1, left + density_bin) - max(x0, left)
                overlap_y = min(y1, bottom + density_bin) - max(y0, bottom)
                if overlap_x > 0 and overlap_y > 0:
                    grid[row][column] += overlap_x * overlap_y

    for name, x, y, width, height in cells:
        spread(used, x, y, x + width, y + height)
    for name, x, y, width, height in macros:
        spread(blocked, x, y, x + width, y + height)
    picture = Picture("floorplan")
    step_layers = [picture.layer(color, color) for limit, title, color in density_steps]
    for row in range(rows):
        for column in range(columns):
            free = density_bin * density_bin - blocked[row][column]
            if free < 0.25 * density_bin * density_bin:
                continue
            fraction = used[row][column] / free
            step = next(index for index, (limit, title, color) in enumerate(density_steps) if fraction < limit)
            left = die[0] + column * density_bin
            bottom = die[1] + row * density_bin
            picture.box(step_layers[step], left, bottom, min(left + density_bin, die[2]), min(bottom + density_bin, die[3]))
    text_layer = picture.layer("#000000", "#000000")
    frame(picture, text_layer)
    legend(picture, text_layer, [(step_layers[i], density_steps[i][1]) for i in range(len(density_steps))],
           "afb standard-cell density in %.0f um bins" % density_bin)
    picture.save(density, world, 1400)
    print("written " + density)
