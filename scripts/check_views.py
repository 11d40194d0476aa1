import re
import sys
from pathlib import Path

views = Path(sys.argv[1])
failures = []


def read(name):
    path = views / name
    if not path.is_file() or path.stat().st_size == 0:
        sys.exit(f"FAIL {name}: missing or empty")
    return path.read_text()


def expand(width, name):
    if not width:
        return {name}
    high, low = (int(bit) for bit in re.match(r"\[(\d+):(\d+)\]", width).groups())
    return {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}


def compare(view, found, expected):
    for port in sorted(expected - found):
        failures.append(f"{view}: port {port} of the netlist is missing")
    for port in sorted(found - expected):
        failures.append(f"{view}: port {port} is not in the netlist")


# NETLIST PORTS
netlist = read("hxe.v")
header = re.search(r"^module hxe \((.*?)\);(.*?)^\s*(?:wire|[A-Za-z_]\w*_ASAP7|fakeram)", netlist, re.S | re.M)
if not header:
    sys.exit("FAIL hxe.v: no module hxe with port declarations")
directions = {}
for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+);", header.group(2), re.M):
    for port in expand(width, name):
        directions[port] = direction
if not directions:
    sys.exit("FAIL hxe.v: no ports declared")
ports = set(directions)
physical = set(re.findall(r"^\s*((?:FILLER|DECAP|TAPCELL)\w*)\s", netlist, re.M))
if physical:
    failures.append(f"hxe.v: physical-only cells {' '.join(sorted(physical))} in the netlist")

# ABSTRACT
lef = read("hxe.lef")
macro = re.search(r"^MACRO hxe\n(.*?)^END hxe", lef, re.S | re.M)
if not macro:
    sys.exit("FAIL hxe.lef: no MACRO hxe")
lef_pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(1), re.S | re.M):
    use = re.search(r"USE (\w+)", body)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    direction = re.search(r"DIRECTION (\w+)", body)
    lef_pins[name] = direction.group(1).lower() if direction else ""
    if "LAYER" not in body:
        failures.append(f"hxe.lef: pin {name} has no shape")
compare("hxe.lef", set(lef_pins), ports)
for name in sorted(set(lef_pins) & ports):
    if lef_pins[name] != directions[name]:
        failures.append(f"hxe.lef: pin {name} is {lef_pins[name]}, the netlist has {directions[name]}")
for supply in ("VDD", "VSS"):
    if not re.search(rf"^  PIN {supply}\n", macro.group(1), re.M):
        failures.append(f"hxe.lef: no supply pin {supply}")

# CLOCKS
# The clocks are the ports that the functional constraints create clocks on.
clocks = set()
for mode in ("func", "shift"):
    sdc = read(f"hxe_{mode}.sdc")
    created = set(re.findall(r"^create_clock .*\[get_ports \{(\S+)\}\]", sdc, re.M))
    if not created:
        failures.append(f"hxe_{mode}.sdc: no clock created")
    for port in sorted(created - ports):
        failures.append(f"hxe_{mode}.sdc: clock port {port} is not in the netlist")
    if mode == "func":
        clocks = created

# TIMING MODELS
clock_to_output = {}
for corner in ("slow", "fast"):
    name = f"hxe_{corner}.lib"
    lib = read(name)
    if not re.search(r"^\s*cell\s*\(\s*\"?hxe\"?\s*\)", lib, re.M):
        sys.exit(f"FAIL {name}: no cell hxe")
    pins = {}
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", lib, re.M):
        pins[match.group(1)] = match.end()
    # write_timing_model lists the supply ports as plain pins without arcs.
    for supply in ("VDD", "VSS"):
        if supply in pins and "timing" in lib[pins[supply]:lib.find("}", pins[supply])]:
            failures.append(f"{name}: supply pin {supply} has a timing arc")
    compare(name, set(pins) - {"VDD", "VSS"}, ports)
    starts = sorted(pins.values()) + [len(lib)]
    worst = {}
    for pin, start in pins.items():
        body = lib[start:starts[starts.index(start) + 1]]
        is_clock = re.search(r"^\s*clock\s*:\s*true\s*;", body, re.M) is not None
        if pin in clocks and not is_clock:
            failures.append(f"{name}: clock pin {pin} is not marked as a clock")
        if pin not in clocks and is_clock:
            failures.append(f"{name}: pin {pin} is marked as a clock but has no clock in the constraints")
        for arc in re.findall(r"timing_type\s*:\s*rising_edge\s*;\s*cell_rise\s*\(\w+\)\s*\{[^}]*?values\s*\(\s*\"([-\d.]+)", body):
            worst[pin] = max(worst.get(pin, float("-inf")), float(arc))
    if not worst:
        failures.append(f"{name}: no clock-to-output arc")
    clock_to_output[corner] = worst

# A view written with both corners loaded carries the slow clock-to-output at the fast corner too.
slow_pins = []
for pin in sorted(set(clock_to_output["slow"]) & set(clock_to_output["fast"])):
    slow, fast = clock_to_output["slow"][pin], clock_to_output["fast"][pin]
    if fast >= slow:
        slow_pins.append(f"{pin} {fast:.1f} ps against {slow:.1f} ps")
if slow_pins:
    failures.append(f"hxe_fast.lib: clock to output is not faster than the slow view's on {len(slow_pins)} pins, such as {'; '.join(slow_pins[:3])}")

# PARASITICS
for corner in ("slow", "fast"):
    name = f"hxe_{corner}.spef"
    path = views / name
    if not path.is_file():
        sys.exit(f"FAIL {name}: missing")
    names = {}
    spef_ports = set()
    section = ""
    with path.open() as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                break
            if re.match(r"\*[A-Z]", line):
                section = line.split()[0]
                continue
            fields = line.split()
            if not fields:
                continue
            if section == "*NAME_MAP" and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
            elif section == "*PORTS":
                spef_ports.add(names.get(fields[0], fields[0]).replace("\\", ""))
    if not spef_ports:
        failures.append(f"{name}: no *PORTS section")
    else:
        compare(name, spef_ports, ports)

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print(f"views pass: {len(ports)} ports, clocks {' '.join(sorted(clocks))}")
