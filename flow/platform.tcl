set platform $::env(PLATFORM_DIR)
set libraries $platform/lib/NLDM

# LAYOUT VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(LIBRARY_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef

# TIMING VIEWS
# The kit's cell libraries warn by the thousand of timing groups on output pins, and of arcs that the
# fast and slow views of a few XOR and half-adder cells name differently.
suppress_message STA 1212
suppress_message STA 1111
# The cell libraries are read before the bank's, which is in ns, so that the session works in ps.
# Placement times the slow corner alone. A bank view of its own for each further corner is still to come.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
define_corners {*}$corners
foreach corner $corners {
  set code [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $::env(LIBRARY_VT) {
    read_liberty -corner $corner $libraries/asap7sc7p5t_AO_${vt}VT_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_INVBUF_${vt}VT_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_OA_${vt}VT_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_SIMPLE_${vt}VT_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
  }
  read_liberty -corner $corner $libraries/fakeram7_256x32.lib
}

proc apply_dont_use {} {
  set patterns $::env(DONT_USE)
  if {[info exists ::env(DESIGN)] && $::env(DESIGN) eq "brc_band"} { lappend patterns {*}$::env(DONT_USE_BAND) }
  foreach pattern $patterns {
    set_dont_use [get_lib_cells $pattern]
  }
}

# PARTITION VIEWS
if {[info exists ::env(BAND_VIEWS)]} {
  read_lef $::env(BAND_VIEWS)/brc_band.lef
  foreach corner $corners {
    read_liberty -corner $corner $::env(BAND_VIEWS)/brc_band_$corner.lib
  }
}
