# Revision A1 procedures

# Open a routed top with its timing views and extracted wires
proc load_routed_top {database spef} {
  read_db $database
  read_top_timing_libs
  apply_dont_use
  set_parasitics
  set ::clock_tree_built 1
  read_sdc flow/bluegill_rob/func.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  puts "eco: loaded $database with $spef"
}

# Report the worst slacks of both corners
proc report_eco_timing {label} {
  set setup [sta::worst_slack_scene [sta::find_scene $::slow_corner] max]
  set hold [sta::worst_slack_scene [sta::find_scene $::fast_corner] min]
  puts [format "eco: %s worst setup slack %.1f ps at %s, worst hold slack %.1f ps at %s" \
    $label [expr {$setup * 1e12}] $::slow_corner [expr {$hold * 1e12}] $::fast_corner]
}

# Apply the scan-enable case again once tied inputs are rewired. The timer
# otherwise keeps the arcs that the tie constant had disabled.
proc refresh_tie_constants {} {
  set_case_analysis 0 [get_ports scan_en]
}

# Return the worst slack (ps) of the timing paths that the arguments of
# find_timing_paths select, or "" when there are none
proc worst_path_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc mean_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [instance_centre $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Return the instance that drives a net, or NULL
proc net_driver {net} {
  set term [$net getFirstOutput]
  if {$term eq "NULL"} {
    return NULL
  }
  return [$term getInst]
}

proc tie_driven {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]}]
}

# Return the tie cell kept in a wrapper instance for a metal change
proc tie_instance {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $wrapper. $name] == 0 && [string match *.u_cell $name]
        && [string match TIE* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "eco: no tie cell in $wrapper"
}

# Return the input pins on a net
proc net_loads {net} {
  return [lmap term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set term
  }]
}

# Index the registers by their RTL names, the instance name up to the
# suffix that synthesis appends
proc index_registers {} {
  set ::eco_registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    dict set ::eco_registers [lindex [split $name \$] 0] $inst
  }
}

proc register_instance {name} {
  if {![dict exists $::eco_registers $name]} {
    error "eco: no register $name in the netlist"
  }
  return [dict get $::eco_registers $name]
}

# Return the registers of a vector ordered by index
proc register_vector {name} {
  set found {}
  dict for {key inst} $::eco_registers {
    if {[regexp "^[string map {. \\.} $name]\\\[(\[0-9\]+)\\\]\$" $key -> index]} {
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Return the output net of a register, which carries the complement of its
# value (ASAP7 scan flops have QN only)
proc register_output {inst} {
  return [[$inst findITerm QN] getNet]
}

# Return the nets that buffers and inverters copy from a net, each with 1
# where it carries the same value and 0 where it carries the complement
proc buffered_copies {net} {
  set copies [list [list $net 1]]
  set queue $copies
  while {[llength $queue]} {
    lassign [lindex $queue 0] current polarity
    set queue [lrange $queue 1 end]
    foreach term [net_loads $current] {
      set inst [$term getInst]
      set master_name [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master_name]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set copy [list $output [expr {[string match INV* $master_name] ? !$polarity : $polarity}]]
      lappend copies $copy
      lappend queue $copy
    }
  }
  return $copies
}

# Return the copy of a given polarity whose driver lies nearest a point (um)
proc nearest_copy {copies polarity point} {
  set best ""
  set best_distance inf
  foreach copy $copies {
    lassign $copy net copy_polarity
    if {$copy_polarity != $polarity} continue
    set gap [distance [instance_centre [net_driver $net]] $point]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "eco: no copy of polarity $polarity"
  }
  return $best
}

# Spare cells

# List the spare gates and flops once, skipping their tie cells
proc index_spares {} {
  set ::eco_spares {}
  set ::eco_claimed {}
  set ::eco_touched {}
  set ::eco_moved_pins {}
  set ::eco_gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match spare_*_tie* $name]} continue
    lappend ::eco_spares $inst
  }
  puts "eco: [llength $::eco_spares] spare cells"
}

# Return 1 when every data input of a spare is still on its tie net
proc free_spare {inst} {
  if {[dict exists $::eco_claimed [$inst getName]]} {
    return 0
  }
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] in {CLK SE SI}} continue
    set net [$term getNet]
    if {$net eq "NULL" || ![tie_driven $net]} {
      return 0
    }
  }
  return 1
}

