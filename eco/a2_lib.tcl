# Revision A2 procedures

# Layers that A2 keeps as A1 drew them, so that A1's masks from M5 up are
# used again
set a2_upper_layers {V4 M5 V5 M6 V6 M7 V7 M8}

# Return the layers above M4 on which a net's wire draws
proc upper_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "rect"} {
      set names [list [[lindex $shape 1] getName]]
    } else {
      set names [lmap box [[lindex $shape 1] getBoxes] {[$box getTechLayer] getName}]
    }
    foreach name $names {
      if {$name in $::a2_upper_layers} {
        dict set layers $name 1
      }
    }
  }
  return [lsort [dict keys $layers]]
}

# Move an input pin of any cell from its net to another one, as A2 does on
# the D pins of registers. The pin's old net and the new one are touched.
proc move_input {inst pin net} {
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old eq "NULL" || [$old isSpecial]} {
    error "eco: [$inst getName]/$pin has no signal net"
  }
  with_touch_allowed $inst {
    $term disconnect
    $term connect $net
  }
  touch_net $old
  touch_net $net
  dict set ::eco_moved_pins [$inst getName]/$pin $term
  dict set ::a2_moved_pins [$inst getName]/$pin [$old getName]
}

# Return the nearest net among candidates that draws nothing above M4, or
# the nearest of all when every one does
proc lower_net {candidates point} {
  set best ""
  foreach net $candidates {
    set driver [net_driver $net]
    set gap [expr {$driver eq "NULL" ? 0.0 : [distance [instance_centre $driver] $point]}]
    set rank [list [expr {[llength [upper_layers $net]] > 0}] $gap]
    if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] ||
        ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
      set best $net
      set best_rank $rank
    }
  }
  if {$best eq ""} {
    error "eco: no candidate net"
  }
  return $best
}

# Return the registers that a cell's output reaches through up to depth
# combinational cells
proc reached_registers {inst depth} {
  set nets [lmap term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    $term getNet
  }]
  set registers {}
  for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach term [net_loads $net] {
        set load [$term getInst]
        if {[[$load getMaster] isSequential]} {
          dict set registers [lindex [split [string map {\\ {}} [$load getName]] \$] 0] 1
        } elseif {![[$load getMaster] isBlock]} {
          lappend next {*}[lmap output [$load getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            $output getNet
          }]
        }
      }
    }
    set nets $next
  }
  return [dict keys $registers]
}

# Release only the neighbours that draw nothing above M4, since a net
# routed again is routed on M2 to M4
rename release_neighbours a1_release_neighbours
proc release_neighbours {margin max_pins} {
  a1_release_neighbours $margin $max_pins
  set kept 0
  dict for {name net} $::eco_released {
    if {![llength [upper_layers $net]]} continue
    dict unset ::eco_released $name
    dict unset ::eco_touched $name
    incr kept
  }
  puts "eco: $kept of them draw above M4 and stay as A1 routed them"
  drop_far_neighbours 10.0
}

# Start the incremental global route as for A1, and detail route on M2 to
# M4. The global router needs the layers of the slices' pins in range, and
# taking their capacity away makes it rip up every held net that crosses
# them, so the guides of the nets to route are lowered after it instead.
proc start_lower_route {} {
  start_eco_route
  set ::max_routing_layer M4
  set ::min_clock_layer M3
}

# Check that the cells whose pins A2 moved, other than spares, changed no
# other pin, then let the layout check accept those pins
proc check_moved_pins {snapshot} {
  set pins [dict get $snapshot pins]
  set block [ord::get_db_block]
  set extra {}
  set cells {}
  dict for {key old} $::a2_moved_pins {
    lappend cells [lindex [split $key /] 0]
  }
  foreach name [lsort -unique $cells] {
    if {[dict exists $::eco_claimed $name]} continue
    set inst [$block findInst $name]
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] isSpecial]} continue
      set key $name/[[$term getMTerm] getName]
      set now [expr {[$term getNet] eq "NULL" ? "" : [[$term getNet] getName]}]
      set before [expr {[dict exists $pins $key] ? [dict get $pins $key] : ""}]
      if {$now ne $before && ![dict exists $::a2_moved_pins $key]} {
        lappend extra "$key $before to $now"
      }
    }
    dict set ::eco_claimed $name moved
  }
  report_check "cells with moved pins change no other pin ([dict size $::a2_moved_pins] pins moved)" $extra
  return [expr {[llength $extra] > 0}]
}

