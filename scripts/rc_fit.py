#!/usr/bin/env python3
"""Fit set_layer_rc and set_wire_rc values to a routed DEF and its extracted SPEF."""

import argparse
import os
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]

# sign-off cut resistances, ohm per cut
CUT_OHMS = {"Cont": 22.0, "Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0,
            "TopVia1": 4.0, "TopVia2": 2.2}


def read_lef_vias(paths):
    vias = {}
    for path in paths:
        name = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0].upper()
                if key == "VIA" and len(words) >= 2:
                    name = words[1]
                    vias[name] = {"layers": [], "cuts": 0, "cut": None}
                elif name and key == "LAYER":
                    layer = words[1]
                    vias[name]["layers"].append(layer)
                elif name and key == "RECT" and layer and (layer.startswith("Via") or
                                                           layer.startswith("TopVia")):
                    vias[name]["cut"] = layer
                    vias[name]["cuts"] += 1
                elif name and key == "END" and len(words) >= 2 and words[1] == name:
                    name = None
                    layer = None
    return vias


def read_def(path, vias):
    """Per net: use, routed length per layer (um) and via cuts per cut layer."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # generated vias
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+).*\+ LAYERS (\S+) (\S+) (\S+)", entry, re.S)
            if not match:
                continue
            rowcol = re.search(r"ROWCOL (\d+) (\d+)", entry)
            cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            vias[match.group(1)] = {"layers": [match.group(2), match.group(3), match.group(4)],
                                    "cuts": cuts, "cut": match.group(3)}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head = statement.split(None, 2)
        name = head[1].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", statement)
        net = {"use": use.group(1) if use else "SIGNAL",
               "length": dict.fromkeys(LAYERS, 0.0),
               "cuts": {}}
        nets[name] = net
        routed = re.search(r"\+ (?:ROUTED|FIXED|COVER)\s(.*)", statement, re.S)
        if not routed:
            continue
        for part in re.split(r"\bNEW\b", routed.group(1)):
            tokens = re.findall(r"\([^)]*\)|[^\s()]+", part.split("+ ", 1)[0])
            if not tokens:
                continue
            layer = tokens[0]
            last = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token.startswith("("):
                    values = token.strip("()").split()
                    if last is None:
                        point = (float(values[0]), float(values[1]))
                    else:
                        x = last[0] if values[0] == "*" else float(values[0])
                        y = last[1] if values[1] == "*" else float(values[1])
                        point = (x, y)
                        if layer in net["length"]:
                            net["length"][layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
                    last = point
                elif token == "RECT":
                    index += 1
                elif token in ("TAPER", "VIRTUAL"):
                    pass
                elif token in ("TAPERRULE", "STYLE", "MASK"):
                    index += 1
                elif token in vias:
                    via = vias[token]
                    cut = via["cut"]
                    net["cuts"][cut] = net["cuts"].get(cut, 0) + via["cuts"]
                    metals = [item for item in via["layers"] if item != cut]
                    layer = metals[1] if layer == metals[0] else metals[0]
                elif re.fullmatch(r"[NSEWF]{1,2}", token):
                    pass
                else:
                    sys.exit(f"rc_fit: unparsed route token {token!r} in net {name}")
                index += 1
    return nets


def read_spef(path):
    """Per net: total capacitance (pF, C_UNIT applied) and summed resistance (ohm)."""
    names = {}
    nets = {}
    cap_scale = None
    res_scale = None
    pin_cap = None
    units = {"F": 1e12, "PF": 1.0, "FF": 1e-3, "NF": 1e3,
             "OHM": 1.0, "KOHM": 1e3}
    with open(path) as spef:
        net = None
        mode = None
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                cap_scale = float(words[1]) * units[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                res_scale = float(words[1]) * units[words[2].upper()]
            elif line.startswith("*DESIGN_FLOW"):
                pin_cap = re.search(r'"PIN_CAP (\w+)"', line)
                pin_cap = pin_cap.group(1) if pin_cap else None
            elif line.startswith("*NAME_MAP"):
                mode = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                key = words[1]
                name = names.get(key, key).replace("\\", "")
                net = {"cap": float(words[2]) * cap_scale, "res": 0.0, "ground": 0.0,
                       "coupling": 0.0}
                nets[name] = net
                mode = None
            elif line.startswith("*CAP"):
                mode = "cap"
            elif line.startswith("*RES"):
                mode = "res"
            elif line.startswith("*END"):
                mode = None
                net = None
            elif line.startswith("*CONN"):
                mode = None
            elif mode == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif mode == "cap":
                words = line.split()
                if len(words) == 3:
                    net["ground"] += float(words[2]) * cap_scale
                elif len(words) == 4:
                    net["coupling"] += float(words[3]) * cap_scale
            elif mode == "res":
                words = line.split()
                if len(words) == 4:
                    net["res"] += float(words[3]) * res_scale
    if cap_scale is None or res_scale is None:
        sys.exit(f"rc_fit: {path} has no C_UNIT or R_UNIT")
    return nets, cap_scale, pin_cap


def nonnegative_fit(matrix, target):
    """Least squares with every coefficient kept at or above zero."""
    active = list(range(matrix.shape[1]))
    while True:
        solution = numpy.zeros(matrix.shape[1])
        solution[active] = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)[0]
        negative = [column for column in active if solution[column] < 0]
        if not negative:
            return solution
        active = [column for column in active if column not in negative]


def ratio_figures(predicted, extracted):
    ratio = predicted / extracted
    return numpy.median(ratio), numpy.percentile(ratio, 10), numpy.percentile(ratio, 90)


def fit_group(rows):
    lengths = numpy.array([[row["length"][layer] for layer in LAYERS] for row in rows])
    cuts = numpy.array([[row["cuts"].get(cut, 0) for cut in CUTS] for row in rows])
    cap = numpy.array([row["cap"] for row in rows])
    res = numpy.array([row["res"] for row in rows])
    used = lengths.sum(axis=0) > 0

    # Plain least squares lets the long nets, which set the delays, dominate the fit.
    cap_per_um = numpy.zeros(len(LAYERS))
    cap_per_um[used] = nonnegative_fit(lengths[:, used], cap)

    # free fit of wire and cut resistance, reported only
    free = nonnegative_fit(numpy.hstack([lengths[:, used], cuts]), res)
    free_cut_ohms = free[used.sum():]

    # wire resistance with the sign-off cut values held
    cut_ohms = numpy.array([CUT_OHMS[cut] for cut in CUTS])
    res_per_um = numpy.zeros(len(LAYERS))
    res_per_um[used] = nonnegative_fit(lengths[:, used], res - cuts @ cut_ohms)

    predicted_cap = lengths @ cap_per_um
    predicted_res = lengths @ res_per_um + cuts @ cut_ohms
    return {
        "count": len(rows),
        "length": lengths.sum(axis=0),
        "cuts": cuts.sum(axis=0),
        "cap_per_um": cap_per_um,
        "res_per_um": res_per_um,
        "free_cut_ohms": free_cut_ohms,
        "cap_ratio": ratio_figures(predicted_cap, cap),
        "res_ratio": ratio_figures(predicted_res, res),
        "cap_total": (predicted_cap.sum(), cap.sum()),
        "res_total": (predicted_res.sum(), res.sum()),
        "via_ohms_per_um": (cuts @ cut_ohms).sum() / lengths.sum(),
    }


def average(fit, key):
    return (fit[key] * fit["length"]).sum() / fit["length"].sum()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF")
    parser.add_argument("--signal-detour", type=float, default=1.0,
                        help="routed over Steiner length of signal nets, applied to set_wire_rc only")
    parser.add_argument("--clock-detour", type=float, default=1.0,
                        help="routed over Steiner length of clock nets, applied to set_wire_rc only")
    parser.add_argument("--platform-rc", help="platform setRC.tcl, kept for layers without routing")
    parser.add_argument("--run", default="", help="run named in the header")
    parser.add_argument("--min-length", type=float, default=5.0,
                        help="shortest routed net (um) taken into the fit")
    parser.add_argument("--corner", action="append", default=[], metavar="NAME=C_UNIT",
                        help="an analysis corner and the capacitance scale (the SPEF's C_UNIT) that"
                             " the extraction gives it; the capacitances are written for each corner")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    corners = []
    for item in arguments.corner:
        name, _, unit = item.partition("=")
        try:
            corners.append((name, float(unit)))
        except ValueError:
            sys.exit(f"rc_fit: --corner {item} is not NAME=C_UNIT")

    platform = {}
    if arguments.platform_rc:
        with open(arguments.platform_rc) as handle:
            for line in handle:
                match = re.match(r"\s*set_layer_rc -layer (\S+) ", line)
                if match:
                    platform[match.group(1)] = line.strip()

    vias = read_lef_vias(arguments.lef)
    routes = read_def(arguments.def_file, vias)
    extracted, cap_scale, pin_cap = read_spef(arguments.spef_file)
    if pin_cap != "NONE":
        sys.exit(f"rc_fit: SPEF pin capacitance is {pin_cap}, expected NONE")

    # the net total must be the ground and coupling caps and nothing else
    for name, net in extracted.items():
        if abs(net["cap"] - net["ground"] - net["coupling"]) > 1e-3 * net["cap"] + 1e-7:
            sys.exit(f"rc_fit: total cap of {name} is not its ground plus coupling cap")

    groups = {"SIGNAL": [], "CLOCK": []}
    missing = 0
    for name, route in routes.items():
        if route["use"] not in groups:
            continue
        length = sum(route["length"].values())
        if length > 0 and name not in extracted:
            missing += 1
            continue
        if length < arguments.min_length:
            continue
        groups[route["use"]].append({**route, **extracted[name]})
    if missing:
        sys.exit(f"rc_fit: {missing} routed nets are missing from the SPEF")

    signal = fit_group(groups["SIGNAL"])
    clock = fit_group(groups["CLOCK"])

    # the placement estimate has no vias, so their resistance is spread over the wire
    signal_detour = arguments.signal_detour
    clock_detour = arguments.clock_detour
    signal_res = (average(signal, "res_per_um") + signal["via_ohms_per_um"]) * signal_detour
    clock_res = (average(clock, "res_per_um") + clock["via_ohms_per_um"]) * clock_detour
    signal_cap = average(signal, "cap_per_um") * signal_detour
    clock_cap = average(clock, "cap_per_um") * clock_detour

    lines = []
    source = f"{os.path.basename(arguments.def_file)} and {os.path.basename(arguments.spef_file)}"
    lines.append(f"# generated by scripts/rc_fit.py from {source}" +
                 (f" of the {arguments.run}" if arguments.run else ""))
    lines.append(f"# spef C_UNIT {cap_scale:g} pF, pin caps excluded, coupling taken to ground")
    for label, fit in (("signal", signal), ("clock", clock)):
        cap_median, cap_low, cap_high = fit["cap_ratio"]
        res_median, res_low, res_high = fit["res_ratio"]
        lines.append(f"# {label} nets {fit['count']}, fitted over extracted per net:"
                     f" cap median {cap_median:.2f} p10 {cap_low:.2f} p90 {cap_high:.2f},"
                     f" res median {res_median:.3f} p10 {res_low:.3f} p90 {res_high:.3f}")
    lines.append(f"# set_wire_rc holds the via resistance per um and the routed over Steiner length"
                 f" ({signal_detour:.2f} signal, {clock_detour:.2f} clock), set_layer_rc holds neither")
    if corners:
        lines.append("# capacitance by corner, as C_UNIT " +
                     ", ".join(f"{name} {unit:g}" for name, unit in corners) +
                     f" scales the fitted {cap_scale:g}")
    for corner, unit in corners or [(None, cap_scale)]:
        scale = unit / cap_scale
        flag = f" -corner {corner}" if corner else ""
        lines.append("")
        lines.append("# routing layers, kohm/um and pf/um" + (f", {corner} corner" if corner else ""))
        for index, layer in enumerate(LAYERS):
            if signal["length"][index] > 0:
                lines.append(f"set_layer_rc -layer {layer} -resistance {signal['res_per_um'][index] / 1000:.5E}"
                             f" -capacitance {signal['cap_per_um'][index] * scale:.5E}{flag}")
            elif layer in platform:
                lines.append(f"# {layer} carries no signal routing, so the platform's values stay")
                lines.append(platform[layer] + flag)
            else:
                sys.exit(f"rc_fit: no signal routing on {layer} and no platform value")
        lines.append("")
        lines.append("# cuts, kohm per cut")
        for cut in CUTS + ["TopVia1", "TopVia2"]:
            lines.append(f"set_layer_rc -via {cut} -resistance {CUT_OHMS[cut] / 1000:.4E}{flag}")
        lines.append("")
        lines.append("# placement estimates")
        lines.append(f"set_wire_rc -signal -resistance {signal_res / 1000:.5E}"
                     f" -capacitance {signal_cap * scale:.5E}{flag}")
        lines.append(f"set_wire_rc -clock -resistance {clock_res / 1000:.5E}"
                     f" -capacitance {clock_cap * scale:.5E}{flag}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")

    # summary
    for label, fit in (("signal", signal), ("clock", clock)):
        print(f"{label}: {fit['count']} nets")
        for index, layer in enumerate(LAYERS):
            print(f"  {layer:7s} length {fit['length'][index]:12.1f} um"
                  f"  cap {fit['cap_per_um'][index]:.4E} pF/um"
                  f"  res {fit['res_per_um'][index]:.4f} ohm/um")
        for index, cut in enumerate(CUTS):
            print(f"  {cut:7s} cuts {int(fit['cuts'][index]):8d}"
                  f"  free fit {fit['free_cut_ohms'][index]:.2f} ohm")
        for key in ("cap", "res"):
            median, low, high = fit[key + "_ratio"]
            fitted, extracted = fit[key + "_total"]
            print(f"  {key} fitted/extracted median {median:.3f} p10 {low:.3f} p90 {high:.3f}"
                  f" total {fitted / extracted:.3f}")
        print(f"  average cap {average(fit, 'cap_per_um'):.4E} pF/um,"
              f" res {average(fit, 'res_per_um'):.4f} ohm/um,"
              f" vias {fit['via_ohms_per_um']:.4f} ohm/um")


if __name__ == "__main__":
    main()
