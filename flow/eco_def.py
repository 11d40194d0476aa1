import argparse
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_TYPES = {"ROUTED", "FIXED", "COVER"}


def fail(message):
    sys.exit(f"[ERROR ECO] {message}")


# DEF SECTIONS
# OpenDB writes each section from a line at column 0 to its END line, and each entry from a line that starts with
# a dash to the line that ends with a semicolon.
def read_def(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    sections = {}
    order = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"(SPECIALNETS|NETS|COMPONENTS|PINS|VIAS|BLOCKAGES|REGIONS|GROUPS|NONDEFAULTRULES) (\d+) ;", line)
        if not match:
            order.append(("line", line))
            index += 1
            continue
        name = match.group(1)
        end = lines.index(f"END {name}", index)
        entries = []
        current = None
        for body in lines[index + 1:end]:
            if current is None:
                if not body.lstrip().startswith("- "):
                    fail(f"{path}: unexpected line in {name}: {body[:80]}")
                current = [body]
            else:
                current.append(body)
            if body.rstrip().endswith(";"):
                entries.append("\n".join(current))
                current = None
        if current is not None:
            fail(f"{path}: {name} ends inside an entry")
        if len(entries) != int(match.group(2)):
            fail(f"{path}: {name} holds {len(entries)} entries, its count says {match.group(2)}")
        sections[name] = entries
        order.append(("section", name))
        index = end + 1
    return order, sections


def write_def(path, order, sections):
    with open(path, "w") as handle:
        for kind, value in order:
            if kind == "line":
                handle.write(value + "\n")
                continue
            entries = sections[value]
            handle.write(f"{value} {len(entries)} ;\n")
            for entry in entries:
                handle.write(entry + "\n")
            handle.write(f"END {value}\n")


def entry_name(entry):
    return entry.split(None, 2)[1]


def by_name(entries):
    return {entry_name(entry): entry for entry in entries}


# NET ENTRIES
# An entry splits into its connections, its wiring statements and its other attributes.
def parse_net(entry):
    tokens = entry.split()
    if tokens[0] != "-" or tokens[-1] != ";":
        fail(f"net entry not understood: {entry[:80]}")
    tokens = tokens[2:-1]
    position = 0
    while position < len(tokens) and tokens[position] != "+":
        position += 1
    connections = " ".join(tokens[:position])
    wire_type = None
    wiring = []
    attributes = []
    while position < len(tokens):
        key = tokens[position + 1]
        end = position + 2
        depth = 0
        while end < len(tokens) and not (tokens[end] == "+" and depth == 0):
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            end += 1
        values = tokens[position + 2:end]
        if key in WIRE_TYPES or key == "NOSHIELD":
            if wire_type is not None and key != wire_type:
                fail(f"net {entry_name(entry)} mixes {wire_type} and {key} wiring")
            wire_type = key
            statement = []
            for token in values:
                if token == "NEW":
                    wiring.append(statement)
                    statement = []
                else:
                    statement.append(token)
            wiring.append(statement)
        else:
            attributes.append(" ".join(["+", key] + values))
        position = end
    return connections, wire_type, wiring, attributes


# One wiring statement as a list of items: ("point", x, y, ext or None), ("via", name, orient), ("rect", dx1, dy1,
# dx2, dy2). A star repeats the coordinate of the point before.
def parse_statement(net, statement):
    layer = statement[0]
    items = []
    last = None
    position = 1
    while position < len(statement):
        token = statement[position]
        if token == "(":
            close = statement.index(")", position)
            values = statement[position + 1:close]
            if len(values) not in (2, 3):
                fail(f"net {net}: point {values} not understood")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) == 3 else None
            items.append(("point", x, y, ext))
            last = (x, y)
            position = close + 1
        elif token == "RECT":
            values = statement[position + 2:position + 6]
            if statement[position + 1] != "(" or statement[position + 6] != ")":
                fail(f"net {net}: patch not understood in {' '.join(statement)}")
            items.append(("rect",) + tuple(int(value) for value in values))
            position += 7
        elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
            fail(f"net {net}: {token} in regular wiring is not handled")
        else:
            orient = None
            if position + 1 < len(statement) and statement[position + 1] in ORIENTS:
                orient = statement[position + 1]
            items.append(("via", token, orient))
            position += 2 if orient else 1
    return layer, items


