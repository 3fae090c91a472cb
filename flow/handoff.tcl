# Hand-off views of the final layout for one corner: Liberty, and with the slow corner also
# the LEF abstract, the netlist, the parasitics and the constraints

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

# Libraries of this corner only. With several corners loaded, each view would get the slow
# corner's clock-to-output. The platform uses the 211120 release, and the kit holds a second
# SIMPLE RVT FF file that would load over it.
set suffix [dict get {slow SS typical TT fast FF} $corner]
set nldm $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [glob $nldm/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_211120.lib*] {
      read_liberty $lib
    }
  }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $nldm/$sram.lib
}

read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Functional constraints. The timing model must not count an outside driver into its arcs,
# so the inputs are given an ideal drive.
source constraints/func.sdc
set_drive 0 [all_inputs]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name xdc_$corner $out/xdc_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/xdc.lef
  write_verilog $out/xdc.v
  file copy -force $::env(HANDOFF_SPEF) $out/xdc.spef
  file copy -force constraints/func.sdc $out/xdc_func.sdc
  file copy -force constraints/shift.sdc $out/xdc_shift.sdc
}
