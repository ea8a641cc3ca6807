# ECO procedures on a routed database

# Extract the routed wires into a SPEF in a session of its own, since the
# extractor rewrites the wires of the database that it reads
proc extract_stage {stage spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  puts "eco: wrote $spef from $stage"
}

# Return the load pins whose slew is within margin (ps) of the limit, read
# from the slew report with the limit lowered by the margin
proc slow_pins {limit margin} {
  set_max_transition [expr {$limit - $margin}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Move the drivers of slow pins to the SLVT twin of their cell. The twins
# share the layout apart from the implant, so the routed wires stay as they
# are and only the stream changes.
proc swap_drivers_to_slvt {pins} {
  set swapped {}
  foreach pin $pins {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      if {[get_property $driver is_port]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set master [$inst getMaster]
      if {![regsub {_(L|R)$} [$master getName] _SL twin_name]} continue
      set twin [[ord::get_db] findMaster $twin_name]
      if {$twin eq "NULL" || [$inst isDoNotTouch]} continue
      $inst swapMaster $twin
      lappend swapped "[$inst getName] [$master getName] to $twin_name"
    }
  }
  foreach line [lsort -unique $swapped] {
    puts "eco: $line"
  }
  return [llength [lsort -unique $swapped]]
}

# Record every instance's master and origin before an edit
proc snapshot_instances {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  return $snapshot
}

# Return the signal nets on instances that are new, resized or moved since
# the snapshot
proc changed_nets {snapshot} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
    if {[dict exists $snapshot [$inst getName]] && [dict get $snapshot [$inst getName]] eq $now} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Remove the detailed wires of the given nets, so that the router
# connects them again from their new pins
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: removed the wires of $count nets"
}
