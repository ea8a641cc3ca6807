# rob_slice functional mode

# Main clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# The SRAM macros have a typical view only, so they get a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x21]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x21]

# Port budgets from the top floorplan, against the mean clock arrival.
# A return bit reaches the slice pin after the top's 590 ps input delay, its
# port buffer in the west strip (about 30 ps at SS with derate) and a few um
# of strip wire, so it is given 630 ps. Commands leave band registers up to
# 470 um from the end slices, about 50 ps of clock-to-output and 600 ps of
# repeated wire, so they arrive at 650 ps. The reset copy is registered in
# the channel at the slice edge and arrives at 150 ps. A release bit must
# leave 470 ps plus the east strip buffer and wire (about 40 ps) before the
# edge, so 510 ps is reserved outside. Status bits cross up to 470 um to band
# registers, 600 ps of wire and 30 ps of setup, so 630 ps is reserved.
#
# Return, command and reset inputs may change up to 35 ps before the slice's
# mean clock at FF. In the top, a port's minimum delay counts from the top's
# mean clock, derated early, while the slice's registers are clocked through
# the slice pin, derated late, with no common path credited between them:
# 5% of about 360 ps and 190 ps, or 28 ps. The slice pins may lie 10 ps
# after the top's mean, and the strip buffer gives back at least 8 ps, which
# leaves 30 ps, and 5 ps of margin is added.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set early_inputs -35

# Return channel, west edge
set_input_delay {*}$outside -max 630 [get_ports {ret_data[*] ret_mask[*]}]
set_input_delay {*}$outside -min $early_inputs [get_ports {ret_data[*] ret_mask[*]}]

# Commands and reset from the central band
set_input_delay {*}$outside -max 650 [get_ports cmd_*]
set_input_delay {*}$outside -min $early_inputs [get_ports cmd_*]
set_input_delay {*}$outside -max 150 [get_ports rst_n]
set_input_delay {*}$outside -min $early_inputs [get_ports rst_n]

# Release channel, east edge
set_output_delay {*}$outside -max 510 [get_ports {rel_data[*] rel_mask[*] rel_error}]
set_output_delay {*}$outside -min 0 [get_ports {rel_data[*] rel_mask[*] rel_error}]

# Status to the central band
set_output_delay {*}$outside -max 630 [get_ports sts_*]
set_output_delay {*}$outside -min 0 [get_ports sts_*]

# Scan chain ends run to the band like commands and status
set_input_delay {*}$outside -max 650 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 630 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
