# Revision A2 route repair procedures, sourced after eco/a2_lib.tcl by the
# repair stage alone

# Return the boxes {layer_name x1 y1 x2 y2} of a net's routed wire
proc net_wire_boxes {net} {
  set boxes {}
  if {[$net getWire] eq "NULL"} {
    return {}
  }
  foreach shape [wire_shapes [$net getWire]] {
    foreach box [shape_boxes $shape] {
      lappend boxes [list [[lindex $box 0] getName] {*}[lrange $box 1 4]]
    }
  }
  return $boxes
}

# Return 1 when two sets of boxes come nearer on a layer than a reach
# (dbu): cut layers by their cut reach, metal by the metal reach
proc boxes_near {a b metal_reach cut_reach} {
  foreach box_a $a {
    lassign $box_a layer x1 y1 x2 y2
    set reach [expr {[string match V* $layer] ? $cut_reach : $metal_reach}]
    foreach box_b $b {
      if {[lindex $box_b 0] ne $layer} continue
      lassign $box_b - ox1 oy1 ox2 oy2
      set dx [expr {max($ox1 - $x2, $x1 - $ox2, 0)}]
      set dy [expr {max($oy1 - $y2, $y1 - $oy2, 0)}]
      if {hypot($dx, $dy) < $reach} {
        return 1
      }
    }
  }
  return 0
}

# Widen a net's guides on M2 to M4 by a reach (dbu) on every side, so that
# the router may step round a crowded spot on those layers
proc widen_lower_guides {net reach} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$guide getLayer] getRoutingLevel] <= 4} {
      set rect [grow $rect $reach]
    }
    lappend guides [list [$guide getLayer] [$guide getViaLayer] {*}$rect [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
    set box [odb::Rect]
    $box init $x1 $y1 $x2 $y2
    set created [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $created setIsJumper $jumper
    $created setIsConnectedToTerm $connected
  }
}

# Hold the shapes of other nets near each spot {layer x1 y1 x2 y2 others}
# as blockages, and return the blockages
proc block_spots {spots} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set reach [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
  set blockages {}
  foreach spot $spots {
    lassign $spot layer_name x1 y1 x2 y2 others
    set layer [$tech findLayer $layer_name]
    set window [grow [list $x1 $y1 $x2 $y2] $reach]
    foreach name $others {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      set boxes {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            continue
          }
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] vx vy
          foreach part [$via getBoxes] {
            lappend boxes [list [$part getTechLayer] [expr {$vx + [$part xMin]}] [expr {$vy + [$part yMin]}] \
              [expr {$vx + [$part xMax]}] [expr {$vy + [$part yMax]}]]
          }
        }
      }
      if {[$net getWire] ne "NULL"} {
        foreach shape [wire_shapes [$net getWire]] {
          lappend boxes {*}[shape_boxes $shape]
        }
      }
      foreach box $boxes {
        lassign $box box_layer bx1 by1 bx2 by2
        if {$box_layer ne $layer || ![overlaps [list $bx1 $by1 $bx2 $by2] $window]} continue
        lappend blockages [odb::dbObstruction_create $block $layer $bx1 $by1 $bx2 $by2]
        set width [expr {min($bx2 - $bx1, $by2 - $by1)}]
        if {$width > [$layer getWidth]} {
          [lindex $blockages end] setEffectiveWidth $width
        }
      }
    }
  }
  return $blockages
}

