# Hand-off views of the final layout for one corner and mode

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
file mkdir $out

# Libraries of this corner only. With several corners loaded, each view would get the slow
# corner's clock-to-output. The platform reads the first release of each file (211120, and
# 220122 for INVBUF), and the kit holds a later SIMPLE RVT FF file that would load over it.
set suffix [dict get {slow SS typical TT fast FF} $corner]
set nldm $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]] 0]
  }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $nldm/$sram.lib
}

read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Constraints of the mode and corner, written out with the port budgets resolved to the
# register nearest the mean arrival at this corner, so that the copy reads without the
# sign-off command. Each corner has its own reference register, as in sign-off's timing.
set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $out/xdc_${mode}_$corner.sdc
if {$mode ne "func"} {
  exit
}

# Timing model
# The model must not count an outside driver into its arcs, so the inputs are given an
# ideal drive.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xdc_$corner $out/xdc_$corner.lib
file copy -force $::env(HANDOFF_SPEF) $out/xdc_$corner.spef
if {$corner ne "slow"} {
  exit
}

# Abstract
# The abstract obstructs the bounding box on every layer. The notch belongs to the FEC
# decoder, so each of those rectangles is cut back to the L.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch $box
  }
}
if {$notch eq ""} {
  utl::error FLW 790 "No placement blockage at the upper right corner marks the notch."
}
write_abstract_lef -bloat_occupied_layers $out/xdc_box.lef
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set corner_x [ord::dbu_to_microns [$notch xMin]]
set corner_y [ord::dbu_to_microns [$notch yMin]]
set input [open $out/xdc_box.lef]
set output [open $out/xdc.lef w]
set cut 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;} $line -> x y]
      && abs($x - $width) < 0.001 && abs($y - $height) < 0.001} {
    puts $output [format "     RECT  0 0 %g %g ;" $width $corner_y]
    puts $output [format "     RECT  0 %g %g %g ;" $corner_y $corner_x $height]
    incr cut
  } else {
    puts $output $line
  }
}
close $input
close $output
file delete $out/xdc_box.lef
if {$cut == 0} {
  utl::error FLW 791 "No obstruction of the bounding box found in the abstract."
}
utl::info FLW 792 "Abstract: $cut obstructions cut back to the L."

file copy -force $::env(HANDOFF_ODB) $out/xdc.odb

# Netlists, with and without the physical-only cells
# The tap, filler and decap cells have no Liberty view, so they are taken out of this
# session's copy of the design before the plain netlist is written.
write_verilog $out/xdc_physical.v
set physical 0
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr physical
  }
}
write_verilog $out/xdc.v
utl::info FLW 793 "Netlist: $physical physical-only cells left out of the plain netlist."