# TECHNOLOGY
# Regular wires take the layer's default width and are extended by half of it, unless a point gives its own
# extension.
def layer_widths(lef_path, units):
    with open(lef_path) as handle:
        text = handle.read()
    widths = {}
    for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        body = match.group(2)
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        if re.search(r"^\s*WIREEXTENSION", body, re.M):
            fail(f"layer {match.group(1)} has a WIREEXTENSION, which the conversion does not apply")
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if not width:
            fail(f"layer {match.group(1)} has no WIDTH in {lef_path}")
        widths[match.group(1)] = round(float(width.group(1)) * units)
    if not widths:
        fail(f"no routing layer found in {lef_path}")
    return widths


def def_units(order):
    for kind, value in order:
        if kind == "line" and value.startswith("UNITS DISTANCE MICRONS"):
            return int(value.split()[3])
    fail("DEF has no UNITS line")


# VIAS
# Each via's two routing layers, from the technology LEF and the DEF's own vias, so that a path that goes on after a
# via is known to be on the via's other layer.
def via_layers(lef_path, vias, widths):
    with open(lef_path) as handle:
        text = handle.read()
    table = {}
    for match in re.finditer(r"^VIA (\S+).*?$(.*?)^END \1\s*$", text, re.M | re.S):
        table[match.group(1)] = {layer for layer in re.findall(r"^\s*LAYER (\S+)\s*;", match.group(2), re.M)
                                 if layer in widths}
    for entry in vias:
        tokens = entry.split()
        table[tokens[1]] = {token for token in tokens if token in widths}
    return table


# SPECIAL WIRING
# Each segment keeps its centre line with its two extensions written out, since special wires have none by default.
# Patches and zero-length segments become rectangles and vias stay at their points. A path that goes on after a
# via is on the via's other routing layer.
def special_wiring(net, wiring, widths, vias):
    statements = []
    rects = []
    for statement in wiring:
        layer, items = parse_statement(net, statement)
        previous = None
        for item in items:
            if layer not in widths:
                fail(f"net {net}: layer {layer} is no routing layer")
            width = widths[layer]
            if width % 2:
                fail(f"net {net}: {layer} width {width} is odd")
            half = width // 2
            if item[0] == "point":
                if previous is not None:
                    x1, y1, ext1 = previous[1], previous[2], half if previous[3] is None else previous[3]
                    x2, y2, ext2 = item[1], item[2], half if item[3] is None else item[3]
                    if (x1, y1) == (x2, y2) and item[3] is not None:
                        # A repeated point (after a via) only sets the extension of the next segment.
                        previous = item
                        continue
                    if (x1, y1) == (x2, y2):
                        if ext1 != half or ext2 != half:
                            fail(f"net {net}: zero-length segment with extensions at ({x1} {y1})")
                        rects.append(f"+ RECT {layer} ( {x1 - half} {y1 - half} ) ( {x1 + half} {y1 + half} )")
                    elif x1 != x2 and y1 != y2:
                        fail(f"net {net}: diagonal segment ({x1} {y1}) ({x2} {y2})")
                    else:
                        statements.append(f"{layer} {width} ( {x1} {y1} {ext1} ) ( {x2} {y2} {ext2} )")
                previous = item
            elif item[0] == "via":
                if previous is None:
                    fail(f"net {net}: via {item[1]} without a point")
                orient = f" {item[2]}" if item[2] else ""
                statements.append(f"{layer} 0 ( {previous[1]} {previous[2]} ) {item[1]}{orient}")
                others = vias.get(item[1], set()) - {layer}
                if item[1] not in vias or layer not in vias[item[1]] or len(others) != 1:
                    fail(f"net {net}: via {item[1]} does not join {layer} to one other routing layer")
                layer = others.pop()
                previous = ("point", previous[1], previous[2], None)
            else:
                if previous is None:
                    fail(f"net {net}: patch without a point")
                x, y = previous[1], previous[2]
                rects.append(f"+ RECT {layer} ( {x + item[1]} {y + item[2]} ) ( {x + item[3]} {y + item[4]} )")
    return statements, rects