# Claim the free spare of a cell type nearest a point (um) and report it
proc use_spare {role cell point} {
  set best ""
  set best_distance inf
  foreach inst $::eco_spares {
    if {![string match ${cell}_* [[$inst getMaster] getName]] || ![free_spare $inst]} continue
    set gap [distance [instance_centre $inst] $point]
    if {$gap >= $best_distance} continue
    if {![[$inst getMaster] isSequential] && [pin_site $inst [output_pin $inst]] eq ""} continue
    if {$gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "eco: no free $cell spare left for $role"
  }
  dict set ::eco_claimed [$best getName] $role
  puts [format "eco: spare %s %s at (%.2f, %.2f) um, %.1f um from its anchor, for %s" \
    [$best getName] [[$best getMaster] getName] {*}[instance_centre $best] $best_distance $role]
  return $best
}

proc output_pin {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getMTerm] getName]
    }
  }
  error "eco: [$inst getName] has no output"
}

proc touch_net {net} {
  dict set ::eco_touched [$net getName] $net
}

# Move an input from its tie net to a signal net
proc rewire_input {inst pin net} {
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old eq "NULL" || ![tie_driven $old]} {
    error "eco: [$inst getName]/$pin is not on a tie net"
  }
  with_touch_allowed $inst {
    $term disconnect
    $term connect $net
  }
  touch_net $old
  touch_net $net
  dict set ::eco_moved_pins [$inst getName]/$pin $term
}

# Run a script on an instance with its dont_touch flag lifted, as spare
# gates are kept dont_touch
proc with_touch_allowed {inst script} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  uplevel 1 $script
  $inst setDoNotTouch $kept
}

# Return the output net of a claimed spare, creating it for a gate. A flop
# keeps the scan chain on its output.
proc spare_output {inst name} {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] $name]
      with_touch_allowed $inst {
        $term connect $net
      }
    }
    touch_net $net
    return $net
  }
  error "eco: [$inst getName] has no output"
}

# Build one gate from the nearest free spare of a cell type: move the
# listed inputs from the tie onto their nets, and return the output net
proc spare_gate {name cell point inputs} {
  set inst [use_spare $name $cell $point]
  foreach {pin net} $inputs {
    rewire_input $inst $pin $net
  }
  set output [spare_output $inst $name]
  lappend ::eco_gates [list $name [$inst getName] [[$inst getMaster] getName] \
    [join [lmap {pin net} $inputs {format %s=%s $pin [$net getName]}] " "] [$output getName]]
  return $output
}

# Claim a spare flop; its D input is connected once its next state exists
proc spare_flop {name point} {
  set inst [use_spare $name SDFHx1 $point]
  set output [spare_output $inst $name]
  lappend ::eco_gates [list $name [$inst getName] [[$inst getMaster] getName] "D" [$output getName]]
  return $inst
}

proc connect_flop {inst net} {
  rewire_input $inst D $net
  set index [lsearch -exact -index 1 $::eco_gates [$inst getName]]
  lset ::eco_gates $index 3 "D=[$net getName]"
}

# Print the gates of a change as a table
proc report_gates {} {
  puts "eco: | function | spare | cell | inputs | output |"
  puts "eco: | --- | --- | --- | --- | --- |"
  foreach row $::eco_gates {
    puts "eco: | [join $row { | }] |"
  }
  puts "eco: [llength $::eco_gates] spare cells used"
}

# Count the spares whose inputs have left their tie, by cell type
proc count_used_spares {} {
  set counts {}
  foreach inst $::eco_spares {
    set used 0
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [[$term getMTerm] getName] in {CLK SE SI}} continue
      set net [$term getNet]
      if {$net ne "NULL" && ![tie_driven $net]} {
        set used 1
      }
    }
    if {$used} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  puts "eco: $total spare cells in use: [join [lmap {cell count} $counts {format "%d %s" $count $cell}] {, }]"
  return $total
}

# Logic functions as truth tables, one bit for each assignment of the leaves

# Return the truth table of leaf number index among count leaves
proc leaf_table {index count} {
  set period [expr {1 << $index}]
  set pattern [expr {((1 << $period) - 1) << $period}]
  set width [expr {2 * $period}]
  set rows [expr {1 << $count}]
  while {$width < $rows} {
    set pattern [expr {$pattern | ($pattern << $width)}]
    set width [expr {2 * $width}]
  }
  return $pattern
}

# Return a cell output's Liberty function as a Tcl expression over values(pin)
proc cell_expression {master_name pin} {
  set key $master_name/$pin
  if {![info exists ::eco_expressions($key)]} {
    set port [lindex [get_lib_pins -quiet $key] 0]
    set function [expr {$port eq "" ? "" : [$port function]}]
    set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$values(&)}]
    set ::eco_expressions($key) [string map {* & + | ! ~} $expression]
  }
  return $::eco_expressions($key)
}