# Return the spots {layer x1 y1 x2 y2 others} of a router report where a
# routed net meets another net, and the routed nets to route again there:
# of two routed nets that meet, the one with fewer pins, so that the router
# meets a fixed shape
proc marker_spots {report} {
  set repair {}
  set spots {}
  foreach marker [read_markers $report] {
    lassign $marker kind nets layer x1 y1 x2 y2
    set routed [lmap name $nets {expr {[dict exists $::eco_routed $name] ? $name : [continue]}}]
    set others [lmap name $nets {expr {[dict exists $::eco_routed $name] ? [continue] : $name}}]
    if {![llength $routed] || [llength $nets] < 2} continue
    if {[llength $routed] > 1} {
      set routed [lsort -command {apply {{a b} {
        set pins_a [llength [[dict get $::eco_routed $a] getITerms]]
        set pins_b [llength [[dict get $::eco_routed $b] getITerms]]
        expr {$pins_a != $pins_b ? $pins_a - $pins_b : [string compare $a $b]}
      }}} $routed]
      lappend others {*}[lrange $routed 1 end]
      set routed [lrange $routed 0 0]
    }
    foreach name $routed {
      dict set repair $name [dict get $::eco_routed $name]
    }
    lappend spots [list $layer $x1 $y1 $x2 $y2 $others]
  }
  return [list $repair $spots]
}

