yosys -import
package require json

set design $::env(DESIGN)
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
foreach view $::env(PARTITION_VIEWS) { read_liberty -lib $view }

# ELABORATION
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --threads $::env(THREADS) --top $design]
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# UNITS
proc selected {args} {
  set listing $::env(OUTPUT_DIR)/selection.txt
  tee -q -o $listing select {*}$args
  set handle [open $listing]
  set names [string trim [read $handle]]
  close $handle
  file delete $listing
  return $names
}

# The top of the chip holds only the spine beside the partitions' black boxes, so a top with a
# single RTL child is split at its child's children. Every RTL module is unique to its instance.
set parent $design
set children [selected -list-mod $design/t:* %M]
if {[llength $children] == 1} {
  set parent [lindex $children 0]
  set children [selected -list-mod $parent/t:* %M]
}
proc instance {module} { regsub {^[^/]*/} [selected -list $module %C] {} }
set units {}
foreach module $children {
  set name [instance $module]
  if {$parent ne $design} { set name [instance $parent]/$name }
  dict set units $module $name
  setattr -mod -set keep_hierarchy 1 $module
}

# GENERIC SYNTHESIS
scratchpad -set flatten.separator /
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys rename -wire
opt -purge

# MAPPING
dfflibmap -liberty $flop_library {*}$dont_use_args
opt
setundef -zero

set constraints $::env(OUTPUT_DIR)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $handle "set_load 3.898"
close $handle

# ORDER
# ABC's result depends on the order of the netlist that it reads, by up to 8% for the CORDIC, and
# the full-adder step's JSON round trip sorts every module's cells and wires by name. The design is
# sorted here once, so that counts with and without the full-adder cell start from one order.
write_json $::env(OUTPUT_DIR)/sorted.json
file delete $::env(OUTPUT_DIR)/sorted.json

# FULL ADDERS AND ABC BY UNIT
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set adders_before $::env(OUTPUT_DIR)/fa_extracted.json
set adders_after $::env(OUTPUT_DIR)/fa_mapped.json
foreach module [concat [dict keys $units] $design] {
  if {$::env(SYNTH_FULL_ADDER) ne ""} {
    extract_fa -fa $module
    opt_clean $module
    select $module
    write_json -selected $adders_before
    select -clear
    log [exec $python flow/fa_map.py $adders_before $adders_after \
           --module $module --cell $::env(SYNTH_FULL_ADDER) --required $::env(SYNTH_ADDER_REQUIRED_PS) \
           --min-tree $::env(SYNTH_ADDER_MIN_TREE) 2>@1]
    delete $module
    read_json $adders_after
    # Checked here, unlike in synthesis, so that a full-adder cell missing from the libraries stops the run.
    hierarchy -check -top $design
    file delete $adders_before $adders_after
    opt_clean $module
  }
  abc -script $::env(SYNTH_ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args -constr $constraints \
    -D $::env(SYNTH_CLOCK_PS) $module
}

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y
check -assert -mapped

# REPORT
set statistics $::env(OUTPUT_DIR)/unit_stat.json
tee -q -o $statistics stat -json -hierarchy -top $design {*}$liberty_args \
  -liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
# The liberty reader's notes come before the statistics in the same output.
set handle [open $statistics]
set text [read $handle]
close $handle
set stat [json::json2dict [string range $text [string first \{ $text] end]]

set groups {FAx1 {FAx1*} XOR2 {XNOR2* XOR2*} MAJ {MAJ*} INV {INV*} DFF {DFF* SDF*}}
set row_format "%-26s %7s %10s %6s %6s %6s %6s %6s"
set lines [list [format $row_format unit cells area_um2 {*}[dict keys $groups]]]
set sums [lrepeat [expr {[dict size $groups] + 2}] 0]
foreach {module name} [concat [lsort -stride 2 -index 1 $units] $design $design] {
  set statistic [dict get $stat modules \\$module]
  set counts [list [dict get $statistic num_cells local_count] [dict get $statistic num_cells local_area]]
  dict for {group patterns} $groups {
    set count 0
    dict for {type entry} [dict get $statistic num_cells_by_type] {
      foreach pattern $patterns {
        if {[string match $pattern $type]} { incr count [dict get $entry local_count] }
      }
    }
    lappend counts $count
  }
  if {[lindex $counts 0] == 0} { error "unit $name holds no cells" }
  set sums [lmap sum $sums count $counts { expr {$sum + $count} }]
  lappend lines [format $row_format $name [lindex $counts 0] [format %.1f [lindex $counts 1]] \
    {*}[lrange $counts 2 end]]
}
lappend lines [format $row_format total [lindex $sums 0] [format %.1f [lindex $sums 1]] {*}[lrange $sums 2 end]]

set whole [dict get $stat design num_cells]
if {[lindex $sums 0] != [dict get $whole count] || abs([lindex $sums 1] - [dict get $whole area]) > 0.01} {
  error "units give [lindex $sums 0] cells and [lindex $sums 1] um2, the design\
    [dict get $whole count] cells and [dict get $whole area] um2"
}

set handle [open $::env(OUTPUT_DIR)/unit_cells.txt w]
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle
