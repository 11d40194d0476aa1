set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Models come from the function and ff statements of the typical Liberty files. Cells without a
# function, such as the clock gate, are left out, so a netlist that uses one fails to elaborate
# unless a model of it is given.
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    yosys read_liberty -ignore_miss_func [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib*]
  }
}

yosys write_verilog -noattr $::env(CELL_MODELS)