# Route a set of nets again with every other net held, and return the
# router's remaining markers
proc route_again {repair report} {
  foreach name {eco_touched eco_m1_before eco_pins_before eco_routed eco_driver_only} {
    set kept($name) [set ::$name]
  }
  set unguided [lmap {name net} $repair {expr {[llength [$net getGuides]] ? [continue] : $name}}]
  if {[llength $unguided]} {
    error "eco: nets to route again without guides: $unguided"
  }
  set ::eco_touched $repair
  set ::a2_keep_guides 1
  route_touched_nets $report 0.5 0
  set ::a2_keep_guides 0
  set routed $::eco_routed
  set ::eco_touched [dict merge $kept(eco_touched) $repair]
  set ::eco_m1_before [concat $kept(eco_m1_before) $::eco_m1_before]
  set ::eco_pins_before [concat $kept(eco_pins_before) $::eco_pins_before]
  set ::eco_routed [dict merge $kept(eco_routed) $routed]
  set ::eco_driver_only [dict merge $kept(eco_driver_only) $::eco_driver_only]
  set remaining [read_markers $report]
  puts "eco: the detailed router counted [llength $remaining] violations on the nets routed again"
  foreach marker $remaining {
    lassign $marker kind nets layer x1 y1 x2 y2
    puts [format "eco:   %s %s on %s at (%.3f, %.3f)" $kind [join $nets { and }] $layer \
      [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
  }
  return $remaining
}

# Route again the nets that the first stage left touching another net or a
# supply shape, and the nets that A1 drew above M4 whose pins A2 changed.
# The second kind keep A1's shapes from V4 up and are routed only from
# those shapes to their new pins (keep_upper_wiring). Every net that the
# first stage routed within 1 um of a marker, or near a kept shape, is
# routed again with them, on guides widened by 1 um, so that the router
# shares M2 to M4 out anew around the supply's via stacks under the M7
# straps. Other nets' shapes at the markers are held as blockages, against
# which the router applies every rule of the technology LEF. Routing stays
# on M2 to M4: given M5 and M6 as well, the router took them for 22 of 67
# such nets, although their guides lay on M2 to M4 alone. A second pass
# takes the nets left at a marker between nets with the first stage's nets
# within 2.5 um of it. This runs in a session of its own, because the
# detailed router keeps the layers of its first call in a session.
proc repair_markers {first stage a1_def} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [marker_spots $first] repair spots
  set markers [llength $spots]

  # Nets that A1 drew above M4 and the first stage routed whole
  set keep {}
  foreach name [def_upper_nets $a1_def] {
    if {[dict exists $::eco_routed $name]} {
      lappend keep $name
      dict set repair $name [dict get $::eco_routed $name]
    }
  }
  if {![dict size $repair]} {
    puts "eco: no marker between a routed net and another net and no net to keep above M4, nothing to route again"
    return 0
  }
  puts "eco: $markers markers, [dict size $repair] nets to route again ([llength $keep] keeping A1's shapes from V4 up: $keep)"

  # The first stage's nets near a marker
  set reach [expr {round(1.0 * $dbu)}]
  set windows [lmap spot $spots {list [lindex $spot 0] {*}[grow [lrange $spot 1 4] $reach]}]
  set near 0
  dict for {name net} $::eco_routed {
    if {[dict exists $repair $name]} continue
    foreach box [net_wire_boxes $net] {
      set hit 0
      foreach window $windows {
        if {[overlaps [lrange $box 1 4] [lrange $window 1 4]]} {
          set hit 1
          break
        }
      }
      if {$hit} {
        dict set repair $name $net
        incr near
        break
      }
    }
  }
  puts "eco: $near more nets of the first stage lie within 1 um of a marker and are routed again"

  # Keep A1's shapes, and route again the first stage's nets that come
  # near them
  set conflicts 0
  set finished {}
  foreach name $keep {
    lassign [keep_upper_wiring [dict get $::eco_routed $name] $a1_def] holder kept boxes
    if {$holder eq ""} {
      dict unset repair $name
      dict set finished $name 1
      dict set ::eco_touched $name [dict get $::eco_routed $name]
    }
    set kept_boxes [concat {*}[lmap i $kept {lindex $boxes $i}]]
    dict for {other net} $::eco_routed {
      if {[dict exists $repair $other] || [dict exists $finished $other]} continue
      if {[boxes_near $kept_boxes [net_wire_boxes $net] 30 50]} {
        dict set repair $other $net
        incr conflicts
      }
    }
  }
  puts "eco: $conflicts more nets of the first stage come near the kept shapes and are routed again"
  puts "eco: [dict size $repair] nets are routed again: [dict keys $repair]"

  # First pass, on guides widened by 1 um on M2 to M4
  set blockages [block_spots $spots]
  puts "eco: [llength $blockages] blockages hold the other nets' shapes near the markers"
  dict for {name net} $repair {
    widen_lower_guides $net $reach
  }
  set remaining [route_again $repair $::build_dir/$stage.route.drc.rpt]
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  finish_kept_wiring
  set routed_all [dict keys $repair]

  # Second pass, for the nets left at a marker, with the first stage's nets
  # within 2.5 um of it, on guides widened by another 1 um
  lassign [marker_spots $::build_dir/$stage.route.drc.rpt] again spots
  if {[dict size $again]} {
    set wide [expr {round(2.5 * $dbu)}]
    set windows [lmap spot $spots {list [lindex $spot 0] {*}[grow [lrange $spot 1 4] $wide]}]
    dict for {name net} $::eco_routed {
      if {[dict exists $again $name] || [dict exists $finished $name]} continue
      foreach box [net_wire_boxes $net] {
        if {[lsearch -exact [lmap window $windows {overlaps [lrange $box 1 4] [lrange $window 1 4]}] 1] >= 0} {
          dict set again $name $net
          break
        }
      }
    }
    puts "eco: [llength $spots] markers are left between nets, and [dict size $again] nets near them are routed again: [dict keys $again]"
    set blockages [block_spots $spots]
    dict for {name net} $again {
      widen_lower_guides $net $reach
    }
    set remaining [route_again $again $::build_dir/$stage.pass2.route.drc.rpt]
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
    file copy -force $::build_dir/$stage.pass2.route.drc.rpt $::build_dir/$stage.route.drc.rpt
  } else {
    set again {}
  }
  lassign [marker_spots $::build_dir/$stage.route.drc.rpt] left spots
  report_check "no marker left between a routed net and another net" [lmap spot $spots {lrange $spot 0 2}]

  # Both passes' nets
  set stream [open $::build_dir/$stage.routed_nets w]
  foreach name [lsort -unique [concat $routed_all [dict keys $again]]] {
    puts $stream $name
  }
  close $stream
  set open [lmap name $routed_all {expr {[[$block findNet $name] getWire] eq "NULL" ? $name : [continue]}}]
  report_check "every net routed again has a route" $open
  return [expr {[llength $open] > 0 || [llength $spots] > 0}]
}

# ---------------------------------------------------------------------------
# A1's wiring from V4 up on a net that A2 connects anew
#
# The router routes a net whole, so a net that A1 drew above M4 and whose
# pins A2 changes would lose those shapes. Such a net instead keeps A1's
# shapes from V4 up and every lower shape that still leads to one of its
# pins, from A1's DEF. Each V4 via left with nothing below it becomes an
# anchor: the router connects the anchors and the new pins on M2 to M4, as a
# block pin on the via's M4, while a holder net carries the kept shapes and
# the kept pins, held like any other net. Afterwards the kept shapes join the
# routed ones on the net again.

array set a2_kept_nets {}

# Return the routing of a net in a DEF as items:
#   {seg LAYER x1 y1 ext1 x2 y2 ext2}, with "" for a default extension
#   {via LAYER x y VIA}, from LAYER to the via's other layer
#   {rect LAYER x y dx1 dy1 dx2 dy2}
proc def_net_items {def name} {
  set text [exec env A2_NET_NAME=$name awk {/^NETS / {nets = 1} nets && $1 == "-" && $2 == ENVIRON["A2_NET_NAME"] {p = 1} p {print} p && /;[ \t]*$/ {exit}} $def]
  if {$text eq ""} {
    error "eco: no net $name in $def"
  }
  set start [string first "+ ROUTED" $text]
  if {$start < 0} {
    error "eco: net $name has no routing in $def"
  }
  regsub -all {\s+} [string range $text [expr {$start + 8}] end] " " body
  set body [string trim [string trimright [string trim $body] ";"]]
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set items {}
  foreach statement [split [string map {" NEW " "\x01"} " $body "] "\x01"] {
    set tokens [regexp -all -inline {\S+} $statement]
    if {![llength $tokens]} continue
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} {
      error "eco: unreadable routing of $name in $def: $statement"
    }
    set last ""
    set count [llength $tokens]
    for {set index 1} {$index < $count} {incr index} {
      set token [lindex $tokens $index]
      if {$token eq "("} {
        set close [lsearch -exact -start $index $tokens ")"]
        set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
        if {[llength $values] < 2 || [llength $values] > 3 || $close < 0} {
          error "eco: unreadable point of $name in $def: $statement"
        }
        lassign $values x y ext
        if {$x eq "*"} { set x [lindex $last 0] }
        if {$y eq "*"} { set y [lindex $last 1] }
        set point [list $x $y $ext]
        if {$last ne ""} {
          lappend items [list seg $layer {*}$last {*}$point]
        }
        set last $point
        set index $close
      } elseif {$token eq "RECT"} {
        set values [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
        if {[lindex $tokens [expr {$index + 1}]] ne "(" || [lindex $tokens [expr {$index + 6}]] ne ")" || $last eq ""} {
          error "eco: unreadable patch of $name in $def: $statement"
        }
        lappend items [list rect $layer {*}[lrange $last 0 1] {*}$values]
        incr index 6
      } else {
        set via [$tech findVia $token]
        if {$via eq "NULL"} {
          set via [$block findVia $token]
        }
        if {$via eq "NULL" || $last eq ""} {
          error "eco: unreadable routing of $name in $def: $token in $statement"
        }
        lappend items [list via $layer {*}[lrange $last 0 1] $via]
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        if {[$bottom getName] eq [$layer getName]} {
          set layer $top
        } elseif {[$top getName] eq [$layer getName]} {
          set layer $bottom
        } else {
          error "eco: via $token of $name does not reach [$layer getName]"
        }
      }
    }
  }
  return $items
}

# Return the boxes {layer_name x1 y1 x2 y2} that an item draws
proc item_boxes {item} {
  switch [lindex $item 0] {
    seg {
      lassign $item kind layer x1 y1 e1 x2 y2 e2
      set half [expr {[$layer getWidth] / 2}]
      if {$e1 eq ""} { set e1 $half }
      if {$e2 eq ""} { set e2 $half }
      if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $e2 $x1 $y1 $e1] x1 y1 e1 x2 y2 e2
      }
      if {$y1 == $y2} {
        return [list [list [$layer getName] [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y2 + $half}]]]
      }
      if {$x1 != $x2} {
        error "eco: diagonal segment $item"
      }
      return [list [list [$layer getName] [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x2 + $half}] [expr {$y2 + $e2}]]]
    }
    via {
      lassign $item kind layer x y via
      return [lmap box [$via getBoxes] {
        list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
      }]
    }
    rect {
      lassign $item kind layer x y dx1 dy1 dx2 dy2
      return [list [list [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
    }
  }
}

proc item_is_upper {item} {
  foreach box [item_boxes $item] {
    if {[lindex $box 0] in $::a2_upper_layers} {
      return 1
    }
  }
  return 0
}

proc boxes_touch {a b} {
  foreach box_a $a {
    foreach box_b $b {
      if {[lindex $box_a 0] eq [lindex $box_b 0] && [overlaps [lrange $box_a 1 4] [lrange $box_b 1 4]]} {
        return 1
      }
    }
  }
  return 0
}

# Add items to a net's wire, each as a path of its own
proc encode_items {net items} {
  set encoder [odb::dbWireEncoder]
  if {[$net getWire] eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append [$net getWire]
  }
  foreach item $items {
    switch [lindex $item 0] {
      seg {
        lassign $item kind layer x1 y1 e1 x2 y2 e2
        $encoder newPath $layer ROUTED
        if {$e1 eq ""} { $encoder addPoint $x1 $y1 } else { $encoder addPoint $x1 $y1 $e1 }
        if {$e2 eq ""} { $encoder addPoint $x2 $y2 } else { $encoder addPoint $x2 $y2 $e2 }
      }
      via {
        lassign $item kind layer x y via
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        if {[string match "*dbTechVia" $via]} {
          $encoder addTechVia $via
        } else {
          $encoder addVia $via
        }
      }
      rect {
        lassign $item kind layer x y dx1 dy1 dx2 dy2
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
}

# Return the names of the nets in a DEF whose routing draws above M4
proc def_upper_nets {def} {
  set names [exec awk {
    /^NETS / {nets = 1} /^END NETS/ {nets = 0}
    nets && $1 == "-" {name = $2}
    nets && name != "" && ($0 ~ /(ROUTED|NEW) (M5|M6|M7|M8|M9) / || $0 ~ /\) VIA(45|56|67|78|89)/) {print name; name = ""}
  } $def]
  return [split [string trim $names] "\n"]
}

# Set up a net that keeps A1's wiring from V4 up, before it is routed.
# Return {net holder kept_items anchors kept_terms}.
proc keep_upper_wiring {net def} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set name [$net getName]
  set items [def_net_items $def $name]
  set boxes [lmap item $items {item_boxes $item}]
  set count [llength $items]

  # Pins of the net as A2 has it, with their M1 and M2
  set pins {}
  foreach term [$net getITerms] {
    set rects {}
    foreach layer {M1 M2} {
      foreach rect [instance_rects [$term getInst] [[$term getMTerm] getName] $layer] {
        lappend rects [list $layer {*}$rect]
      }
    }
    lappend pins [list $term $rects]
  }

  # Neighbours of each item, and the items on a pin
  for {set i 0} {$i < $count} {incr i} {
    set next($i) {}
    set on_pin($i) 0
    set upper($i) [item_is_upper [lindex $items $i]]
    foreach pin $pins {
      if {[boxes_touch [lindex $boxes $i] [lindex $pin 1]]} {
        set on_pin($i) 1
      }
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[boxes_touch [lindex $boxes $i] [lindex $boxes $j]]} {
        lappend next($i) $j
        lappend next($j) $i
      }
    }
  }

  # Drop each group of lower items that reaches no pin and joins fewer than
  # two upper items, then lower items that lead to no pin, leaves first
  set removed {}
  set seen {}
  for {set i 0} {$i < $count} {incr i} {
    if {$upper($i) || [dict exists $seen $i]} continue
    set members [list $i]
    dict set seen $i 1
    set queue [list $i]
    set pinned 0
    set uppers {}
    while {[llength $queue]} {
      set k [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set pinned [expr {$pinned || $on_pin($k)}]
      foreach j $next($k) {
        if {$upper($j)} {
          dict set uppers $j 1
        } elseif {![dict exists $seen $j]} {
          dict set seen $j 1
          lappend members $j
          lappend queue $j
        }
      }
    }
    if {!$pinned && [dict size $uppers] < 2} {
      foreach k $members {
        dict set removed $k 1
      }
    }
  }
  # A patch (a RECT of the router's, mostly for minimum area or to fill a
  # notch) touches only the shape that it patches, so it stays while that
  # shape stays: dropping the patches of kept shapes left two corner spacing
  # faults on M3 against A1's neighbours (r25, attempt 5)
  set changed 1
  while {$changed} {
    set changed 0
    for {set i 0} {$i < $count} {incr i} {
      if {$upper($i) || $on_pin($i) || [dict exists $removed $i]} continue
      if {[lindex $items $i 0] eq "rect"} continue
      set live [lmap j $next($i) {expr {[dict exists $removed $j] || [lindex $items $j 0] eq "rect" ? [continue] : $j}}]
      if {[llength $live] <= 1} {
        dict set removed $i 1
        set changed 1
      }
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $items $i 0] ne "rect" || $upper($i) || $on_pin($i) || [dict exists $removed $i]} continue
    set live [lmap j $next($i) {expr {[dict exists $removed $j] || [lindex $items $j 0] eq "rect" ? [continue] : $j}}]
    if {![llength $live]} {
      dict set removed $i 1
    }
  }

  # Anchors: kept V4 vias with no kept item below them
  set freed 0
  while {1} {
    set anchors {}
    set kept {}
    for {set i 0} {$i < $count} {incr i} {
      if {[dict exists $removed $i]} continue
      set item [lindex $items $i]
      if {[lindex $item 0] eq "via" && [[[lindex $item 4] getBottomLayer] getName] eq "M4"} {
        set below [lmap j $next($i) {expr {[dict exists $removed $j] || $upper($j) ? [continue] : $j}}]
        if {![llength $below]} {
          lappend anchors $i
          continue
        }
      }
      lappend kept $i
    }
    if {[llength $anchors]} break

    if {!$freed} {
      # A net that only lost pins, such as the tie net of a spare whose input
      # A2 takes, may need no routing: A1's shapes less the branches to the
      # lost pins reach every pin in one piece. It takes those shapes and is
      # not routed again.
      set reached 0
      foreach pin $pins {
        foreach i $kept {
          if {[boxes_touch [lindex $boxes $i] [lindex $pin 1]]} {
            incr reached
            break
          }
        }
      }
      set group [dict create [lindex $kept 0] 1]
      set queue [lrange $kept 0 0]
      while {[llength $queue]} {
        set i [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach j $next($i) {
          if {[dict exists $removed $j] || [dict exists $group $j]} continue
          dict set group $j 1
          lappend queue $j
        }
      }
      if {[llength $kept] && $reached == [llength $pins] && [dict size $group] == [llength $kept]} {
        if {[$net getWire] ne "NULL"} {
          lappend ::eco_m1_before {*}[wire_m1_rects [$net getWire]]
          odb::dbWire_destroy [$net getWire]
        }
        encode_items $net [lmap i $kept {lindex $items $i}]
        lappend ::a2_m1_restored {*}[wire_m1_rects [$net getWire]]
        puts "eco: $name needs no new route: [llength $kept] of its [llength $items] A1 shapes reach its [llength $pins] pins in one piece, and [expr {$count - [llength $kept]}] that led to the pins it lost are left out"
        return [list "" $kept $boxes]
      }
    }

    # Every V4 via leads to kept lower shapes, and the net gains pins. Route
    # again the lower group nearest the new pins, pinless groups first, so
    # that its V4 vias become anchors and A1's shapes from V4 up stay.
    set new_pins {}
    foreach pin $pins {
      set hit 0
      foreach i $kept {
        if {[boxes_touch [lindex $boxes $i] [lindex $pin 1]]} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        lappend new_pins $pin
      }
    }
    set best ""
    set seen {}
    foreach start $kept {
      if {$upper($start) || [dict exists $seen $start]} continue
      set members [list $start]
      dict set seen $start 1
      set queue [list $start]
      set pinned 0
      set vias {}
      while {[llength $queue]} {
        set k [lindex $queue 0]
        set queue [lrange $queue 1 end]
        incr pinned $on_pin($k)
        foreach j $next($k) {
          if {[dict exists $removed $j]} continue
          if {$upper($j)} {
            set item [lindex $items $j]
            if {[lindex $item 0] eq "via" && [[[lindex $item 4] getBottomLayer] getName] eq "M4"} {
              dict set vias $j 1
            }
          } elseif {![dict exists $seen $j]} {
            dict set seen $j 1
            lappend members $j
            lappend queue $j
          }
        }
      }
      if {![dict size $vias]} continue
      set distance 0
      if {[llength $new_pins]} {
        set distance inf
        foreach j [dict keys $vias] {
          lassign [lrange [lindex $items $j] 2 3] x y
          foreach pin $new_pins {
            lassign [lindex $pin 1 0] layer x1 y1 x2 y2
            set d [expr {abs($x - ($x1 + $x2) / 2) + abs($y - ($y1 + $y2) / 2)}]
            set distance [expr {min($distance, $d)}]
          }
        }
      }
      set score [list $pinned $distance]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0 0] ||
          ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
        set best [list $score $members]
      }
    }
    if {$best eq ""} {
      error "eco: $name keeps every A1 shape that reaches a pin, and no lower group below a V4 via is left to route again for its new pins"
    }
    lassign $best score members
    foreach k $members {
      dict set removed $k 1
    }
    incr freed
    puts [format "eco: %s routes again %d of its A1 shapes below V4, with %d pins, %.2f um from its nearest new pin, to free V4 vias as anchors" \
      $name [llength $members] [lindex $score 0] [expr {[lindex $score 1] / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  }

  # Every group of kept items must hold an anchor, so that routing joins
  # them all
  set group {}
  set groups 0
  foreach start [concat $anchors $kept] {
    if {[dict exists $group $start]} continue
    incr groups
    set queue [list $start]
    dict set group $start $groups
    while {[llength $queue]} {
      set i [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach j $next($i) {
        if {[dict exists $removed $j] || [dict exists $group $j]} continue
        dict set group $j $groups
        lappend queue $j
      }
    }
  }
  set anchored [lsort -unique [lmap i $anchors {dict get $group $i}]]
  if {[llength $anchored] != $groups} {
    error "eco: $name keeps [expr {$groups - [llength $anchored]}] groups of A1 shapes with no anchor"
  }

  # Pins that the kept shapes reach move to the holder
  set kept_terms {}
  foreach pin $pins {
    lassign $pin term rects
    foreach i $kept {
      if {[boxes_touch [lindex $boxes $i] $rects]} {
        lappend kept_terms $term
        break
      }
    }
  }
  set holder [odb::dbNet_create $block eco_keep_[llength [array names ::a2_kept_nets]]]
  $holder setSigType SIGNAL
  foreach term $kept_terms {
    with_touch_allowed [$term getInst] {
      $term disconnect
      $term connect $holder
    }
  }
  encode_items $holder [lmap i $kept {lindex $items $i}]

  # Block pins on the anchors' M4
  set bterms {}
  foreach i $anchors {
    set m4 [lsearch -inline -index 0 [lindex $boxes $i] M4]
    set bterm [odb::dbBTerm_create $net eco_anchor[llength $bterms]_[llength [array names ::a2_kept_nets]]]
    $bterm setIoType INOUT
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer M4] {*}[lrange $m4 1 4]
    $bpin setPlacementStatus PLACED
    lappend bterms $bterm
  }
  set ::a2_kept_nets($name) [list $net $holder [lmap i [concat $kept $anchors] {lindex $items $i}] $bterms $kept_terms]
  puts "eco: $name keeps [expr {[llength $kept] + [llength $anchors]}] of its [llength $items] A1 shapes and [llength $kept_terms] pins, and is routed from [llength $anchors] V4 vias to [expr {[llength $pins] - [llength $kept_terms]}] new pins"
  return [list $holder [concat $kept $anchors] $boxes]
}

# Join the kept shapes and pins to each routed net again
proc finish_kept_wiring {} {
  foreach name [array names ::a2_kept_nets] {
    lassign $::a2_kept_nets($name) net holder items bterms kept_terms
    foreach bterm $bterms {
      odb::dbBTerm_destroy $bterm
    }
    foreach term $kept_terms {
      with_touch_allowed [$term getInst] {
        $term disconnect
        $term connect $net
      }
    }
    if {[$holder getWire] ne "NULL"} {
      odb::dbWire_destroy [$holder getWire]
    }
    odb::dbNet_destroy $holder
    encode_items $net $items
    puts "eco: $name takes back its [llength $items] A1 shapes and [llength $kept_terms] pins"
  }
  array unset ::a2_kept_nets
}

# Compare the shapes from V4 up of nets in two DEFs, and return the nets
# whose shapes there differ. Both are read from DEFs, since the wire path
# iterator passes over the router's patches. Only nets that draw above M4 in
# either DEF are compared.
proc upper_shape_changes {a1_def a2_def names} {
  set upper {}
  foreach def [list $a1_def $a2_def] {
    foreach name [def_upper_nets $def] {
      dict set upper $def $name 1
    }
  }
  set changed {}
  foreach name $names {
    set shapes {}
    foreach def [list $a1_def $a2_def] {
      set boxes {}
      if {[dict exists $upper $def $name]} {
        foreach item [def_net_items $def $name] {
          foreach box [item_boxes $item] {
            if {[lindex $box 0] in $::a2_upper_layers} {
              lappend boxes $box
            }
          }
        }
      }
      lappend shapes [lsort -unique $boxes]
    }
    if {[lindex $shapes 0] ne [lindex $shapes 1]} {
      lappend changed $name
    }
  }
  return $changed
}

# The M1 check of A1's stages (eco/lib.tcl), with the via enclosures of a
# net that takes back A1's shapes counted apart: they are A1's own M1, so
# they leave the mask as A1 has it. Every other rectangle that appears or
# goes must lie inside the M1 of the cells, as in A1's check.
set a2_m1_restored {}
rename check_m1 a1_check_m1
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
  set restored [lsort -unique $::a2_m1_restored]
  set differing {}
  set a1_own 0
  foreach rect [lsort -unique [concat $before $after]] {
    if {($rect in $before) == ($rect in $after)} continue
    if {$rect in $after && $rect in $restored} {
      incr a1_own
      continue
    }
    lappend differing $rect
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
  report_check "M1 mask unchanged ([llength $differing] via enclosures moved within their pins, $a1_own of A1 taken back)" $exposed
  return [expr {[llength $exposed] > 0}]
}
