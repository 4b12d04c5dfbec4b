import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: scan_chains.py NETLIST INCLUDE_OUT MODELS...")
netlist, include, models = sys.argv[1], sys.argv[2], sys.argv[3:]
CHAINS = 8


def statements(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    return [s.strip() for s in text.split(";")]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


# pin directions of every cell and macro model
directions = {}
for path in models:
    module = None
    for statement in statements(path):
        found = re.match(r"(?:\S+\s+)*?module\s+(\w+)", statement)
        if found:
            module = found.group(1)
            directions.setdefault(module, {})
            continue
        found = re.match(r"(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(.*)$", statement, re.S)
        if found and module:
            for name in found.group(2).split(","):
                directions[module][name.strip()] = found.group(1)

# netlist: ports, instances and assigns of the top module
ports = {}
masters = {}
pins = {}
drivers = {}
for statement in statements(netlist):
    found = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)$", statement)
    if found:
        direction, high, low, name = found.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        continue
    found = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
    if found:
        drivers[net_name(found.group(1))] = ("assign", net_name(found.group(2)))
        continue
    found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
    if not found or found.group(1) in ("module", "wire", "input", "output"):
        continue
    master, name, body = found.groups()
    if master not in directions:
        sys.exit(f"FAIL: no model for cell {master} ({name})")
    masters[name] = master
    pins[name] = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", body):
        if not net.strip():
            continue
        pins[name][pin] = net_name(net)
        if directions[master].get(pin) == "output":
            drivers[net_name(net)] = (name, pin)
if not masters:
    sys.exit(f"FAIL: no instances read from {netlist}")

for bit in range(CHAINS):
    for port in (f"scan_in[{bit}]", f"scan_out[{bit}]"):
        if port not in ports:
            sys.exit(f"FAIL: netlist has no port {port}")


def is_scan_flop(master):
    return "SCD" in directions[master] and "SCE" in directions[master]


def kind(master):
    if is_scan_flop(master):
        return "flop"
    if re.match(r"sg13g2_(buf|dlygate|dlyb|clkbuf)", master):
        return "buffer"
    if re.match(r"sg13g2_(inv|clkinv)", master):
        return "inverter"
    if re.match(r"sg13g2_and2_", master):
        return "and"
    return "other"


def reaches_port(net, port):
    for _ in range(64):
        if net == port:
            return True
        driver = drivers.get(net)
        if driver is None:
            return False
        if driver[0] == "assign":
            net = driver[1]
            continue
        inst = driver[0]
        if kind(masters[inst]) not in ("buffer", "inverter"):
            return False
        net = pins[inst]["A"]
    return False


# trace each chain back from scan_out through SCD and Q to scan_in
lengths = []
inversions = []
chained = set()
failures = 0
for chain in range(CHAINS):
    net = f"scan_out[{chain}]"
    flops = []
    invert = 0
    problem = None
    for _ in range(1000000):
        if ports.get(net) == "input":
            if net != f"scan_in[{chain}]":
                problem = f"reaches input port {net}"
            break
        driver = drivers.get(net)
        if driver is None:
            problem = f"net {net} has no driver"
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        inst, pin = driver
        role = kind(masters[inst])
        if role == "flop":
            if inst in chained:
                problem = f"{inst} is reached twice"
                break
            chained.add(inst)
            flops.append(inst)
            invert ^= pin == "Q_N"
            net = pins[inst].get("SCD", "")
        elif role in ("buffer", "inverter"):
            invert ^= role == "inverter"
            net = pins[inst].get("A", "")
        elif role == "and":
            inputs = [pins[inst].get(p, "") for p in ("A", "B")]
            others = [n for n in inputs if not reaches_port(n, "test_mode")]
            if len(others) != 1:
                problem = f"gate {inst} at the output is not qualified by test_mode"
                break
            net = others[0]
        else:
            problem = f"passes through {masters[inst]} {inst}"
            break
    if problem or not flops:
        failures += 1
        print(f"FAIL: chain {chain} {problem or 'holds no flop'}")
        lengths.append(0)
        inversions.append(0)
        continue
    flops.reverse()
    enables = sum(1 for inst in flops if not reaches_port(pins[inst].get("SCE", ""), "scan_en"))
    print(f"chain {chain}: {len(flops)} flops, {'inverting' if invert else 'not inverting'}, "
          f"first {flops[0]}, last {flops[-1]}" + (f", {enables} not on scan_en" if enables else ""))
    lengths.append(len(flops))
    inversions.append(int(invert))

scan = [inst for inst, master in masters.items() if is_scan_flop(master)]
plain = [inst for inst, master in masters.items()
         if not is_scan_flop(master) and "CLK" in directions[master] and "GCLK" not in directions[master]
         and directions[master]["CLK"] == "input" and not master.startswith("RM_IHPSG13")]
missing = [inst for inst in scan if inst not in chained]
print(f"scan flops {len(scan)}, on chains {len(chained)}, off chains {len(missing)}, flops without scan {len(plain)}")
for inst in (missing + plain)[:10]:
    print(f"  not on a chain: {inst} ({masters[inst]})")
if missing or plain:
    failures += 1
    print("FAIL: flops outside the chains")

with open(include, "w") as out:
    out.write("localparam int LENGTH [8] = '{" + ", ".join(map(str, lengths)) + "};\n")
    out.write("localparam bit INVERT [8] = '{" + ", ".join(map(str, inversions)) + "};\n")
    out.write(f"localparam int LONGEST = {max(lengths)};\n")
sys.exit(1 if failures else 0)
