# Clock tree procedures

# Disconnect the clock pins of the SRAM macros before the tree is built. The
# tree builder would give them a macro tree of their own, clocked well ahead
# of the registers, which costs hold buffers on every SRAM input.
proc detach_macro_clocks {masters pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] eq "NULL"} continue
    lappend detached $iterm
    $iterm disconnect
  }
  puts "clock: detached [llength $detached] macro clock pins"
  return $detached
}

# Return 1 when a clock net is reached from the clock port through buffers
# alone, and 0 when a clock gate lies between them
proc ungated_clock_net {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

# Return the ungated leaf nets of the register tree, with the location of
# their buffer in dbu
proc clock_leaf_nets {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set sinks 0
    foreach load [$net getITerms] {
      set load_master [[[$load getInst] getMaster] getName]
      if {[string match DFF* $load_master] || [string match SDF* $load_master]} {
        incr sinks
      }
    }
    if {$sinks == 0 || ![ungated_clock_net $net]} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $net $x $y]
  }
  return $leaves
}

# Hang each detached macro clock pin on a buffer of its own beside the pin,
# driven from the net that feeds the nearest leaf buffer of the register
# tree, so that the SRAMs see as many buffer levels as the registers and a
# short leaf wire
proc hang_macro_clocks {iterms buffer_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  set leaves [clock_leaf_nets]
  if {![llength $leaves]} {
    error "clock: no leaf nets of the register tree found"
  }
  set index 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
    set leaf [odb::dbNet_create $block clknet_macro_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s/%s on clkbuf_macro_%d from %s" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $index [$parent getName]]
    incr index
  }
}

# Print latency and skew of the main clock
proc report_clock_tree {clock_name} {
  puts "clock: latency and skew of $clock_name"
  report_clock_skew -digits 1
  report_clock_latency -digits 1
}

# Open a stage built after the tree. The parasitics are set before the SDC,
# so that the port budgets count from the mean arrival at the registers.
proc load_clocked_stage {stage sdc} {
  read_db $::build_dir/$stage.odb
  read_timing_libs
  apply_dont_use
  set_parasitics
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Repair hold in the functional mode and then in the shift mode. A scan link
# runs straight from one flop to the next, so it gets only a small margin;
# the functional paths keep a larger one for flat timing at the top.
proc repair_hold_by_mode {enable_port functional_margin shift_margin} {
  set_case_analysis 0 [get_ports $enable_port]
  repair_timing -hold -hold_margin $functional_margin
  set_case_analysis 1 [get_ports $enable_port]
  repair_timing -hold -hold_margin $shift_margin
  set_case_analysis 0 [get_ports $enable_port]
}
