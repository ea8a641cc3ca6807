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
# short leaf wire. Hung one level lower, they became the latest sinks by
# 15 ps and set every delayed leaf later with them.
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
proc repair_hold_by_mode {enable_port functional_margin shift_margin {buffer_percent 20}} {
  set_case_analysis 0 [get_ports $enable_port]
  repair_timing -hold -hold_margin $functional_margin -max_buffer_percent $buffer_percent
  set_case_analysis 1 [get_ports $enable_port]
  repair_timing -hold -hold_margin $shift_margin -max_buffer_percent $buffer_percent
  set_case_analysis 0 [get_ports $enable_port]
}

# Return the latest arrival (ps) at a set of clock sinks at the slow
# corner. A clock gate that drives its registers directly stands for them.
proc latest_arrival {pins} {
  set latest 0
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set gated [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]]
      set loads [get_pins -of_objects $gated -filter "direction == input"]
      set latest [expr {max($latest, [latest_arrival $loads])}]
    } else {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

# Group the register and SRAM clock pins by the net that drives them. The
# registers of a clock gate without a tree are grouped through the gate's
# own clock pin, so that they are delayed ahead of the gate.
proc clock_sink_groups {} {
  set groups [dict create]
  set gates [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {[string match ICG* [get_property $driver ref_name]]} {
      dict set gates $driver 1
    } else {
      dict lappend groups $net $pin
    }
  }
  foreach gate [dict keys $gates] {
    set gate_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    dict lappend groups [get_nets -of_objects $gate_pin] $gate_pin
  }
  return $groups
}

# Put a buffer between a clock pin and its net. insert_buffer ignores a net
# whose only load is that pin, which is how a clock gate alone on its leaf
# is wired, so the buffer is made in the database. It is placed on the pin's
# cell and legalized with the tree.
proc delay_clock_pin {pin master_name buffer_name net_name} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $buffer_name]
  set delayed [odb::dbNet_create $block $net_name]
  $delayed setSigType CLOCK
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
}

# Delay early leaf nets of the tree, one buffer stage a pass, until each is
# within the tolerance of the latest leaf. The latest sinks are left as they
# are, so the insertion delay does not grow. An SRAM clock pin on its own
# buffer is left alone here, since delay_macro_clocks times it against the
# registers.
proc balance_clock_leaves {master_name tolerance passes} {
  set groups [clock_sink_groups]
  set target 0
  dict for {net pins} $groups {
    set target [expr {max($target, [latest_arrival $pins])}]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set undone 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set delayed 0
    set inserted {}
    dict for {net pins} $groups {
      if {[latest_arrival $pins] > $target - $tolerance} continue
      if {[llength $pins] == 1 && [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] isBlock]} continue
      set x 0
      set y 0
      foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x / double($dbu)}]
        set y [expr {$y + $inst_y / double($dbu)}]
      }
      set count [llength $pins]
      if {$count == 1} {
        delay_clock_pin [lindex $pins 0] $master_name clkdelay_$added clknet_delay_$added
      } else {
        insert_buffer -buffer_cell $master_name -net $net -load_pins $pins \
          -location [list [expr {$x / $count}] [expr {$y / $count}]] \
          -buffer_name clkdelay_$added -net_name clknet_delay_$added
      }
      dict set groups $net {}
      set delayed_net [get_nets -of_objects [lindex $pins 0]]
      dict set groups $delayed_net $pins
      lappend inserted [list clkdelay_$added $delayed_net]
      incr added
      incr delayed
    }
    set groups [dict filter $groups script {net pins} {expr {[llength $pins] > 0}}]
    estimate_parasitics -placement

    # Take out a delay buffer that carried its group past the latest leaf,
    # since one stage is longer than the tolerance and an overshoot widens
    # the spread more than the early group did (r19: 42.4 ps in context)
    set removed 0
    foreach entry $inserted {
      set delayed_net [lindex $entry 1]
      set pins [dict get $groups $delayed_net]
      if {[latest_arrival $pins] <= $target + 2} continue
      set output [sta::sta_to_db_net $delayed_net]
      set buffer [[$output getFirstOutput] getInst]
      set input [[$buffer findITerm A] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
      }
      dict unset groups $delayed_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
    if {$removed} {
      estimate_parasitics -placement
    }
    incr undone $removed
    puts "clock: balancing pass $pass delayed $delayed leaf nets and took $removed back, target [format %.1f $target] ps"
    if {$delayed == $removed} break
  }
  set arrivals {}
  dict for {net pins} $groups {
    foreach pin $pins {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  puts [format "clock: %d delay buffers, sinks from %.1f to %.1f ps" [expr {$added - $undone}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Delay each macro clock pin, hung on a buffer of its own, to within the
# tolerance of the registers' median arrival. Buffers go on the parent net
# ahead of the macro's buffer, one a pass. A macro on its own buffer sits a
# buffer level ahead of the registers behind leaf clusters, and r15 clocked
# its SRAMs 50 ps before the registers' median in context.
proc delay_macro_clocks {iterms master_name tolerance passes} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::macros} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set delayed 0
    foreach iterm $iterms {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin arrival_max_rise] > $target - $tolerance} continue
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      while {1} {
        set input_net [[$driver findITerm A] getNet]
        if {[llength [$input_net getITerms]] > 2} break
        set driver [[$input_net getFirstOutput] getInst]
      }
      lassign [$driver getLocation] x y
      insert_buffer -buffer_cell $master_name -net [$input_net getName] \
        -load_pins [get_pins [$driver getName]/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkdelay_macro_$added -net_name clknet_delay_macro_$added
      incr added
      incr delayed
    }
    estimate_parasitics -placement
    puts "clock: macro pass $pass delayed $delayed macro clocks, target [format %.1f $target] ps"
    if {$delayed == 0} break
  }
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts [format "clock: %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
