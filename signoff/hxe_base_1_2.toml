# The release 1.2 layout rebuilt in one run from one checkout, compared with the database that made the 1.2
# hand-off GDS, whose DEF is the start (a start of the same bytes as the final database is refused). Only the
# frozen comparison is meant to run, and its figures cells_added to nets_rerouted must all be 0:
#   signoff run signoff/hxe_base_1_2.toml --only frozen -D rebuild=BUILD -D released=FOLDER
include = ["signoff/hxe.limits.toml", "signoff/hxe_settings.toml"]
name = "hxe-base_1_2"
design = "design.json"

[vars]
rebuild = "build/hxe"
released = "build/release_1_2"

[files]
synth = "$rebuild/1_synth.v"
odb = "$rebuild/6_final.odb"
gds = "$rebuild/6_final.gds"

# Every cell, connection, place and wire, fill and supply shapes too.
[frozen]
start = "$released/6_final.def"
keep = ["netlist", "placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a rebuild may stand in for the released database only if it is the same layout"

