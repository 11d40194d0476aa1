include = "signoff/hxe.limits.toml"
design = "design.json"

[files]
synth = "build/hxe/1_synth.v"
odb = "build/hxe/6_final.odb"
gds = "build/hxe/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/hxe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/hxe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted after global placement; the RTL ties scan_out low"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