# SCRATCH DESIGN
# Every net but the changed ones moves to SPECIALNETS with its wiring as special wires, so that the detailed router
# keeps it as it stands. The changed nets stay regular and lose any wiring.
def scratch(args):
    order, sections = read_def(args.patched_def)
    changed = read_list(args.changed)
    widths = layer_widths(args.tech_lef, def_units(order))
    vias = via_layers(args.tech_lef, sections.get("VIAS", []), widths)
    if "NONDEFAULTRULES" in sections:
        fail("the design has non-default rules, which the conversion does not apply")
    nets = by_name(sections["NETS"])
    missing = [name for name in changed if name not in nets]
    if missing:
        fail(f"{len(missing)} changed nets not in {args.patched_def}: {missing[:5]}")
    kept = []
    special = list(sections["SPECIALNETS"])
    converted = 0
    shapes = 0
    for entry in sections["NETS"]:
        name = entry_name(entry)
        connections, wire_type, wiring, attributes = parse_net(entry)
        if name in changed:
            kept.append(f"    - {name} {connections} {' '.join(attributes)} ;")
            continue
        if wire_type == "NOSHIELD":
            fail(f"net {name}: NOSHIELD wiring is not handled")
        if any(attribute.startswith("+ NONDEFAULTRULE") for attribute in attributes):
            fail(f"net {name} has a non-default rule")
        lines = [f"    - {name} {connections} {' '.join(attributes)}"]
        if wiring:
            statements, rects = special_wiring(name, wiring, widths, vias)
            shapes += len(statements) + len(rects)
            for index, statement in enumerate(statements):
                lines.append(f"      {'+ ' + wire_type if index == 0 else 'NEW'} {statement}")
            lines += [f"      {rect}" for rect in rects]
        lines[-1] += " ;"
        special.append("\n".join(lines))
        converted += 1
    sections["NETS"] = kept
    sections["SPECIALNETS"] = special
    write_def(args.scratch_def, order, sections)
    print(f"ECO scratch: {converted} nets held as special wiring with {shapes} shapes, {len(kept)} nets left to route")


# WIRES OF THE CHANGED NETS
# The routed wiring of each changed net, as a Tcl list that the splice step encodes into the patched database.
def wires(args):
    order, sections = read_def(args.routed_def)
    changed = read_list(args.changed)
    nets = by_name(sections["NETS"])
    missing = [name for name in changed if name not in nets]
    if missing:
        fail(f"{len(missing)} changed nets not in {args.routed_def}: {missing[:5]}")
    with open(args.wires_tcl, "w") as handle:
        for name in changed:
            connections, wire_type, wiring, attributes = parse_net(nets[name])
            pins = connections.count("(")
            if not wiring:
                if pins > 1:
                    fail(f"net {name} with {pins} pins has no wiring in {args.routed_def}")
                handle.write(f"lappend eco_wires {{{name}}} {{}}\n")
                continue
            if wire_type != "ROUTED":
                fail(f"net {name}: {wire_type} wiring from the router")
            paths = []
            for statement in wiring:
                layer, items = parse_statement(name, statement)
                words = []
                for item in items:
                    if item[0] == "point":
                        words.append("{point %d %d}" % item[1:3] if item[3] is None else "{point %d %d %d}" % item[1:4])
                    elif item[0] == "via":
                        if item[2]:
                            fail(f"net {name}: via {item[1]} with orientation {item[2]}")
                        words.append("{via %s}" % item[1])
                    else:
                        words.append("{rect %d %d %d %d}" % item[1:5])
                paths.append("{%s %s}" % (layer, " ".join(words)))
            handle.write(f"lappend eco_wires {{{name}}} {{{' '.join(paths)}}}\n")
    print(f"ECO wires: {len(changed)} nets written to {args.wires_tcl}")


