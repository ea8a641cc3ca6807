# bluegill_rob routing

source flow/bluegill_rob/setup.tcl
source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/lib/hier.tcl
read_db $build_dir/6_cts.odb
read_top_timing_libs
apply_dont_use
set_parasitics
set ::clock_tree_built 1
read_sdc flow/bluegill_rob/func.sdc
set_propagated_clock [all_clocks]

# Route globally with a quarter of each layer held back for the detailed
# router. Over the slices only M7 is open, which the slice abstracts mark.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 50 -congestion_report_file $build_dir/7_route.congestion.rpt
estimate_parasitics -global_routing
report_stage 7_global_route

# Repair what the routed wires cost
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 10
repair_hold_by_mode scan_en 8 2
hold_in_band
detailed_placement -max_displacement {40 70}
connect_supplies
global_route -end_incremental -congestion_report_file $build_dir/7_route.incremental.rpt
estimate_parasitics -global_routing
report_stage 7_repaired

# Route in detail on the top's layers
detailed_route -output_drc $build_dir/7_route.drc.rpt -save_guide_updates -verbose 1
check_antennas -report_file $build_dir/7_route.antenna.rpt

save_stage 7_route
