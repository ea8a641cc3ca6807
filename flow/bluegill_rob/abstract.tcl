# rob_slice abstract and timing views

source flow/rob_slice/setup.tcl
source flow/lib/flow.tcl

# Load a single corner. With several corners in one session every view gets
# the slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set source_db $::env(VIEW_SOURCE)
puts "flow: $corner view of $design from $source_db"
read_db $source_db
read_timing_libs

# Propagate the clock once the slice has its tree
set clock_buffers [llength [get_cells -quiet clkbuf_*]]
read_sdc flow/bluegill_rob/slice_views.sdc
if {$clock_buffers > 0} {
  set_propagated_clock [all_clocks]
}
puts "flow: clock is [expr {$clock_buffers > 0 ? "propagated through $clock_buffers buffers" : "ideal"}]"

# Write the abstract once, with the slow view. Every layer that the slice
# uses is blocked over the extent of its shapes, so the top crosses it on M7.
if {$corner eq $slow_corner} {
  set lef_file $build_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "flow: wrote $lef_file"
}

# Read the routed slice's own extraction, which its final stage wrote
# beside the database, and estimate a placed slice. An extraction made
# afresh in this session gave a mean register latency 56 ps below the one
# that the final stage's extraction and flat timing give.
set_parasitics
set spef_file [file rootname $source_db].spef
if {[file exists $spef_file]} {
  puts "flow: reading $spef_file"
  read_spef $spef_file
} else {
  puts "flow: estimating parasitics from placement"
  estimate_parasitics -placement
}

# Write the timing model of this corner
set lib_file $build_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file
puts "flow: wrote $lib_file"

# Record the slice's mean register latency at this corner, to which the
# top balances its own registers. It is measured after the model is written,
# with the edge that the top's tap gives at the slice pin and the derates
# that the top times its tree with, which the model must not take.
source /opt/signoff/sdc.tcl
set ::clock_tree_built [expr {$clock_buffers > 0}]
set_input_transition [dict get {SS 15 TT 12 FF 10} $corner] [get_ports clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set latency [mean_clock_arrival clk]
set file [open $build_dir/${design}_$corner.latency w]
puts $file [format %.1f $latency]
close $file
puts [format "flow: mean register latency %.1f ps at %s" $latency $corner]