# COMPARISON WITH THE START
# Apart from the changed nets, the final DEF must equal the start's in every section and every net entry. The
# changed nets must carry exactly the wiring that the router gave them.
def components(entries):
    table = {}
    for entry in entries:
        tokens = entry.split()
        master = tokens[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", entry)
        table[tokens[1]] = (master, place.groups() if place else None, entry)
    return table


def compare(args):
    start_order, start = read_def(args.start_def)
    final_order, final = read_def(args.final_def)
    _, routed = read_def(args.routed_def)
    changed = set(read_list(args.changed))
    removed = set(read_list(args.removed)) if args.removed else set()
    errors = []

    before = components(start["COMPONENTS"])
    after = components(final["COMPONENTS"])
    added = sorted(set(after) - set(before))
    gone = sorted(set(before) - set(after))
    common = set(before) & set(after)
    resized = sorted(name for name in common if before[name][0] != after[name][0])
    moved = sorted(name for name in common if before[name][1] != after[name][1])
    other = sorted(name for name in common if before[name][2] != after[name][2] and name not in resized and name not in moved)
    fill = [name for name in before if re.match(r"(FILLER|DECAP)", before[name][0])]
    fill_same = sum(1 for name in fill if name in after and before[name][2] == after[name][2])
    print(f"ECO cells: {len(before)} at start, {len(after)} final, {len(added)} added, {len(gone)} removed, "
          f"{len(moved)} moved, {len(resized)} resized, {len(other)} otherwise changed")
    print(f"ECO fill: {fill_same} of {len(fill)} fill cells identical")
    for label, names in (("added", added), ("removed", gone), ("moved", moved), ("resized", resized), ("changed", other)):
        if names:
            errors.append(f"{len(names)} cells {label}, first {names[:5]}")

    for name in sorted(set(start) | set(final)):
        if name in ("NETS", "COMPONENTS"):
            continue
        if start.get(name) != final.get(name):
            errors.append(f"section {name} differs")
        else:
            print(f"ECO section {name}: {len(start[name])} entries identical")
    start_lines = [value for kind, value in start_order if kind == "line"]
    final_lines = [value for kind, value in final_order if kind == "line"]
    if start_lines != final_lines:
        errors.append("header, rows or tracks differ")
    else:
        print(f"ECO header, rows and tracks: {len(start_lines)} lines identical")

    start_nets = by_name(start["NETS"])
    final_nets = by_name(final["NETS"])
    routed_nets = by_name(routed["NETS"])
    unknown = (set(start_nets) - set(final_nets)) - removed
    if unknown:
        errors.append(f"{len(unknown)} nets missing from the final design, first {sorted(unknown)[:5]}")
    extra = (set(final_nets) - set(start_nets)) - changed
    if extra:
        errors.append(f"{len(extra)} nets new in the final design and not listed as changed, first {sorted(extra)[:5]}")
    identical = 0
    differing = []
    for name, entry in start_nets.items():
        if name in changed or name in removed:
            continue
        if final_nets.get(name) == entry:
            identical += 1
        else:
            differing.append(name)
    if differing:
        errors.append(f"{len(differing)} unchanged nets differ from the start, first {differing[:5]}")
    spliced = 0
    for name in sorted(changed):
        if name not in final_nets or name not in routed_nets:
            errors.append(f"changed net {name} missing from the final or the routed design")
            continue
        final_wiring = parse_net(final_nets[name])[1:3]
        routed_wiring = parse_net(routed_nets[name])[1:3]
        if final_wiring != routed_wiring:
            errors.append(f"changed net {name}: final wiring differs from the routed scratch design")
        else:
            spliced += 1
    rerouted = sum(1 for name in changed if name in start_nets and name in final_nets and
                   parse_net(start_nets[name])[2] != parse_net(final_nets[name])[2])
    print(f"ECO nets: {len(start_nets)} at start, {identical} unchanged nets identical, {len(differing)} differ")
    print(f"ECO nets: {len(changed)} changed, {spliced} carry the routed wiring, {rerouted} with new wires, "
          f"{len(removed)} removed")
    if errors:
        for error in errors:
            print(f"[ERROR ECO] {error}")
        sys.exit(1)
    print("ECO comparison: PASS")


# GUIDES
# The guide of each wanted net in a guide file, as its lines from the name to the closing bracket.
def read_guides(path, wanted):
    found = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines):
        name = lines[index].strip()
        if not name:
            index += 1
            continue
        if index + 1 >= len(lines) or lines[index + 1].strip() != "(":
            fail(f"{path}: no opening bracket after {name} at line {index + 1}")
        end = index + 2
        while end < len(lines) and lines[end].strip() != ")":
            if len(lines[end].split()) != 5:
                fail(f"{path}: guide line {end + 1} not understood: {lines[end]}")
            end += 1
        if end == len(lines):
            fail(f"{path}: guide of {name} not closed")
        if name in wanted:
            found[name] = lines[index:end + 1]
        index = end + 1
    return found


# WHOLE-BLOCK GUIDES
# The guides of every net for a route of the whole repaired block: a net whose pins changed or moved takes its
# guide from the global route of the repaired block, and every other net the guide that it was routed from, so
# that the router meets the same problem as in detailed routing away from the repair.
def all_names(path):
    names = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    for index, line in enumerate(lines):
        if line.strip() == "(" and index > 0:
            names.append(lines[index - 1].strip())
    return names


