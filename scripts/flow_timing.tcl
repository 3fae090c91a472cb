# Worst setup and hold slack of the flow's final database at one corner, with the flow's own
# constraints and extraction. The flow's final report covers the slow and fast corners.
# Environment: FLOW_ODB, FLOW_SDC, FLOW_SPEF, FLOW_CORNER (SS, TT or FF), PLATFORM_DIR

foreach name {FLOW_ODB FLOW_SDC FLOW_SPEF FLOW_CORNER PLATFORM_DIR} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 960 "$name is not set."
  }
}
foreach name {FLOW_ODB FLOW_SDC FLOW_SPEF} {
  if { ![file exists $::env($name)] } {
    utl::error FLW 961 "$::env($name) not found."
  }
}

# Libraries of the corner
set corner $::env(FLOW_CORNER)
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    set found [lsort [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if { ![llength $found] } {
      utl::error FLW 962 "No $group $vt library at $corner."
    }
    lappend libraries [lindex $found 0]
  }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/$sram.lib
}
foreach library $libraries {
  read_liberty $library
}

read_db $::env(FLOW_ODB)
read_sdc $::env(FLOW_SDC)
read_spef $::env(FLOW_SPEF)

puts [format "FLOW %s setup %.1f" $corner [expr { [sta::worst_slack_cmd max] * 1e12 }]]
puts [format "FLOW %s hold %.1f" $corner [expr { [sta::worst_slack_cmd min] * 1e12 }]]
