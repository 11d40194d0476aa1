# Release 1.2.1: ERRORS bit 7 (START_IGNORED) and REVISION 0x0102 as a metal-only change of the release 1.2
# layout (eco/revision_1_2_1.patch, eco/revision_1_2_1.tcl). make eco-signoff builds what it reads.
include = ["signoff/hxe.limits.toml", "signoff/hxe_settings.toml"]
name = "hxe-revision_1_2_1"
design = "build/eco/revision_1_2_1/src/design.json"

# The false lock runs as in signoff/hxe.toml, and the cases of START_IGNORED, which the patch adds.
[[extra_bench]]
top = "hxe_tb"
files = ["build/eco/revision_1_2_1/src/tb/hxe_tb_pkg.sv", "build/eco/revision_1_2_1/src/tb/hxe_tb_lane_channel.sv", "build/eco/revision_1_2_1/src/tb/hxe_tb_far_end.sv", "build/eco/revision_1_2_1/src/tb/hxe_tb_axi_memory.sv", "build/eco/revision_1_2_1/src/tb/hxe_tb_cfg_master.sv", "build/eco/revision_1_2_1/src/tb/hxe_tb_port_check.sv", "build/eco/revision_1_2_1/src/tb/hxe_tb_stream_check.sv", "build/eco/revision_1_2_1/src/tb/hxe_tb.sv"]
plusargs = ["+test=false_lock +seed=13", "+test=false_lock +seed=24 +false_far=1", "+test=start_ignored +seed=25", "+test=start_sweep +seed=26"]
timescale = "1ns/1fs"

[files]
synth = "build/eco/revision_1_2_1/1_synth.v"
odb = "build/eco/revision_1_2_1/final.odb"
gds = "build/eco/revision_1_2_1/final.gds"

# Only metal and vias may change, and only on the nets of the edit list.
[frozen]
start = "build/hxe/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "a metal-only change on the signed-off release 1.2 layout, the database that made its hand-off GDS"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The edit list changes 26 nets: 4 revision tie nets, 3 spare tie nets, 10 new spare outputs and 9 nets that gain
# or lose a load.
[[goal]]
figure = "nets_rerouted"
min = 26
max = 26

# RELEASE 1.2 GOALS
[[goal]]
figure = "power_mw"
max = 92.0

[[goal]]
figure = "cell_area_um2"
max = 9400

[[goal]]
figure = "setup_slack_ns"
min = 0.025