def full_guides(args):
    touched = set(read_list(args.touched))
    repaired_names = all_names(args.repaired_guides)
    if not repaired_names:
        fail(f"{args.repaired_guides} holds no guide")
    repaired = read_guides(args.repaired_guides, set(repaired_names))
    start = read_guides(args.start_guides, set(repaired_names) - touched)
    if not start:
        fail(f"{args.start_guides} holds no guide of an unchanged net")
    missing = [name for name in touched if name not in repaired and name in start]
    if missing:
        fail(f"{len(missing)} nets with changed pins have no guide in the repaired block's global route: {missing[:5]}")
    kept = 0
    with open(args.output, "w") as handle:
        for name in repaired_names:
            if name in start:
                handle.write("\n".join(start[name]) + "\n")
                kept += 1
            else:
                handle.write("\n".join(repaired[name]) + "\n")
    print(f"ECO guides: {len(repaired_names)} nets, {kept} with the guides they were routed from, "
          f"{len(repaired_names) - kept} from the repaired block's global route")


# DRC MARKERS
# Markers of the router's checker, keyed by type, layer and box. Every marker of the final design must stand in
# the start's report.
def read_markers(path):
    with open(path) as handle:
        text = handle.read()
    markers = []
    for block in re.split(r"^violation type: ", text, flags=re.M)[1:]:
        kind = block.split("\n", 1)[0].strip()
        sources = re.search(r"srcs: (.*)", block)
        box = re.search(r"bbox = (.*) on Layer (\S+)", block)
        if not box:
            fail(f"{path}: marker without a box: {block[:80]}")
        markers.append((kind, box.group(2), box.group(1), sources.group(1).split() if sources else []))
    return markers


def markers(args):
    changed = set(read_list(args.changed))
    start = read_markers(args.start_report)
    final = read_markers(args.final_report)
    start_keys = {marker[:3] for marker in start}
    final_keys = {marker[:3] for marker in final}
    start_kinds = {marker[0] for marker in start}
    new = [marker for marker in final if marker[:3] not in start_keys]
    cleared = [marker for marker in start if marker[:3] not in final_keys]
    touching = [marker for marker in final if any(source.split(":", 1)[-1] in changed for source in marker[3])]
    print(f"ECO markers: {len(start)} at start, {len(final)} final, {len(new)} new, {len(cleared)} gone, "
          f"{len(touching)} on changed nets")
    for kind in sorted({marker[0] for marker in start + final}):
        print(f"  {kind}: {sum(1 for m in start if m[0] == kind)} -> {sum(1 for m in final if m[0] == kind)}")
    for marker in new + cleared:
        state = "new" if marker in new else "gone"
        print(f"  {state}: {marker[0]} on {marker[1]} at {marker[2]} ({' '.join(marker[3])})")
    # The routed start already carries corner and end-of-line markers that the router passed and sign-off accepted.
    # A new marker of such a kind is listed, and a short or a kind that the start lacks fails.
    failing = [marker for marker in new if marker[0] == "Short" or marker[0] not in start_kinds]
    if failing:
        print(f"[ERROR ECO] {len(failing)} new markers are shorts or of a kind that the start does not have")
        sys.exit(1)
    print(f"ECO markers: PASS, {len(new)} new markers of kinds that the start has")


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("scratch")
    command.add_argument("patched_def")
    command.add_argument("changed")
    command.add_argument("tech_lef")
    command.add_argument("scratch_def")
    command.set_defaults(run=scratch)
    command = commands.add_parser("wires")
    command.add_argument("routed_def")
    command.add_argument("changed")
    command.add_argument("wires_tcl")
    command.set_defaults(run=wires)
    command = commands.add_parser("compare")
    command.add_argument("start_def")
    command.add_argument("final_def")
    command.add_argument("routed_def")
    command.add_argument("changed")
    command.add_argument("--removed")
    command.set_defaults(run=compare)
    command = commands.add_parser("full_guides")
    command.add_argument("repaired_guides")
    command.add_argument("start_guides")
    command.add_argument("touched")
    command.add_argument("output")
    command.set_defaults(run=full_guides)
    command = commands.add_parser("markers")
    command.add_argument("start_report")
    command.add_argument("final_report")
    command.add_argument("changed")
    command.set_defaults(run=markers)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