# Return the truth table of a net over the leaf nets (a dict of name and
# table), or "" when the net depends on anything else
proc net_table {net leaves all} {
  set name [$net getName]
  if {[dict exists $leaves $name]} {
    return [dict get $leaves $name]
  }
  if {[info exists ::eco_tables($name)]} {
    return $::eco_tables($name)
  }
  set ::eco_tables($name) [gate_table $net $leaves $all]
  return $::eco_tables($name)
}

proc gate_table {net leaves all} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {[string match TIELO* $master_name]} {
    return 0
  }
  if {[string match TIEHI* $master_name]} {
    return $all
  }
  set expression [cell_expression $master_name [[$driver getMTerm] getName]]
  if {$expression eq ""} {
    return ""
  }
  array set values {}
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    set pin [[$term getMTerm] getName]
    if {[string first "\$values($pin)" $expression] < 0} continue
    set values($pin) [net_table [$term getNet] $leaves $all]
    if {$values($pin) eq ""} {
      return ""
    }
  }
  if {[catch {expr $expression} table]} {
    return ""
  }
  return [expr {$table & $all}]
}

# Return the nets up to depth cells downstream of some nets
proc fanout_nets {nets depth} {
  set found {}
  set front $nets
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      foreach term [net_loads $net] {
        set inst [$term getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          if {![dict exists $found [[$output getNet] getName]]} {
            dict set found [[$output getNet] getName] [$output getNet]
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}

# Return the nets up to depth cells upstream of some nets
proc fanin_nets {nets depth} {
  set found {}
  set front $nets
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      set inst [net_driver $net]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set input [$term getNet]
        if {![dict exists $found [$input getName]]} {
          dict set found [$input getName] $input
          lappend next $input
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}

# Return every candidate net whose truth table is the target, as pairs of
# the net and 1, or of the net and 0 where it is the complement
proc equivalent_nets {candidates leaves all target} {
  array unset ::eco_tables
  set matches {}
  foreach net $candidates {
    set table [net_table $net $leaves $all]
    if {$table eq ""} continue
    if {$table == $target} {
      lappend matches [list $net 1]
    } elseif {$table == ($target ^ $all)} {
      lappend matches [list $net 0]
    }
  }
  return $matches
}

# Layout records

# Return a record of every instance's cell and place, every signal pin's
# net, and every net's wire, taken before an edit
proc layout_snapshot {} {
  set block [ord::get_db_block]
  set instances {}
  set pins {}
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] \
      [$inst getOrient] [$inst getPlacementStatus]]
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL" || [[$term getNet] isSpecial]} continue
      dict set pins [$inst getName]/[[$term getMTerm] getName] [[$term getNet] getName]
    }
  }
  set wires {}
  foreach net [$block getNets] {
    dict set wires [$net getName] [wire_signature $net]
  }
  return [dict create instances $instances pins $pins wires $wires specials [special_signature]]
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set signature {}
  set count [$wire count]
  for {set index 0} {$index < $count} {incr index} {
    append signature [$wire getOpcode $index] , [$wire getData $index] " "
  }
  return $signature
}

# Return a checksum of the supply wiring
proc special_signature {} {
  set signature {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    set boxes 0
    set sum 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr boxes
        set sum [expr {($sum + [$box xMin] * 3 + [$box yMin] * 5 + [$box xMax] * 7 + [$box yMax] * 11) % 1000000007}]
      }
    }
    lappend signature [$net getName] $boxes $sum
  }
  return $signature
}

# Return the shapes of a wire: {rect layer x1 y1 x2 y2} and {via via x y}
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Return the M1 rectangles that a wire draws, from M1 segments and from
# the lower enclosure of its V1 vias
proc wire_m1_rects {wire} {
  set rects {}
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "rect"} {
      lassign $shape kind layer x1 y1 x2 y2
      if {[$layer getName] eq "M1"} {
        lappend rects [list $x1 $y1 $x2 $y2]
      }
      continue
    }
    lassign $shape kind via x y
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] ne "M1"} continue
      lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $rects
}

