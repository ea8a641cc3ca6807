# bluegill_rob ECO on the routed database

source flow/bluegill_rob/setup.tcl
source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/lib/hier.tcl
source flow/lib/eco.tcl

# Time the routed top with the views of the routed slice and the extracted
# wires, which the clock tree and routing stages could only estimate
read_db $build_dir/7_route.odb
read_top_timing_libs
apply_dont_use
set_parasitics
set ::clock_tree_built 1
read_sdc flow/bluegill_rob/func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/7_route.spef
report_stage 7_route_extracted
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Swap threshold voltages only, which keeps every cell's layout and so every
# routed wire. Slow pins get an SLVT driver. repair_timing's own threshold
# swap is not used, because it crashes in the global router's callback on a
# routed database (addDirtyNet).
set slew_limit 320
set pins [slow_pins $slew_limit 10]
puts "eco: [llength $pins] pins within 10 ps of the $slew_limit ps slew limit"
puts "eco: [swap_drivers_to_slvt $pins] drivers moved to SLVT"

# Report the slice clock pins, which the equal legs of the tree match
proc clock_pin_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $arrival clk $corner] * 1e12}]
}

proc report_slice_pins {label} {
  foreach corner $::corners {
    set arrivals [lmap slice [slice_instances] {clock_pin_arrival [$slice getName]/clk $corner}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "eco: slice pins %s at %s from %.1f to %.1f ps, spread %.1f ps" $label $corner $low $high [expr {$high - $low}]]
  }
}

report_slice_pins routed

# Report what is left
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage 7_eco
report_worst_slack -min -digits 1
save_stage 7_eco
