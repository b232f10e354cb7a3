yosys -import

set design $::env(DESIGN)
set output $::env(OUTPUT)
set platform $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(SYNTH_CORNER)

# LIBRARIES
set libraries {}
foreach vt $::env(SYNTH_VT) {
  lappend libraries $platform/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  lappend libraries $platform/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  lappend libraries $platform/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  lappend libraries $platform/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  lappend libraries $platform/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
set primary [lindex $::env(SYNTH_VT) 0]
set flop_library $platform/asap7sc7p5t_SEQ_${primary}VT_${corner}_nldm_220123.lib

set liberty_args {}
foreach library $libraries { lappend liberty_args -liberty $library }
set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) { lappend dont_use_args -dont_use $pattern }

foreach library $libraries { read_liberty -lib $library }
read_liberty -lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
# A hardened partition is a black box known from its own timing view, so its RTL is not read here.
foreach view $::env(PARTITION_VIEWS) { read_liberty -lib $view }

# ELABORATION
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --threads $::env(THREADS) --top $design]
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Flattening with a slash keeps the RTL's instance paths (u_spine/u_clock_div/u_gate/u_icg) for the SDC.
scratchpad -set flatten.separator /
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys rename -wire
opt -purge

# MAPPING
# No adder map: full adders from the kit's FAx1 and HAxp5 cost a stage at this clock.
dfflibmap -liberty $flop_library {*}$dont_use_args
opt
setundef -zero

# FULL ADDERS
# ABC maps no cell with two outputs, so the carry-save trees' full adders are taken out first and
# placed on the library's full-adder cell, whose outputs are both inverted. flow/fa_map.py chooses
# for each adder whether the cell takes its inputs or their inverses, so that a tree's levels
# alternate and inverters stand only at its edges. Half adders stay with ABC: the library's
# half-adder cell is below x1 strength, and the don't-use list bars those.
if {$::env(SYNTH_FULL_ADDER) ne ""} {
  extract_fa -fa
  opt_clean
  set adders_before $::env(OUTPUT_DIR)/fa_extracted.json
  set adders_after $::env(OUTPUT_DIR)/fa_mapped.json
  select $design
  write_json -selected $adders_before
  select -clear
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  log [exec $python flow/fa_map.py $adders_before $adders_after \
         --module $design --cell $::env(SYNTH_FULL_ADDER) --required $::env(SYNTH_ADDER_REQUIRED_PS) --min-tree $::env(SYNTH_ADDER_MIN_TREE) 2>@1]
  delete $design
  read_json $adders_after
  hierarchy -top $design
  file delete $adders_before $adders_after
  opt_clean
}

set constraints $::env(OUTPUT_DIR)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args -constr $constraints -D $::env(SYNTH_CLOCK_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y

# REPORTS
tee -o $::env(OUTPUT_DIR)/synth_stat.txt stat {*}$liberty_args -liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $output
