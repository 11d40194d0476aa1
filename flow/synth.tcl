yosys -import

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)
file mkdir $build/reports

# LIBRARIES
# LVT comes first, so flops, ties and port buffers are LVT. RVT and SLVT are offered to the mapper.
set vt_list {LVT RVT SLVT}
set cell_libs {}
foreach vt $vt_list {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    lappend cell_libs [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*]
  }
}
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
set macro_libs [lmap name {fakeram_256x128 fakeram_256x64 fakeram7_128x64} { string cat $lib_dir/$name.lib }]

# DFFHQx4 is the only flop with Q and has no scan twin, so the scan swap needs every flop to be DFFHQN.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs

# ELABORATION
set slang_args {}
if {[info exists ::env(SYNTH_UNITS)]} {
  lappend slang_args --keep-hierarchy
}
read_slang --top hxe -D SYNTHESIS --ignore-assertions {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top hxe

# GENERIC SYNTHESIS
# Gray pointer registers keep every bit, since synthesis would otherwise merge the top bit with the binary count.
yosys proc
setattr -set keep 1 {w:*gray* %ci1:+[Q] t:$*dff* %i}

# Kogge-Stone carry lookahead for adders and comparators, since the ASAP7 full adder is slow at SS.
set synth_args [list -top hxe -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth {*}$synth_args -run :fine
synth {*}$synth_args -run fine:check

# REGISTER NAMES
# Flops take the name of their register in the module that holds them, before flattening joins it to the names of other modules' ports.
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}
# The count by unit (make unit-cells) keeps the hierarchy, so it misses the optimization across unit boundaries.
if {![info exists ::env(SYNTH_UNITS)]} {
  flatten
}
opt -purge

# FLOP AND LOGIC MAPPING
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
# The delay target leaves room for uncertainty, derates and the clock tree in a 1000 ps cycle.
abc -script $::env(FLOW_DIR)/abc.script -D 850 -constr $constraints {*}$liberty_args {*}$dont_use_args

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $build/reports/synth_check.txt check -assert -mapped
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
