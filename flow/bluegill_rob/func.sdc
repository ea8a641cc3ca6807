# bluegill_rob functional mode

# Main clock and register port clock
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 35 [get_clocks {clk clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_cfg}]

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_cfg [at_mean_arrival clk_cfg]

# Return channel, west edge
set_input_delay {*}$outside -max 590 [get_ports {ret_valid ret_wave[*] ret_slot[*] ret_format[*] ret_mask[*] ret_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ret_valid ret_wave[*] ret_slot[*] ret_format[*] ret_mask[*] ret_data[*]}]
set_output_delay {*}$outside -max 590 [get_ports ret_ready]
set_output_delay {*}$outside -min 0 [get_ports ret_ready]

# Release channel, east edge
set_output_delay {*}$outside -max 470 [get_ports rel_*]
set_output_delay {*}$outside -min 0 [get_ports rel_*]

# Sequencer, mid-east
set_input_delay {*}$outside -max 530 [get_ports seq_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports seq_* -filter "direction == input"]
set_output_delay {*}$outside -max 530 [get_ports seq_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports seq_* -filter "direction == output"]

# Register port on its own clock, mid-east
set_input_delay {*}$outside_cfg -max 5000 [get_ports cfg_* -filter "direction == input"]
set_input_delay {*}$outside_cfg -min 0 [get_ports cfg_* -filter "direction == input"]
set_output_delay {*}$outside_cfg -max 5000 [get_ports cfg_* -filter "direction == output"]
set_output_delay {*}$outside_cfg -min 0 [get_ports cfg_* -filter "direction == output"]

# Scan chain ends at the west of the band; chain 34 is in the clk_cfg
# domain. The chains are used only in shift, where they keep the return
# tag's 590 ps. In functional operation scan_in is held and scan_out is not
# observed, so the ports keep only 100 ps outside. A chain out of a far slice
# crosses about 400 um to the band and could not meet 590 ps as well.
set_input_delay {*}$outside -max 100 [get_ports {scan_in[*]} -filter "name != scan_in[34]"]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]} -filter "name != scan_in[34]"]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]} -filter "name != scan_out[34]"]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]} -filter "name != scan_out[34]"]
set_input_delay {*}$outside_cfg -max 100 [get_ports {scan_in[34]}]
set_input_delay {*}$outside_cfg -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$outside_cfg -max 100 [get_ports {scan_out[34]}]
set_output_delay {*}$outside_cfg -min 0 [get_ports {scan_out[34]}]

# Both resets are asserted asynchronously and enter only their two-stage
# synchronizers, so each is bounded to one clk period instead of timed to an edge
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$outside_cfg 0 [get_ports rst_cfg_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_n rst_cfg_n}]

# The register port hands held request and read data across through
# synchronized handshakes, so the data must settle within one clk period
# before its control is used, and has no hold relation
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_cfg]
