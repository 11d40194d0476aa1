# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
# The lane clocks are recovered from the far end at up to 100 ppm fast.
foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 999.9 [get_ports lane${lane}_clk]
}
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the reset synchronizers are in use and every flop takes its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their delays carry twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT DRIVERS AND LOADS
# The timing views are written without drivers, since write_timing_model adds the clock port's driver to every arc.
if {![info exists ::hxe_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# LANE PORTS
# Receive words are timed from their lane clock at the pin, as the PHY launches them.
foreach lane {0 1 2 3} {
  set_input_delay -clock lane${lane}_clk -min 400 [get_ports lane${lane}_rxd*]
  set_input_delay -clock lane${lane}_clk -max 400 [get_ports lane${lane}_rxd*]
}
set_output_delay {*}$core -min 0 [get_ports lane*_txd*]
set_output_delay {*}$core -max 400 [get_ports lane*_txd*]

# MEMORY READ AND STREAM PORTS
set east_inputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast staple_ready corner_ready}]
set east_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready staple_valid staple_link staple_data* corner_valid corner_data*}]
set_input_delay {*}$core -min 0 $east_inputs
set_input_delay {*}$core -max 500 $east_inputs
set_output_delay {*}$core -min 0 $east_outputs
set_output_delay {*}$core -max 500 $east_outputs

# REGISTER PORT
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_input_delay {*}$cfg -max 2500 $cfg_inputs
set_output_delay {*}$cfg -min 0 $cfg_outputs
set_output_delay {*}$cfg -max 2500 $cfg_outputs

# SCAN PORTS
# Scan ports have no budget of their own: each keeps the clock of its chain for check_setup and the hold check, and a bound of one core period stands in for a budget.
set chain_clocks {core_clk core_clk core_clk lane0_clk lane1_clk lane2_clk lane3_clk cfg_clk}
foreach clock $chain_clocks chain {0 1 2 3 4 5 6 7} {
  set chain_clock [at_mean_arrival $clock]
  set_input_delay {*}$chain_clock 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}$chain_clock 0 [get_ports scan_out\[$chain\]]
}
# Chain ends are bounded instead of budgeted.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]

# RESETS
# Each reset pin is given its own domain's clock so that check_setup sees it, but it changes at any time and only reaches
# first stages of reset synchronizers: the bound below replaces the clock check, and hold is not checked.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
foreach lane {0 1 2 3} {
  set_input_delay -clock lane${lane}_clk 0 [get_ports lane${lane}_rst_n]
}
set resets [get_ports {core_rst_n cfg_rst_n lane*_rst_n}]
# The bound keeps the release within one core cycle of every synchronizer that a pin feeds.
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ELASTIC BUFFER CROSSINGS
foreach lane {0 1 2 3} {
  set unit u_lane_rx$lane

  set write_gray [get_cells $unit.write_gray\[*\]]
  set write_sync [get_cells $unit.u_write_gray_sync.stage1\[*\]]
  # Write pointer into the core: Gray coded, so only its delay and spread matter, not the capture edge.
  set_max_delay 500 -ignore_clock_latency -from $write_gray -to $write_sync
  set_false_path -hold -from $write_gray -to $write_sync

  set read_gray [get_cells $unit.read_gray\[*\]]
  set read_sync [get_cells $unit.u_read_gray_sync.stage1\[*\]]
  # Read pointer into the lane: Gray coded, bounded like the write pointer.
  set_max_delay 500 -ignore_clock_latency -from $read_gray -to $read_sync
  set_false_path -hold -from $read_gray -to $read_sync

  set storage [get_cells $unit.storage\[*\].entry\[*\]]
  set read_word [get_cells $unit.read_word\[*\]]
  # An entry is read only after the synchronized write pointer shows it written, so it is stable for the whole read cycle.
  set_max_delay 1000 -ignore_clock_latency -from $storage -to $read_word
  set_false_path -hold -from $storage -to $read_word

  set locked [get_cells $unit.locked]
  set lock_sync [get_cells $unit.u_lock_sync.stage1*]
  # Lock status is a level into a two-flop synchronizer.
  set_max_delay 1000 -ignore_clock_latency -from $locked -to $lock_sync
  set_false_path -hold -from $locked -to $lock_sync

  set drop [get_cells u_flit_rx[expr {$lane / 2}].drop_lock]
  set drop_sync [get_cells $unit.u_drop_sync.stage1*]
  # Lock drop request, a level held until both lanes are seen unlocked, into a two-flop synchronizer.
  set_max_delay 1000 -ignore_clock_latency -from $drop -to $drop_sync
  set_false_path -hold -from $drop -to $drop_sync
}

# REGISTER PORT CROSSINGS
set request [get_cells u_cfg.request]
set request_sync [get_cells u_cfg.u_request_sync.stage1*]
# Request level into the core synchronizer.
set_max_delay 1000 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

set held_request [get_cells {u_cfg.request_address[*] u_cfg.request_write u_cfg.request_wdata[*]}]
# Request fields are held from before the request level rises until the acknowledge returns, and the core copies them only after the synchronizer.
set_max_delay 1000 -ignore_clock_latency -from $held_request -to [get_clocks core_clk]
set_false_path -hold -from $held_request -to [get_clocks core_clk]

set acknowledge [get_cells u_cfg.acknowledge]
set acknowledge_sync [get_cells u_cfg.u_acknowledge_sync.stage1*]
# Acknowledge level into the configuration synchronizer.
set_max_delay 1000 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync

set response [get_cells u_cfg.response_data\[*\]]
set port_data [get_cells u_cfg.port_rdata\[*\]]
# Response data is held from before the acknowledge rises until the next request, and is taken only once the synchronized acknowledge is seen.
set_max_delay 1000 -ignore_clock_latency -from $response -to $port_data
set_false_path -hold -from $response -to $port_data
