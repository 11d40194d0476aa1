import re
import sys

start_report, final_report, changed_list, keepouts = sys.argv[1:5]

# Around a marker the keepout reaches one and a half M2 to M3 pitches (36 nm), so the changed wire leaves the
# track whose end made the corner.
REACH = 54


def fail(message):
    print(f"[ERROR ECO] {message}")
    sys.exit(1)


def read_markers(path):
    try:
        text = open(path).read()
    except OSError:
        fail(f"no marker report {path}")
    markers = []
    for block in re.split(r"^violation type: ", text, flags=re.M)[1:]:
        kind = block.split("\n", 1)[0].strip()
        sources = re.search(r"srcs: (.*)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", block)
        if not box:
            fail(f"{path}: marker without a box: {block[:80]}")
        corners = tuple(round(float(value) * 1000) for value in box.groups()[:4])
        nets = [source.split(":", 1)[1] for source in (sources.group(1).split() if sources else []) if source.startswith("net:")]
        markers.append((kind, box.group(5), corners, nets))
    return markers


changed = {line.strip().replace("\\", "") for line in open(changed_list) if line.strip()}
start = {marker[:3] for marker in read_markers(start_report)}
new = [marker for marker in read_markers(final_report) if marker[:3] not in start]

# NEW MARKERS
rows = []
for kind, layer, (x0, y0, x1, y1), nets in new:
    print(f"ECO new marker: {kind} on {layer} at {x0 / 1000:.3f} {y0 / 1000:.3f} ({' '.join(nets)})")
    if not any(net.replace("\\", "") in changed for net in nets):
        fail(f"a new {kind} marker at {x0 / 1000:.3f} {y0 / 1000:.3f} is on no changed net")
    if kind not in ("Corner Spacing", "EOL Spacing", "Metal Spacing"):
        fail(f"a new {kind} marker, which a keepout does not mend")
    rows.append(f"{layer} {x0 - REACH} {y0 - REACH} {x1 + REACH} {y1 + REACH}")

with open(keepouts, "a") as handle:
    for row in rows:
        handle.write(row + "\n")
print(f"ECO keepouts: {len(rows)} added for {len(new)} new markers")
sys.exit(3 if rows else 0)
