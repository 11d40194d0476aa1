include = ["signoff/hxe.limits.toml", "signoff/hxe_settings.toml"]
design = "design.json"

[vars]
stage = "6_final"

# The bench allows twelve runs in design.json, and all twelve are taken, so the false word lock runs and the
# runs of the later repairs stand as a second bench of the same top.
[[extra_bench]]
top = "hxe_tb"
files = ["tb/hxe_tb_pkg.sv", "tb/hxe_tb_lane_channel.sv", "tb/hxe_tb_far_end.sv", "tb/hxe_tb_axi_memory.sv", "tb/hxe_tb_cfg_master.sv", "tb/hxe_tb_port_check.sv", "tb/hxe_tb_stream_check.sv", "tb/hxe_tb.sv"]
plusargs = ["+test=false_lock +seed=13", "+test=false_lock +seed=24 +false_far=1", "+test=start_ignored +seed=25",
            "+test=start_sweep +seed=26", "+test=register_writes +seed=27", "+test=exchange_restart +seed=28",
            "+test=nak_storm +seed=29", "+test=word_search +seed=30", "+test=far_reset_corner +seed=31",
            "+test=far_reset_mixed +seed=32", "+test=fill_start +seed=33 +watchdog_ns=200000"]
timescale = "1ns/1fs"

[files]
synth = "build/hxe/1_synth.v"
odb = "build/hxe/$stage.odb"
gds = "build/hxe/$stage.gds"

# RELEASE 1.2 GOALS
# Power and cell area are taken back from release 1.1 (94.9 mW, 9,602.55 um2) with no setup margin given away.
[[goal]]
figure = "power_mw"
max = 92.0

[[goal]]
figure = "cell_area_um2"
max = 9400

[[goal]]
figure = "setup_slack_ns"
min = 0.025