# Prepare the touched nets for routing. A net left with two pins or more
# loses its wire and is routed again. A net left with its driver alone,
# such as a tie whose loads all moved, keeps a stub of its wire. The M1 rectangles and pins of every touched net are
# kept for the check after routing, and so is the place of every V1 via on
# a pin of a touched net or on a pin that changed nets.
proc prepare_touched_wires {} {
  set ::eco_m1_before {}
  set ::eco_pins_before {}
  set ::eco_pin_vias {}
  set ::eco_routed {}
  set trimmed 0
  dict for {name net} $::eco_touched {
    foreach term [$net getITerms] {
      lappend ::eco_pins_before [$term getInst]
    }
    set routed [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {$routed} {
        dict set ::eco_routed $name $net
      }
      continue
    }
    lappend ::eco_m1_before {*}[wire_m1_rects $wire]
    foreach shape [wire_shapes $wire] {
      lassign $shape kind via x y
      if {$kind ne "via" || [[$via getBottomLayer] getName] ne "M1"} continue
      set owner [via_pin $x $y [concat [$net getITerms] [dict values $::eco_moved_pins]]]
      if {$owner ne ""} {
        dict set ::eco_pin_vias [[$owner getInst] getName]/[[$owner getMTerm] getName] [list $x $y]
      }
    }
    if {$routed} {
      odb::dbWire_destroy $wire
      dict set ::eco_routed $name $net
    } else {
      incr trimmed [trim_to_driver $net]
    }
  }
  puts "eco: [dict size $::eco_routed] nets to route, $trimmed cut to their driver, [dict size $::eco_pin_vias] pin vias kept in place"
}

# Detach the wires of the touched nets that are not rerouted, and return
# them. The global router destroys the wire of every net that changed.
proc detach_kept_wires {} {
  set kept {}
  dict for {name net} $::eco_touched {
    if {[dict exists $::eco_routed $name] || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    odb::dbWire_detach $wire
    lappend kept [list $net $wire]
  }
  return $kept
}

# Return the pin among some that a V1 via at a point lands on, or ""
proc via_pin {x y terms} {
  foreach term $terms {
    foreach rect [instance_rects [$term getInst] [[$term getMTerm] getName] M1] {
      if {[inside [list $x $y $x $y] $rect]} {
        return $term
      }
    }
  }
  return ""
}

# Cut the wire of a net left with its driver alone down to a stub: the
# driver's V1 via, which keeps its M1 enclosure, and a short piece of its A0
# M2 segment, long enough for the M2 minimum area. Return 1 when a stub
# replaces the wire.
proc trim_to_driver {net} {
  set wire [$net getWire]
  set tech [[ord::get_db] getTech]
  set m2 [$tech findLayer M2]
  set reach [expr {int(ceil([$m2 getArea] * 1e6 / [$m2 getWidth])) - [$m2 getWidth] + 1}]
  set anchor ""
  set segments {}
  foreach shape [wire_shapes $wire] {
    lassign $shape kind item x1 y1 x2 y2
    if {$kind eq "via" && [[$item getBottomLayer] getName] eq "M1" && [via_pin $x1 $y1 [$net getITerms]] ne ""} {
      set anchor [list $x1 $y1]
    } elseif {$kind eq "rect" && [$item getName] eq "M2"} {
      lappend segments [list $x1 $y1 $x2 $y2]
    }
  }
  odb::dbWire_destroy $wire
  if {$anchor eq ""} {
    return 1
  }
  lassign $anchor x y
  set end ""
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    if {![inside [list $x $y $x $y] $segment] || $x2 - $x1 < $y2 - $y1} continue
    set end [expr {$x2 - $x >= $x - $x1 ? $x + $reach : $x - $reach}]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer M1] ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia [$tech findVia VIA12]
  if {$end ne ""} {
    $encoder addPoint $end $y
  }
  $encoder end
  return 1
}

proc inside {inner outer} {
  lassign $inner x1 y1 x2 y2
  lassign $outer ox1 oy1 ox2 oy2
  return [expr {$x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2}]
}

proc grow {rect margin} {
  lassign $rect x1 y1 x2 y2
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# Return the boxes of a tech via's layer, relative to its centre
proc via_box {via_name layer_name} {
  set via [[[ord::get_db] getTech] findVia $via_name]
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer_name} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "eco: $via_name has no $layer_name box"
}

# Return the rectangles of via centres at which the M1 enclosure of a V1
# via stays inside one rectangle of a pin
proc via_sites {rects} {
  lassign [via_box VIA12 M1] ex1 ey1 ex2 ey2
  set sites {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set site [list [expr {$x1 - $ex1}] [expr {$y1 - $ey1}] [expr {$x2 - $ex2}] [expr {$y2 - $ey2}]]
    lassign $site sx1 sy1 sx2 sy2
    if {$sx1 <= $sx2 && $sy1 <= $sy2} {
      lappend sites $site
    }
  }
  return $sites
}