# Report the touched nets that drew above M4 before the stage, and those
# that draw there now; a net routed again on M2 to M4 drops its shapes above
# M4
proc report_upper_nets {before} {
  set lines {}
  dict for {name net} $::eco_touched {
    set now [upper_layers $net]
    set was [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    if {[llength $now] || [llength $was]} {
      lappend lines "$name (before: [expr {[llength $was] ? [join $was {, }] : {none}}]; after: [expr {[llength $now] ? [join $now {, }] : {none}}])"
    }
  }
  puts "eco: [llength $lines] touched nets draw above M4 before or after the stage"
  foreach line $lines {
    puts "eco:   $line"
  }
  return [llength $lines]
}

# Index the supply's M3 shapes, via pads included, in 2 um buckets
proc index_supply_m3 {} {
  set block [ord::get_db_block]
  set m3 [[[ord::get_db] getTech] findLayer M3]
  set ::a2_supply_m3 {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        set rects {}
        if {![$box isVia]} {
          if {[$box getTechLayer] eq $m3} {
            lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        } else {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] vx vy
          foreach part [$via getBoxes] {
            if {[$part getTechLayer] ne $m3} continue
            lappend rects [list [expr {$vx + [$part xMin]}] [expr {$vy + [$part yMin]}] \
              [expr {$vx + [$part xMax]}] [expr {$vy + [$part yMax]}]]
          }
        }
        foreach rect $rects {
          lassign $rect x1 y1 x2 y2
          for {set bx [expr {$x1 / 2000}]} {$bx <= $x2 / 2000} {incr bx} {
            for {set by [expr {$y1 / 2000}]} {$by <= $y2 / 2000} {incr by} {
              dict lappend ::a2_supply_m3 $bx,$by $rect
            }
          }
        }
      }
    }
  }
}

