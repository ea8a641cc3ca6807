# bluegill_rob hand-off views

source flow/bluegill_rob/setup.tcl
source flow/lib/flow.tcl
source flow/lib/hier.tcl

# Load a single corner, as for the slice views
set corner $::env(VIEW_CORNER)
set corners [list $corner]
puts "flow: $corner view of $design"
read_db $build_dir/8_final.odb
read_top_timing_libs
read_sdc flow/bluegill_rob/views.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/8_final.spef

# Write the timing model of this corner
set lib_file $build_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file
puts "flow: wrote $lib_file"

# Write the abstract once, with the slow view
if {$corner eq $slow_corner} {
  set lef_file $build_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "flow: wrote $lef_file"
}