# Index the M2 and V1 of every wire and the M2 of the supply rails in 1 um
# buckets, for finding free via sites on spare pins
proc index_wiring {} {
  set ::eco_wiring {}
  set ::eco_sites {}
  set start [clock milliseconds]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
          add_wiring M2 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      continue
    }
    if {[$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "rect"} {
        lassign $shape kind layer x1 y1 x2 y2
        if {[$layer getName] eq "M2"} {
          add_wiring M2 [list $x1 $y1 $x2 $y2]
        }
        continue
      }
      lassign $shape kind via x y
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M2 V1}} continue
        add_wiring $layer [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  set m2 [[[ord::get_db] getTech] findLayer M2]
  set ::eco_m2_tracks [[[ord::get_db_block] findTrackGrid $m2] getGridY]
  puts [format "eco: indexed the M2 and V1 wiring in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc add_wiring {layer rect} {
  lassign $rect x1 y1 x2 y2
  for {set bx [expr {$x1 / 1000}]} {$bx <= $x2 / 1000} {incr bx} {
    for {set by [expr {$y1 / 1000}]} {$by <= $y2 / 1000} {incr by} {
      dict lappend ::eco_wiring $layer,$bx,$by $rect
    }
  }
}

proc wiring_near {layer rect spacing} {
  lassign [grow $rect $spacing] x1 y1 x2 y2
  for {set bx [expr {$x1 / 1000}]} {$bx <= $x2 / 1000} {incr bx} {
    for {set by [expr {$y1 / 1000}]} {$by <= $y2 / 1000} {incr by} {
      if {![dict exists $::eco_wiring $layer,$bx,$by]} continue
      foreach other [dict get $::eco_wiring $layer,$bx,$by] {
        lassign $other ox1 oy1 ox2 oy2
        if {$ox1 < $x2 && $ox2 > $x1 && $oy1 < $y2 && $oy2 > $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Return a free V1 site {x y} on a pin: on an M2 track, with the via's M1
# enclosure inside the pin and its M2 enclosure and cut clear of all other
# wiring and of the sites already taken by the spacing rules, or ""
proc pin_site {inst pin} {
  set tech [[ord::get_db] getTech]
  set m2_spacing [[$tech findLayer M2] getSpacing]
  set v1_spacing [[$tech findLayer V1] getSpacing]
  lassign [via_box VIA12 M2] lx1 ly1 lx2 ly2
  lassign [via_box VIA12 V1] cx1 cy1 cx2 cy2
  foreach site [via_sites [instance_rects $inst $pin M1]] {
    lassign $site sx1 sy1 sx2 sy2
    set x [expr {($sx1 + $sx2) / 2}]
    foreach y $::eco_m2_tracks {
      if {$y < $sy1 || $y > $sy2} continue
      set landing [list [expr {$x + $lx1}] [expr {$y + $ly1}] [expr {$x + $lx2}] [expr {$y + $ly2}]]
      set cut [list [expr {$x + $cx1}] [expr {$y + $cy1}] [expr {$x + $cx2}] [expr {$y + $cy2}]]
      if {[wiring_near M2 $landing $m2_spacing] || [wiring_near V1 $cut $v1_spacing]} continue
      return [list $x $y]
    }
  }
  return ""
}

# Take a via site so that later sites keep their distance from it
proc take_site {x y} {
  lassign [via_box VIA12 M2] lx1 ly1 lx2 ly2
  lassign [via_box VIA12 V1] cx1 cy1 cx2 cy2
  add_wiring M2 [list [expr {$x + $lx1}] [expr {$y + $ly1}] [expr {$x + $lx2}] [expr {$y + $ly2}]]
  add_wiring V1 [list [expr {$x + $cx1}] [expr {$y + $cy1}] [expr {$x + $cx2}] [expr {$y + $cy2}]]
}

# Stand each M1 pin of a rerouted net in for the router with a block pin on
# M2: the M2 enclosure of the pin's via, at the via's A0 place where the pin
# had one and else at a free site inside the pin. The router then draws no
# V1 on these pins, so that every such V1 and its M1 enclosure is placed
# here. A pin with M2 of its own (scan flop data, XOR2 inputs) stands in
# with that M2, and its A0 via, if it had one, is put back afterwards. The
# router reports the block pin against the pin's own M2 as a short, which
# is gone once the pin is connected again.
proc substitute_pins {} {
  set block [ord::get_db_block]
  set m2 [[[ord::get_db] getTech] findLayer M2]
  lassign [via_box VIA12 M2] lx1 ly1 lx2 ly2
  set ::eco_substitutes {}
  set index 0
  set fresh 0
  dict for {name net} $::eco_routed {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      set key [$inst getName]/$pin
      set own_m2 [instance_rects $inst $pin M2]
      if {[llength $own_m2]} {
        lassign {"" ""} x y
        if {[dict exists $::eco_pin_vias $key]} {
          lassign [dict get $::eco_pin_vias $key] x y
        }
        set box [lindex $own_m2 0]
      } elseif {[dict exists $::eco_pin_vias $key]} {
        lassign [dict get $::eco_pin_vias $key] x y
        set box [list [expr {$x + $lx1}] [expr {$y + $ly1}] [expr {$x + $lx2}] [expr {$y + $ly2}]]
      } else {
        set site [pin_site $inst $pin]
        if {$site eq ""} {
          error "eco: no free V1 site on $key"
        }
        lassign $site x y
        take_site $x $y
        incr fresh
        set box [list [expr {$x + $lx1}] [expr {$y + $ly1}] [expr {$x + $lx2}] [expr {$y + $ly2}]]
      }
      with_touch_allowed $inst {
        $term disconnect
      }
      set bterm [odb::dbBTerm_create $net eco_pin$index]
      $bterm setIoType INOUT
      $bterm setSigType SIGNAL
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m2 {*}$box
      $bpin setPlacementStatus PLACED
      lappend ::eco_substitutes [list $term $net $bterm $x $y]
      incr index
    }
  }
  puts "eco: $index pins stand in as block pins, $fresh of them on new via sites"
}

proc has_via {net via_name x y} {
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind via via_x via_y
    if {$kind eq "via" && [$via getName] eq $via_name && $via_x == $x && $via_y == $y} {
      return 1
    }
  }
  return 0
}

# Remove the block pins, connect the pins again and add their vias
proc restore_pins {} {
  set tech [[ord::get_db] getTech]
  set m1 [$tech findLayer M1]
  set via12 [$tech findVia VIA12]
  foreach entry $::eco_substitutes {
    lassign $entry term net bterm x y
    odb::dbBTerm_destroy $bterm
    with_touch_allowed [$term getInst] {
      $term connect $net
    }
    if {$x eq "" || [has_via $net VIA12 $x $y]} continue
    set encoder [odb::dbWireEncoder]
    if {[$net getWire] eq "NULL"} {
      $encoder begin [odb::dbWire_create $net]
    } else {
      $encoder append [$net getWire]
    }
    $encoder newPath $m1 ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $via12
    $encoder end
  }
  puts "eco: placed the vias of [llength $::eco_substitutes] pins"
}

# Set the top's routing layers and open the global router before the
# netlist changes. The global router is given M8 with no capacity, as in
# the routing stage, so that M7 stays open over the slices.
proc start_eco_route {} {
  set_routing_layers -signal $::min_routing_layer-M8 -clock $::min_clock_layer-M8
  set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer 0.25
  set_global_routing_layer_adjustment M8 1.0
  global_route -start_incremental
}

# Route the touched nets in detail while every other net is held as
# special wiring. Held nets are skipped by the router, which otherwise
# rips up and reroutes the whole top. Their wires are detached and their
# global-route guides set aside meanwhile, since the router stops on a
# guide of a special net (DRT-0218), and both are restored afterwards.
proc route_touched_nets {drc_report} {
  set block [ord::get_db_block]
  set start [clock milliseconds]
  prepare_touched_wires
  substitute_pins
  set kept [detach_kept_wires]
  global_route -end_incremental
  foreach entry $kept {
    lassign $entry net wire
    $wire attach $net
  }
  puts [format "eco: global routing of the touched nets took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

  # Hold every other net
  set start [clock milliseconds]
  set held {}
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $::eco_routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      foreach shape [wire_shapes $wire] {
        odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
        incr boxes
      }
      odb::dbWire_detach $wire
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $guides]
  }
  puts [format "eco: held %d nets with %d shapes as special wiring in %.1f s" [llength $held] $boxes \
    [expr {([clock milliseconds] - $start) / 1000.0}]]

  # Forget the pin access kept from the A0 route, which the router would
  # otherwise update for instances on held nets and stop on (DRT-0300)
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set index [$inst getPinAccessIdx]
    if {![info exists last_index($master_name)] || $last_index($master_name) < $index} {
      set last_index($master_name) $index
    }
    $inst setPinAccessIdx -1
    foreach term [$inst getITerms] {
      $term clearPrefAccessPoints
    }
  }
  foreach master_name [array names last_index] {
    set master [[ord::get_db] findMaster $master_name]
    for {set access 0} {$access <= $last_index($master_name)} {incr access} {
      $master clearPinAccess $access
    }
  }

  # Route the touched nets on the top's layers. The iterations are bounded,
  # since a violation against held wiring cannot be repaired.
  set start [clock milliseconds]
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
  detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1
  puts [format "eco: detailed routing took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
  restore_pins

  # Release the held nets
  foreach entry $held {
    lassign $entry net wire guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
      $wire attach $net
    }
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
      set box [odb::Rect]
      $box init $x1 $y1 $x2 $y2
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $connected
    }
  }
  puts "eco: released [llength $held] held nets"
}

# Checks after routing

# Return the rectangles of an instance's cell on one layer, or of one of
# its pins when pin is not empty
proc instance_rects {inst pin layer} {
  set master [$inst getMaster]
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {$pin ne "" && [$mterm getName] ne $pin} continue
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  if {$pin eq ""} {
    lappend boxes {*}[$master getObstructions]
  }
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "eco: [$inst getName] has orientation $orient"
  }
  set rects {}
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    lappend rects [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $rects
}

# Return the parts of a rectangle that the union of others leaves uncovered
proc uncovered_parts {rect covers} {
  set pieces [list $rect]
  foreach cover $covers {
    lassign $cover cx1 cy1 cx2 cy2
    set next {}
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
        lappend next $piece
        continue
      }
      if {$x1 < $cx1} { lappend next [list $x1 $y1 $cx1 $y2] }
      if {$cx2 < $x2} { lappend next [list $cx2 $y1 $x2 $y2] }
      set mx1 [expr {max($x1, $cx1)}]
      set mx2 [expr {min($x2, $cx2)}]
      if {$y1 < $cy1} { lappend next [list $mx1 $y1 $mx2 $cy1] }
      if {$cy2 < $y2} { lappend next [list $mx1 $cy2 $mx2 $y2] }
    }
    set pieces $next
  }
  return $pieces
}

