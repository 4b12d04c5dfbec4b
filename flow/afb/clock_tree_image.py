# Draws the clock tree from the file that scripts/clock_tree_dump.tcl writes:
# klayout -zz -r clock_tree_image.py -rd dump=FILE -rd png=PNG [-rd run=NAME]
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import Picture  # noqa: E402

macro_titles = [
    (r"g_lane\\?\[(\d+)\\?\]\.u_lane\.u_ctx_sram", r"lane \1 context SRAM"),
    (r"u_checker\.u_state_sram", "checker state SRAM"),
    (r"u_writer\.u_fb_(\w+)", r"frame buffer \1"),
]

# read the dump
database = ""
die = core = None
macros = []
ports = []
cells = []
sinks = []
for number, line in enumerate(open(dump), 1):
    words = line.split()
    if not words:
        continue
    if words[0] == "database":
        database = line.split(None, 1)[1].strip()
    elif words[0] == "die" and len(words) == 5:
        die = [float(value) for value in words[1:]]
    elif words[0] == "core" and len(words) == 5:
        core = [float(value) for value in words[1:]]
    elif words[0] == "macro" and len(words) == 7:
        macros.append((words[1], [float(value) for value in words[3:7]]))
    elif words[0] == "port" and len(words) == 4:
        ports.append((words[1], float(words[2]), float(words[3])))
    elif words[0] in ("cell", "sink") and len(words) == 12:
        clock, kind, name, master = words[1:5]
        item = {
            "clock": clock, "kind": kind, "name": name, "master": master,
            "x": float(words[5]), "y": float(words[6]), "level": int(words[7]),
            "driver": words[8], "driver_x": float(words[9]), "driver_y": float(words[10]),
            "gate": words[11],
        }
        (cells if words[0] == "cell" else sinks).append(item)
    else:
        raise RuntimeError("%s line %d not understood: %s" % (dump, number, line.strip()))
if not die or not core or not macros or not cells or not sinks:
    raise RuntimeError("no outline, macros, tree cells or sinks in " + dump)


# layers from the bottom up
picture = Picture("clock_tree", line_width=1, text_font="2")
core_layer = picture.layer(None, "#d0d0d0")
macro_layer = picture.layer("#f2f2f2", "#909090")
die_layer = picture.layer(None, "#808080", 2)
wire_styles = [
    ("leaf", "to flip-flops", "#b4b4b4", 1),
    ("branch", "below a clock gate", "#f0a040", 1),
    ("fabric", "fabric_clk tree", "#2ca02c", 2),
    ("balance", "into a balance cell", "#c040c0", 1),
    ("trunk", "core_clk trunk", "#1f4ea0", 2),
    ("sram", "to an SRAM clock pin", "#000000", 2),
]
wire_layers = {key: picture.layer(None, color, width) for key, title, color, width in wire_styles}
flop_layer = picture.layer("#606060", "#606060", 0)
leaf_layer = picture.layer("#00a0a0", "#005050", 1)
branch_layer = picture.layer("#d07000", "#d07000", 0)
split_layer = picture.layer("#ffffff", "#8040c0", 1)
balance_layer = picture.layer("#f0a0f0", "#a020a0", 1)
fabric_layer = picture.layer("#2ca02c", "#105010", 1)
trunk_layer = picture.layer("#1f4ea0", "#0a2050", 1)
gate_layer = picture.layer("#e41a1c", "#000000", 1)
sram_pin_layer = picture.layer("#ffd000", "#000000", 1)
port_layer = picture.layer("#000000", "#000000", 0)
text_layer = picture.layer("#000000", "#000000", 0)

# outlines
picture.outline(die_layer, *die)
picture.outline(core_layer, *core)
for name, (x0, y0, x1, y1) in macros:
    picture.box(macro_layer, x0, y0, x1, y1)
    title = name
    for pattern, replacement in macro_titles:
        if re.match(pattern, name):
            title = re.sub(pattern + r".*", replacement, name)
            break
    picture.label(text_layer, title, (x0 + x1) / 2, y1 - 12, 14)

# driver-to-load connections, classed by what they feed
kind_of = {cell["name"]: cell["kind"] for cell in cells}


def wire_class(item, is_sink):
    if item["kind"] == "sram":
        return "sram"
    if item["clock"] == "fabric_clk":
        return "leaf" if is_sink else "fabric"
    if is_sink:
        return "leaf"
    if item["kind"] == "balance":
        return "balance"
    return "trunk" if item["gate"] == "-" else "branch"


