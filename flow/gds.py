import os
import re
import shutil
import sys
import tempfile

import klayout.db

flow_home = os.environ["FLOW_HOME"]
platform = os.environ["PLATFORM_DIR"]
sys.path.insert(0, os.path.join(flow_home, "util"))
from def2stream import merge_gds
from generate_klayout_tech import generate_klayout_tech

def_file, gds_file = sys.argv[1:3]
work = os.path.dirname(os.path.abspath(def_file))

# TECHNOLOGY
# KLayout looks for the LEF files of a .lyt from the DEF's folder and passes over one that it cannot find, which
# costs the GDS its vias. The LEF files are copied beside the DEF, named without a path, and looked up there.
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")]
for lef in lefs:
    shutil.copy(lef, work)
technology = os.path.join(work, "hxe.lyt")
generate_klayout_tech(
    template_lyt=os.path.join(platform, "KLayout", "asap7.lyt"),
    output_lyt=technology,
    lef_files=[os.path.join(work, os.path.basename(lef)) for lef in lefs],
    reference_dir=work,
    map_files=[],
    use_relative_paths=True,
)
with open(technology) as lyt:
    listed = re.findall(r"<lef-files>(.*?)</lef-files>", lyt.read())
missing = [lef for lef in listed if not os.path.isfile(os.path.join(work, lef))]
if len(listed) != len(lefs) or missing:
    sys.exit(f"[ERROR] {technology} lists {len(listed)} LEF files, not found from {work}: {missing}")

# STREAM
# The kit has no layout for its SRAMs, so they stay empty cells of their own name, as in every ASAP7 block.
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
partial = os.path.join(work, "hxe.gds")
sys.stdout.flush()
saved_stdout = os.dup(1)
with tempfile.TemporaryFile(mode="w+") as capture:
    os.dup2(capture.fileno(), 1)
    try:
        errors = merge_gds(
            pya_mod=klayout.db,
            tech_file=technology,
            layer_map="",
            in_def=def_file,
            design_name="hxe",
            in_files=" ".join(cell_gds),
            seal_file="",
            out_file=partial,
            allow_empty="fakeram.*",
        )
    finally:
        sys.stdout.flush()
        os.dup2(saved_stdout, 1)
        capture.seek(0)
        log = capture.read()
        print(log, end="")

# KLayout reports a missing via or layer only as a warning, so every warning fails the stream except two that each
# stream of this block shows: the finer database unit of the DEF, and the M7 corridors, which have no GDS layer.
expected = ("DEF UNITS does not match reader DBU", "No mapping for layer 'M7', purpose 'BLK'")
warnings = [line for line in log.splitlines() if line.startswith("Warning:") and not any(text in line for text in expected)]
for line in warnings:
    print(f"[ERROR] unexpected {line}")
if errors or warnings:
    print(f"[ERROR] {errors} errors and {len(warnings)} unexpected warnings in the stream")
    sys.exit(1)
os.replace(partial, gds_file)