# Return 1 when a cell lies under the supply's M3 pads, where the straps
# above drop their via stacks to the rails
proc under_supply {inst} {
  if {![info exists ::a2_supply_m3]} {
    index_supply_m3
  }
  set box [$inst getBBox]
  lassign [grow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 100] x1 y1 x2 y2
  for {set bx [expr {$x1 / 2000}]} {$bx <= $x2 / 2000} {incr bx} {
    for {set by [expr {$y1 / 2000}]} {$by <= $y2 / 2000} {incr by} {
      if {![dict exists $::a2_supply_m3 $bx,$by]} continue
      foreach rect [dict get $::a2_supply_m3 $bx,$by] {
        if {[overlaps [list $x1 $y1 $x2 $y2] $rect]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Claim the nearest free spare of a cell type whose output net and tied
# inputs draw nothing above M4, within a reach (um) of the nearest free one,
# and among those first one that no supply via stack covers; otherwise the
# nearest, as A1 does. A spare's tie net and a flop's scan net are routed
# again once it is used. Under a via stack the router has no room on M3
# beside the output pin (r23: a short to VSS that a second route kept).
rename use_spare a1_use_spare
proc use_spare {role cell point {reach 15.0}} {
  set ranked {}
  foreach inst $::eco_spares {
    if {![string match ${cell}_* [[$inst getMaster] getName]] || ![free_spare $inst]} continue
    set nets {}
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL" || [[$term getNet] isSpecial]} continue
      if {[$term isOutputSignal] || ([$term isInputSignal] && [[$term getMTerm] getName] ni {CLK SE SI})} {
        lappend nets [$term getNet]
      }
    }
    set upper [llength [concat {*}[lmap net $nets {upper_layers $net}]]]
    lappend ranked [list [distance [instance_centre $inst] $point] [expr {$upper > 0}] $inst]
  }
  set ranked [lsort -real -index 0 $ranked]
  if {![llength $ranked]} {
    error "eco: no free $cell spare left for $role"
  }
  set limit [expr {[lindex $ranked 0 0] + $reach}]
  foreach covered {0 1} {
    foreach entry $ranked {
      lassign $entry gap upper inst
      if {$gap > $limit} break
      if {$upper || [under_supply $inst] != $covered} continue
      if {![[$inst getMaster] isSequential] && [pin_site $inst [output_pin $inst] $role] eq ""} continue
      dict set ::eco_claimed [$inst getName] $role
      puts [format "eco: spare %s %s at (%.2f, %.2f) um, %.1f um from its anchor, for %s%s" \
        [$inst getName] [[$inst getMaster] getName] {*}[instance_centre $inst] $gap $role \
        [expr {$covered ? ", under a supply via stack" : ""}]]
      return $inst
    }
  }
  puts "eco: no free $cell spare within $reach um of the nearest draws only on M2 to M4 for $role"
  return [a1_use_spare $role $cell $point]
}

# Move the global-route guides of the nets to route from above M4 to M3 or
# M4, the layer below of the same direction, widened across that direction
# by a reach (um). The global router chose those layers where M3 and M4 may
# be taken, for example by the supply's via stacks under an M7 strap, and
# the detailed router keeps to its guides. It stops on a guide outside its
# layers (DRT-0155).
proc lower_guides {{reach 1.0}} {
  set grow [expr {round($reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set tech [[ord::get_db] getTech]
  set lower(vertical) [$tech findLayer M3]
  set lower(horizontal) [$tech findLayer M4]
  set moved 0
  set nets 0
  dict for {name net} $::eco_routed {
    set guides {}
    set high 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set layers {}
      foreach layer [list [$guide getLayer] [$guide getViaLayer]] {
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 4} {
          set layer $lower([string tolower [$layer getDirection]])
          incr high
        }
        lappend layers $layer
      }
      set layer [$guide getLayer]
      if {[$layer getRoutingLevel] > 4} {
        lassign $rect x1 y1 x2 y2
        if {[$layer getDirection] eq "VERTICAL"} {
          set rect [list [expr {$x1 - $grow}] $y1 [expr {$x2 + $grow}] $y2]
        } else {
          set rect [list $x1 [expr {$y1 - $grow}] $x2 [expr {$y2 + $grow}]]
        }
      }
      lappend guides [list {*}$layers {*}$rect [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {!$high} continue
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
      set box [odb::Rect]
      $box init $x1 $y1 $x2 $y2
      set created [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $created setIsJumper $jumper
      $created setIsConnectedToTerm $connected
    }
    incr moved $high
    incr nets
  }
  puts "eco: $moved guide layers of $nets nets moved from above M4 to M3 or M4, widened by $reach um"
}

# Lower the guides as soon as the incremental global route ends. A second
# incremental global route after detailed routing rips up the routes of
# nearly every held net, so the repair stage skips it and its nets keep the
# guides of the first.
set a2_keep_guides 0
rename global_route a2_global_route
proc global_route {args} {
  if {$::a2_keep_guides} {
    puts "eco: global routing skipped, the nets keep their guides"
    return
  }
  a2_global_route {*}$args
  if {"-end_incremental" in $args} {
    lower_guides
  }
}

# Keep a neighbour held when one of its pins lies more than a reach (um)
# from every cell that the change claims or rewires. Routing such a net
# again moves pin vias far from the change, where nothing needs room.
proc drop_far_neighbours {reach} {
  set block [ord::get_db_block]
  set cells {}
  foreach name [dict keys $::eco_claimed] {
    lappend cells [instance_centre [$block findInst $name]]
  }
  foreach key [dict keys $::eco_moved_pins] {
    lappend cells [instance_centre [$block findInst [lindex [split $key /] 0]]]
  }
  set dropped 0
  dict for {name net} $::eco_released {
    foreach term [$net getITerms] {
      set point [instance_centre [$term getInst]]
      set near 0
      foreach cell $cells {
        if {[distance $point $cell] <= $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        dict unset ::eco_released $name
        dict unset ::eco_touched $name
        incr dropped
        break
      }
    }
  }
  puts "eco: $dropped of them have a pin more than $reach um from every changed cell and stay as A1 routed them, [dict size $::eco_released] are routed again"
}

# Read the detailed router's markers: type, the nets among their sources,
# layer and box (dbu)
proc read_markers {drc_report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set stream [open $drc_report]
  set lines [split [read $stream] "\n"]
  close $stream
  set markers {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {![string match "violation type:*" [lindex $lines $index]]} continue
    set kind [string trim [lindex [split [lindex $lines $index] :] 1]]
    set nets [regexp -all -inline {net:(\S+)} [lindex $lines [expr {$index + 1}]]]
    set nets [lmap {match name} $nets {set name}]
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        [lindex $lines [expr {$index + 2}]] -> x1 y1 x2 y2 layer]} {
      error "eco: unreadable marker in $drc_report: [lindex $lines [expr {$index + 2}]]"
    }
    lappend markers [list $kind $nets $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
  }
  return $markers
}

# Report the worst slew (ps, the largest over the loaded corners) on the
# pins of the nets that the change built or routed again, and return those
# over the limit. A pin that the timer can't find counts as over.
proc change_slews {limit} {
  set worst 0
  set worst_pin ""
  set over {}
  set count 0
  dict for {name net} $::eco_touched {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach term [$net getITerms] {
      set pin_name "[[$term getInst] getName]/[[$term getMTerm] getName]"
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1} {
        lappend over "$pin_name (not found by the timer)"
        continue
      }
      set slew [get_property $pin slew_max]
      incr count
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin_name
      }
      if {$slew > $limit} {
        lappend over [format "%s %.1f ps" $pin_name $slew]
      }
    }
  }
  puts [format "eco: worst slew on the %d pins of the %d nets built or routed again %.1f ps at %s, limit %.0f ps" \
    $count [dict size $::eco_touched] $worst $worst_pin $limit]
  return $over
}