# Compare the layout with a snapshot: cells and places, pin connections
# (only spares and tied inputs may change), the wires of untouched nets and
# of the clock, the supply wiring, and the M1 that the touched nets draw.
# Return the number of failures.
proc check_layout {snapshot} {
  set block [ord::get_db_block]
  set failures 0

  # Compare cells and places
  set instances [dict get $snapshot instances]
  set moved {}
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $instances [$inst getName]] || [dict get $instances [$inst getName]] ne $now} {
      lappend moved [$inst getName]
    }
  }
  if {[dict size $instances] != [llength [$block getInsts]]} {
    lappend moved "count [dict size $instances] to [llength [$block getInsts]]"
  }
  report_check "every instance keeps its cell, origin and orientation" $moved
  incr failures [expr {[llength $moved] > 0}]

  # Compare pin connections
  set pins [dict get $snapshot pins]
  set rewired {}
  set allowed 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] isSpecial]} continue
      set key [$inst getName]/[[$term getMTerm] getName]
      set now [expr {[$term getNet] eq "NULL" ? "" : [[$term getNet] getName]}]
      set before [expr {[dict exists $pins $key] ? [dict get $pins $key] : ""}]
      if {$now eq $before} continue
      set was_tied [expr {$before ne "" && [tie_driven [$block findNet $before]]}]
      if {[dict exists $::eco_claimed [$inst getName]] || $was_tied} {
        incr allowed
      } else {
        lappend rewired "$key $before to $now"
      }
    }
  }
  report_check "only claimed spares and tied inputs change connections ($allowed pins)" $rewired
  incr failures [expr {[llength $rewired] > 0}]

  # Compare the wires of every untouched net and of the clock
  set wires [dict get $snapshot wires]
  set changed {}
  set clock_changed {}
  set clock_nets 0
  foreach net [$block getNets] {
    set name [$net getName]
    set same [expr {[dict exists $wires $name] && [dict get $wires $name] eq [wire_signature $net]}]
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
      if {!$same} {
        lappend clock_changed $name
      }
    }
    if {!$same && ![dict exists $::eco_touched $name]} {
      lappend changed $name
    }
  }
  report_check "wires of untouched nets unchanged" $changed
  report_check "wires of the $clock_nets clock nets unchanged" $clock_changed
  incr failures [expr {[llength $changed] + [llength $clock_changed] > 0}]
  set supply_changed [expr {[dict get $snapshot specials] ne [special_signature] ? [list "supply wiring"] : ""}]
  report_check "supply wiring unchanged" $supply_changed
  incr failures [expr {[llength $supply_changed] > 0}]

  incr failures [check_m1]
  return $failures
}

