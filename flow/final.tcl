# Final report hook for xdc, sourced after extraction

# The stock report reads the extracted parasitics once. Each corner reads them on its own, so
# that fast-corner hold sees them as sign-off does.
foreach scene {slow fast} {
  if {[catch {read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef} message]} {
    utl::warn FLW 722 "Parasitics not read again for $scene: $message"
  }
}

set stage final
source [file join [file dirname [info script]] stage_report.tcl]
