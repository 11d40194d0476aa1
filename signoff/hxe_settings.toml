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

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["axi_arid[1]", "axi_arid[2]", "axi_arid[3]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every read is one aligned 64-byte beat with incrementing burst, and arid carries only the link in bit 0 (interface specification, memory read)"

[[allow]]
what = "unread_input"
names = [
         "axi_rdata[384]", "axi_rdata[385]", "axi_rdata[386]", "axi_rdata[387]", "axi_rdata[388]", "axi_rdata[389]", "axi_rdata[390]", "axi_rdata[391]",
         "axi_rdata[392]", "axi_rdata[393]", "axi_rdata[394]", "axi_rdata[395]", "axi_rdata[396]", "axi_rdata[397]", "axi_rdata[398]", "axi_rdata[399]",
         "axi_rdata[400]", "axi_rdata[401]", "axi_rdata[402]", "axi_rdata[403]", "axi_rdata[404]", "axi_rdata[405]", "axi_rdata[406]", "axi_rdata[407]",
         "axi_rdata[408]", "axi_rdata[409]", "axi_rdata[410]", "axi_rdata[411]", "axi_rdata[412]", "axi_rdata[413]", "axi_rdata[414]", "axi_rdata[415]",
         "axi_rdata[416]", "axi_rdata[417]", "axi_rdata[418]", "axi_rdata[419]", "axi_rdata[420]", "axi_rdata[421]", "axi_rdata[422]", "axi_rdata[423]",
         "axi_rdata[424]", "axi_rdata[425]", "axi_rdata[426]", "axi_rdata[427]", "axi_rdata[428]", "axi_rdata[429]", "axi_rdata[430]", "axi_rdata[431]",
         "axi_rdata[432]", "axi_rdata[433]", "axi_rdata[434]", "axi_rdata[435]", "axi_rdata[436]", "axi_rdata[437]", "axi_rdata[438]", "axi_rdata[439]",
         "axi_rdata[440]", "axi_rdata[441]", "axi_rdata[442]", "axi_rdata[443]", "axi_rdata[444]", "axi_rdata[445]", "axi_rdata[446]", "axi_rdata[447]",
         "axi_rdata[448]", "axi_rdata[449]", "axi_rdata[450]", "axi_rdata[451]", "axi_rdata[452]", "axi_rdata[453]", "axi_rdata[454]", "axi_rdata[455]",
         "axi_rdata[456]", "axi_rdata[457]", "axi_rdata[458]", "axi_rdata[459]", "axi_rdata[460]", "axi_rdata[461]", "axi_rdata[462]", "axi_rdata[463]",
         "axi_rdata[464]", "axi_rdata[465]", "axi_rdata[466]", "axi_rdata[467]", "axi_rdata[468]", "axi_rdata[469]", "axi_rdata[470]", "axi_rdata[471]",
         "axi_rdata[472]", "axi_rdata[473]", "axi_rdata[474]", "axi_rdata[475]", "axi_rdata[476]", "axi_rdata[477]", "axi_rdata[478]", "axi_rdata[479]",
         "axi_rdata[480]", "axi_rdata[481]", "axi_rdata[482]", "axi_rdata[483]", "axi_rdata[484]", "axi_rdata[485]", "axi_rdata[486]", "axi_rdata[487]",
         "axi_rdata[488]", "axi_rdata[489]", "axi_rdata[490]", "axi_rdata[491]", "axi_rdata[492]", "axi_rdata[493]", "axi_rdata[494]", "axi_rdata[495]",
         "axi_rdata[496]", "axi_rdata[497]", "axi_rdata[498]", "axi_rdata[499]", "axi_rdata[500]", "axi_rdata[501]", "axi_rdata[502]", "axi_rdata[503]",
         "axi_rdata[504]", "axi_rdata[505]", "axi_rdata[506]", "axi_rdata[507]", "axi_rdata[508]", "axi_rdata[509]", "axi_rdata[510]", "axi_rdata[511]",
         "axi_rid[1]", "axi_rid[2]", "axi_rid[3]", "axi_rlast"]
reason = "a link's two rows are twelve FP32 reals in rdata[383:0], the upper 128 bits of the beat are unused, rid names the link in bit 0 only, and every beat is the last of its one-beat burst"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.write_gray", "u_lane_rx*.read_gray"]
reason = "elastic buffer pointers, Gray coded, into two-flop synchronizers in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.locked"]
reason = "word lock status, a level, into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_flit_rx*.drop_lock"]
reason = "lock drop request of a link, a level held until both lanes are seen unlocked, into a two-flop synchronizer in each lane"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.request", "u_cfg.acknowledge"]
reason = "register port request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_lane_rx*.storage[*].entry"]
to = ["u_lane_rx*.read_word"]
reason = "elastic buffer words, read only once the synchronized write pointer shows the entry written"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.request_write", "u_cfg.request_wdata", "u_cfg.request_address"]
to = ["u_cfg.access_write", "u_cfg.access_wdata", "u_cfg.access_address"]
reason = "request fields held from before the request level rises until the acknowledge returns, copied after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.response_data"]
to = ["u_cfg.port_rdata"]
reason = "response data held from before the acknowledge rises until the next request, taken after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "lane*_rst_n"]
reason = "reset pins are asserted asynchronously and released through two-flop reset synchronizers in each domain that they clear"

# COVERAGE

[[coverage.exclude]]
module = "hxe_reset_sync"
text = ["rst_n_out = scan_mode ? rst_n_in : stage2"]
reason = "the arm that passes the reset pin straight through serves scan test only, and scan_mode is low in functional operation (interface specification, Ports), so no functional run takes it"
