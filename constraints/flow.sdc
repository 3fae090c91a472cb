# Implementation constraints of xdc: functional and shift timing in one view (ps, fF)

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk scan_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk scan_clk}]

# Both clocks reach every register through the clock mux. test_mode is static for a whole
# session, so only one of them ever toggles past the mux and paths between them are not real.
set_clock_groups -physically_exclusive -group clk -group scan_clk

# test_mode and scan_en stay free here so that the placer and the repair steps see the
# shift paths too, with their hold checks

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs come with a typical view only, so they get a 10% derate instead of 5%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port groups
set ingress_inputs [get_ports {in_valid in_data[*] in_keep[*] in_last in_port[*] in_key_index[*] in_lf}]
set ingress_outputs [get_ports in_ready]
set egress_inputs [get_ports out_ready]
set egress_outputs [get_ports {out_valid out_data[*] out_port[*] out_bytes[*] out_sdu_end out_error}]
set control_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set control_outputs [get_ports {scan_out[*]}]

# Drivers and loads outside the block
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 $ingress_outputs
set_load 10 $egress_outputs
set_load 5 $control_outputs

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_shift [at_mean_arrival scan_clk]

# Ingress from the FEC decoder
set_input_delay {*}$outside -max 400 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 450 $ingress_outputs
set_output_delay {*}$outside -min 0 $ingress_outputs

# Egress to the packet buffer
set_input_delay {*}$outside -max 550 $egress_inputs
set_input_delay {*}$outside -min 0 $egress_inputs
set_output_delay {*}$outside -max 500 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# Reset, test and scan ports
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 500 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# scan_en and test_mode change only while clk is stopped, so their setup paths into clk
# registers and clock gates are not real. Once the tree is built they count from the mean
# arrival, which is later than the clock at the gates near the root, and would take over
# setup repair. Their hold checks stay. The sign-off modes hold both ports by case analysis.
set_false_path -setup -from [get_ports {scan_en test_mode}] -to [get_clocks clk]

# Every port against the shift clock as well
set all_data_inputs [concat $ingress_inputs $egress_inputs $control_inputs]
set all_data_outputs [concat $ingress_outputs $egress_outputs $control_outputs]
set_input_delay {*}$outside_shift -add_delay -max 5000 $all_data_inputs
set_input_delay {*}$outside_shift -add_delay -min 0 $all_data_inputs
set_output_delay {*}$outside_shift -add_delay -max 5000 $all_data_outputs
set_output_delay {*}$outside_shift -add_delay -min 0 $all_data_outputs
