# Hold slack of every endpoint at one corner, by class, for comparing a tree-stage database
# (estimated parasitics) with the routed one (extracted). One CSV row an endpoint.
# Environment: DRIFT_ODB, DRIFT_CORNER (SS or FF), DRIFT_OUT, PLATFORM_DIR, and DRIFT_SPEF for a
# routed database (without it the parasitics are estimated as the tree stage does)

foreach name {DRIFT_ODB DRIFT_CORNER DRIFT_OUT PLATFORM_DIR} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 965 "$name is not set."
  }
}

# Libraries of the corner
set corner $::env(DRIFT_CORNER)
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    set found [lsort [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if { ![llength $found] } {
      utl::error FLW 966 "No $group $vt library at $corner."
    }
    read_liberty [lindex $found 0]
  }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$sram.lib
}

read_db $::env(DRIFT_ODB)
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]
if { [info exists ::env(DRIFT_SPEF)] && $::env(DRIFT_SPEF) ne "" } {
  read_spef $::env(DRIFT_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Endpoint classes
# Scan inputs, inputs fed from a port, SRAM inputs and the other functional endpoints
set from_ports {}
foreach pin [get_fanout -from [all_inputs] -endpoints_only -flat -trace_arcs enabled] {
  dict set from_ports [get_full_name $pin] 1
}
set stream [open $::env(DRIFT_OUT) w]
puts $stream "endpoint,class,hold_ps"
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 50] {
  set pin [get_full_name [$path pin]]
  set slack [expr { [$path slack] * 1e12 }]
  set inst [sta::sta_to_db_inst [[$path pin] instance]]
  if { [string match */SI $pin] } {
    set class scan
  } elseif { [dict exists $from_ports $pin] } {
    set class input
  } elseif { $inst eq "NULL" } {
    set class output
  } elseif { [[$inst getMaster] isBlock] } {
    set class sram
  } else {
    set class functional
  }
  puts $stream [format "%s,%s,%.2f" $pin $class $slack]
  incr count
}
close $stream
utl::info FLW 967 "$count endpoints within 50 ps of a hold miss written to $::env(DRIFT_OUT)."