# Compare the M1 that the touched nets draw before and after. A rectangle
# that appears or goes must lie inside the M1 of the cells, so that the mask
# stays the same. Return 1 on a failure.
proc check_m1 {} {
  set m1_after {}
  set cells $::eco_pins_before
  dict for {name net} $::eco_touched {
    foreach term [$net getITerms] {
      lappend cells [$term getInst]
    }
    if {[$net getWire] ne "NULL"} {
      lappend m1_after {*}[wire_m1_rects [$net getWire]]
    }
  }
  set before [lsort -unique $::eco_m1_before]
  set after [lsort -unique $m1_after]
  set differing {}
  foreach rect [lsort -unique [concat $before $after]] {
    if {($rect in $before) != ($rect in $after)} {
      lappend differing $rect
    }
  }
  set covers {}
  foreach inst [lsort -unique $cells] {
    lappend covers {*}[instance_rects $inst "" M1]
  }
  set exposed {}
  foreach rect $differing {
    if {[llength [uncovered_parts $rect $covers]]} {
      lappend exposed $rect
    }
  }
  report_check "M1 mask unchanged ([llength $differing] via enclosures moved within their pins)" $exposed
  return [expr {[llength $exposed] > 0}]
}

# Check that every touched net with two pins or more is routed, and run
# the router's design-rule check around the touched nets. A violation that
# names a touched net or a claimed spare counts against the change; the
# others lie between untouched shapes and stand from A0.
proc check_routing {drc_report} {
  set block [ord::get_db_block]
  set open {}
  set x1 inf
  set y1 inf
  set x2 -inf
  set y2 -inf
  dict for {name net} $::eco_touched {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      lappend open $name
    }
    if {[$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "rect"} {
        lassign $shape kind layer sx1 sy1 sx2 sy2
      } else {
        lassign $shape kind via sx1 sy1
        lassign [list $sx1 $sy1] sx2 sy2
      }
      set x1 [expr {min($x1, $sx1)}]
      set y1 [expr {min($y1, $sy1)}]
      set x2 [expr {max($x2, $sx2)}]
      set y2 [expr {max($y2, $sy2)}]
    }
  }
  report_check "every touched net routed" $open
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
  drt::check_drc -box [grow [list $x1 $y1 $x2 $y2] 2000] -output_file $drc_report
  set stream [open $drc_report]
  set lines [split [read $stream] "\n"]
  close $stream
  set ours {}
  set standing 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {![string match "violation type:*" [lindex $lines $index]]} continue
    set kind [string trim [lindex [split [lindex $lines $index] :] 1]]
    set sources [lindex $lines [expr {$index + 1}]]
    set place [lindex $lines [expr {$index + 2}]]
    set mine 0
    foreach source [regexp -all -inline {(?:net|iterm):\S+} $sources] {
      set name [string range $source [expr {[string first : $source] + 1}] end]
      if {[string match net:* $source] && [dict exists $::eco_touched $name]} {
        set mine 1
      }
      if {[string match iterm:* $source] && [dict exists $::eco_claimed [lindex [split $name /] 0]]} {
        set mine 1
      }
    }
    if {$mine} {
      lappend ours "$kind [string trim $place]"
    } else {
      incr standing
    }
  }
  report_check "no design-rule violation on the touched nets ($standing more between untouched shapes, standing from A0)" $ours
  return [expr {([llength $open] > 0) + ([llength $ours] > 0)}]
}

proc report_check {title faults} {
  if {[llength $faults]} {
    puts "eco: FAIL $title: [llength $faults] differ, first [lrange $faults 0 4]"
  } else {
    puts "eco: PASS $title"
  }
}

# Write the database, DEF, netlist without fillers and extracted SPEF of a
# stage. The extractor rewrites the routed wires, so the database and DEF are
# written first.
proc write_eco_stage {stage} {
  set start [clock milliseconds]
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  set fillers {}
  foreach vt $::vt_list {
    lappend fillers FILLER_ASAP7_75t_[asap7_vt_tag $vt] FILLERxp5_ASAP7_75t_[asap7_vt_tag $vt]
  }
  write_verilog -remove_cells $fillers $::build_dir/$stage.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$stage.spef
  read_spef $::build_dir/$stage.spef
  puts [format "eco: wrote %s.odb, .def, .v and .spef to %s in %.1f s" $stage $::build_dir \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
}
