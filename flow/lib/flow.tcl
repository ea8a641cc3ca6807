# Shared flow procedures

source flow/lib/asap7.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

# Read the technology, cell and macro abstracts
proc read_abstracts {} {
  read_lef $::tech_lef
  foreach vt $::vt_list {
    read_lef [asap7_cell_lef $vt]
  }
  foreach macro $::macros {
    read_lef [asap7_macro_lef $macro]
  }
}

# Read the Liberty of every corner, with the one typical view of each macro in all
proc read_timing_libs {} {
  # Silence the kit's known complaint about timing groups on output pins
  suppress_message STA 1212
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach vt $::vt_list {
      foreach lib [asap7_cell_libs $vt $corner] {
        read_liberty -corner $corner $lib
      }
    }
    foreach macro $::macros {
      read_liberty -corner $corner [asap7_macro_lib $macro]
    }
  }
}

# Bar cells from repair once the design is linked
proc apply_dont_use {} {
  foreach pattern $::dont_use {
    set_dont_use [get_lib_cells $pattern]
  }
}

# Set wire parasitics, with clock nets estimated on M5 where the tree is routed
proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}

# Open the database of a stage with its timing views and constraints
proc load_stage {stage sdc} {
  read_db $::build_dir/$stage.odb
  read_timing_libs
  apply_dont_use
  read_sdc $sdc
  set_parasitics
}

# Write the database of a stage
proc save_stage {stage} {
  puts "flow: writing $::build_dir/$stage.odb"
  write_db $::build_dir/$stage.odb
}

# Print the slow-corner summary of a stage
proc report_stage {stage} {
  set report $::build_dir/$stage.timing.rpt
  puts "flow: timing of $stage at $::slow_corner"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_design_area
  report_checks -path_delay max -corner $::slow_corner -group_path_count 20 \
    -fields {slew cap input_pins fanout} -format full_clock_expanded > $report
  puts "flow: worst paths in $report"
}

# Return the centres of free tracks along a die edge between lower and upper,
# keeping clear of the supply straps on that layer
proc free_tracks {layer_name lower upper strap {grid_above {}}} {
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set origin [expr {($horizontal ? [$core yMin] : [$core xMin]) / double($dbu)}]
  set clearance [expr {[dict get $strap spacing] + [$layer getWidth] / double($dbu)}]
  set band [expr {2 * [dict get $strap width] + [dict get $strap spacing]}]
  set tracks {}
  foreach position $positions {
    set micron [expr {$position / double($dbu)}]
    if {$micron < $lower || $micron > $upper} continue
    set phase [expr {fmod($micron - $origin - [dict get $strap offset], [dict get $strap pitch])}]
    if {$phase < 0} {
      set phase [expr {$phase + [dict get $strap pitch]}]
    }
    if {$phase > -$clearance + [dict get $strap pitch] || $phase < $band + $clearance} continue
    if {[llength $grid_above]} {
      set above [expr {fmod($micron + [dict get $grid_above shift] - [dict get $grid_above offset], [dict get $grid_above pitch])}]
      if {$above > 0.001 && $above < [dict get $grid_above pitch] - 0.001} continue
    }
    lappend tracks $micron
  }
  return $tracks
}

# Place pins in the given order on evenly spread free tracks of one edge
proc place_edge_pins {pins side layer_name lower upper strap {grid_above {}}} {
  set tracks [free_tracks $layer_name $lower $upper $strap $grid_above]
  set count [llength $pins]
  if {$count > [llength $tracks]} {
    error "flow: $count pins need more than the [llength $tracks] free $layer_name tracks on the $side edge"
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set depth 0.5
  set step [expr {double([llength $tracks]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set track [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    switch $side {
      west {
        set location [list [expr {[$die xMin] / double($dbu)}] $track]
        set size [list $depth $width]
      }
      east {
        set location [list [expr {[$die xMax] / double($dbu)}] $track]
        set size [list $depth $width]
      }
      south {
        set location [list $track [expr {[$die yMin] / double($dbu)}]]
        set size [list $width $depth]
      }
      north {
        set location [list $track [expr {[$die yMax] / double($dbu)}]]
        set size [list $width $depth]
      }
    }
    place_pin -pin_name [lindex $pins $index] -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# Apply the global connections to every instance. global_connect skips
# dont_touch cells, so their flag is lifted around it.
proc connect_supplies {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}
