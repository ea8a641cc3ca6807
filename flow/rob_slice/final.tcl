# rob_slice final views

source flow/rob_slice/setup.tcl
source flow/lib/flow.tcl
source flow/lib/clock.tcl
load_clocked_stage 7_route flow/rob_slice/func.sdc

# Extract the routed wires with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_final.spef
read_spef $build_dir/8_final.spef

# Report both corners with the extracted wires
report_stage 8_final
report_worst_slack -min -digits 1
report_checks -path_delay min -corner $fast_corner -group_path_count 20 \
  -fields {slew cap input_pins fanout} -format full_clock_expanded > $build_dir/8_final.hold.rpt
report_clock_tree clk
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Write the netlist, the DEF for the stream and the database
write_verilog -remove_cells [lmap size {"" xp5} {format FILLER%s_ASAP7_75t_%s $size $spare_tag}] $build_dir/8_final.v
write_def $build_dir/8_final.def
save_stage 8_final