counts = {}
for item, is_sink in [(cell, False) for cell in cells] + [(sink, True) for sink in sinks]:
    key = wire_class(item, is_sink)
    picture.line(wire_layers[key], item["driver_x"], item["driver_y"], item["x"], item["y"])
    counts[item["kind"]] = counts.get(item["kind"], 0) + 1

# cells and sinks
for sink in sinks:
    if sink["kind"] == "sram":
        picture.box(sram_pin_layer, sink["x"] - 4, sink["y"] - 4, sink["x"] + 4, sink["y"] + 4)
    else:
        picture.dot(flop_layer, sink["x"], sink["y"], 1.5)
for cell in cells:
    x, y, kind = cell["x"], cell["y"], cell["kind"]
    if kind == "gate":
        picture.box(gate_layer, x - 5, y - 5, x + 5, y + 5)
    elif kind in ("balance", "delay"):
        picture.diamond(balance_layer, x, y, 3.5)
    elif kind == "split":
        picture.triangle(split_layer, x, y, 4.5)
    elif kind == "trunk":
        picture.dot(fabric_layer if cell["clock"] == "fabric_clk" else trunk_layer, x, y, 5)
    elif kind == "branch":
        picture.dot(branch_layer, x, y, 2.5)
    else:
        picture.dot(leaf_layer, x, y, 3)
for name, x, y in ports:
    picture.triangle(port_layer, x, y - 8, 8)
picture.label(text_layer, " and ".join(name for name, x, y in ports), max(x for name, x, y in ports) + 14, die[1] - 10, 14, halign=0)

# legend and caption
marks = [
    (trunk_layer, "dot", 5, "trunk buffer (%d)" % len([cell for cell in cells if cell["kind"] == "trunk" and cell["clock"] != "fabric_clk"])),
    (fabric_layer, "dot", 5, "fabric_clk trunk buffer (%d)" % len([cell for cell in cells if cell["kind"] == "trunk" and cell["clock"] == "fabric_clk"])),
    (gate_layer, "box", 5, "clock gate (%d)" % counts.get("gate", 0)),
    (branch_layer, "dot", 2.5, "buffer below a gate (%d)" % counts.get("branch", 0)),
    (leaf_layer, "dot", 3, "leaf buffer (%d)" % counts.get("leaf", 0)),
    (balance_layer, "diamond", 3.5, "balance cell (%d)" % (counts.get("balance", 0) + counts.get("delay", 0))),
    (split_layer, "triangle", 4.5, "fanout split buffer (%d)" % counts.get("split", 0)),
    (flop_layer, "dot", 1.5, "flip-flop (%d)" % counts.get("flop", 0)),
    (sram_pin_layer, "box", 4, "SRAM clock pin (%d)" % counts.get("sram", 0)),
]
titles = {key: title for key, title, color, width in wire_styles}
wires = [(wire_layers[key], "line", 0, titles[key]) for key in ("trunk", "branch", "balance", "leaf", "sram", "fabric")]
columns = 5
step = (die[2] - die[0]) / columns
rows = (len(marks) + columns - 1) // columns
places = [(index % columns, index // columns) for index in range(len(marks))]
places += [(index % columns, rows + index // columns) for index in range(len(wires))]
for (column, row), (layer, shape, size, title) in zip(places, marks + wires):
    x = die[0] + column * step + 20
    y = die[1] - 50 - row * 28
    if shape == "line":
        picture.line(layer, x - 20, y, x + 20, y)
    elif shape == "box":
        picture.box(layer, x - size, y - size, x + size, y + size)
    elif shape == "diamond":
        picture.diamond(layer, x, y, size)
    elif shape == "triangle":
        picture.triangle(layer, x, y, size)
    else:
        picture.dot(layer, x, y, size)
    picture.label(text_layer, title, x + 30, y, 15, halign=0)
# the database by its flow variant and file name, not by the machine's path to it
caption = "afb clock tree of " + "/".join(database.rstrip("/").split("/")[-2:])
if "run" in globals() and run:
    caption += ", " + run
caption += ", drawn by make clock-image"
picture.label(text_layer, caption, die[0], die[3] + 25, 17, halign=0)

world = pya.DBox(die[0] - 30.0, die[1] - 150.0, die[2] + 30.0, die[3] + 50.0)
picture.save(png, world, 2400)
print(", ".join("%s %d" % (kind, counts[kind]) for kind in sorted(counts)))
print("written " + png)
