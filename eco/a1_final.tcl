# Revision A1 final views

source flow/bluegill_rob/setup.tcl
source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/lib/hier.tcl
read_db $build_dir/a1_repair.odb

# Count the nets that the change stages routed again
set routed {}
foreach stage {a1_stall a1_ras a1_repair} {
  set stream [open $build_dir/$stage.routed_nets]
  lappend routed {*}[split [string trim [read $stream]] "\n"]
  close $stream
}
puts "eco: [llength [lsort -unique $routed]] nets routed again by the A1 stages"
read_top_timing_libs
apply_dont_use
set_parasitics
set ::clock_tree_built 1
read_sdc flow/bluegill_rob/func.sdc
set_propagated_clock [all_clocks]
check_placement -verbose

# Write the netlist, the DEF for the stream and the database before
# extraction, as for A0. The fillers of A0 stay in place.
set fillers [lmap vt $vt_list {format FILLER_ASAP7_75t_%s [asap7_vt_tag $vt]}]
lappend fillers {*}[lmap vt $vt_list {format FILLERxp5_ASAP7_75t_%s [asap7_vt_tag $vt]}]
write_verilog -remove_cells $fillers $build_dir/8_final.v
write_def $build_dir/8_final.def
save_stage 8_final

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
report_pick_and_tag $build_dir/8_final.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
