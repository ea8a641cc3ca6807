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

# Match the slice clock pins at the slow corner by threshold swaps in each
# slice's own tap and pad buffers, which keep every wire. The trunk is timed
# with estimated wires when it is built, and the extracted wires spread the
# pins by up to 42 ps at SS.
proc clock_pin_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $arrival clk $corner] * 1e12}]
}

proc slower_twin {master_name} {
  foreach {from to} {_SL _L _L _R} {
    if {[regsub "${from}\$" $master_name $to twin]} {
      return $twin
    }
  }
  return ""
}

proc slice_leg {slice_name} {
  set block [ord::get_db_block]
  set leg {}
  foreach inst [$block getInsts] {
    if {[string match clk_pad_${slice_name}_* [$inst getName]] || [$inst getName] eq "clk_tap_$slice_name"} {
      lappend leg $inst
    }
  }
  return $leg
}

proc report_slice_pins {label} {
  foreach corner $::corners {
    set arrivals [lmap slice [slice_instances] {clock_pin_arrival [$slice getName]/clk $corner}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "eco: slice pins %s at %s from %.1f to %.1f ps, spread %.1f ps" $label $corner $low $high [expr {$high - $low}]]
  }
}

proc match_slice_pins {tolerance} {
  set slices [lmap slice [slice_instances] {$slice getName}]
  set target 0
  foreach slice_name $slices {
    set target [expr {max($target, [clock_pin_arrival $slice_name/clk $::slow_corner])}]
  }
  set swaps 0
  foreach slice_name $slices {
    foreach inst [slice_leg $slice_name] {
      while {1} {
        set before [clock_pin_arrival $slice_name/clk $::slow_corner]
        if {$target - $before <= $tolerance} break
        set master [$inst getMaster]
        set twin_name [slower_twin [$master getName]]
        if {$twin_name eq ""} break

        # Undo a swap that passes the latest pin by more than the tolerance
        $inst swapMaster [[ord::get_db] findMaster $twin_name]
        set after [clock_pin_arrival $slice_name/clk $::slow_corner]
        if {$after > $target + $tolerance} {
          $inst swapMaster $master
          break
        }
        puts [format "eco: %s %s to %s, %s pin %.1f to %.1f ps" [$inst getName] [$master getName] $twin_name $slice_name $before $after]
        incr swaps
      }
    }
  }
  return $swaps
}

report_slice_pins before
puts "eco: [match_slice_pins 6] clock buffers slowed"
report_slice_pins after

# Report what is left
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage 7_eco
report_worst_slack -min -digits 1
save_stage 7_eco
