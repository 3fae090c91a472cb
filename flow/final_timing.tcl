# Worst setup and hold slack of the final database of xdc at one corner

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

# Constraints after the extraction
# The SDC that the stages hand on names the register that lay nearest the mean arrival at the
# tree stage, several picoseconds off the routed mean (run 31). Sourced here after the
# extraction, the constraints count from the register nearest this corner's routed mean, as in
# sign-off's timing. A load set by the SDC is timed only once the parasitics are read again.
read_db $::env(FLOW_ODB)
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

puts [format "FLOW %s setup %.1f" $corner [expr { [sta::worst_slack_cmd max] * 1e12 }]]
puts [format "FLOW %s hold %.1f" $corner [expr { [sta::worst_slack_cmd min] * 1e12 }]]
