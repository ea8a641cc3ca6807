# Revision A1 route repair

source flow/bluegill_rob/setup.tcl
source flow/lib/flow.tcl
source flow/lib/hier.tcl
source eco/lib.tcl
source eco/a2_lib.tcl
source eco/a2_repair_lib.tcl

set source_dir $::env(ECO_SOURCE_DIR)
set stage a1_repair
set started [clock milliseconds]

# Load the top with both changes and record its layout
load_routed_top $source_dir/a1_ras.odb $source_dir/a1_ras.spef
report_eco_timing "A1 changes"
set snapshot [layout_snapshot]
index_registers
index_spares
set used_before [count_used_spares]
set ::a2_moved_pins {}
index_shapes

# Take the nets that the change stages routed, with their guides
set ::eco_routed {}
foreach file [list $source_dir/a1_stall.routed_nets $source_dir/a1_ras.routed_nets] {
  set stream [open $file]
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name of the change stages"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      dict set ::eco_routed $name $net
    }
  }
  close $stream
}
set ::eco_driver_only {}
set ::eco_m1_before {}
set ::eco_pins_before {}
set ::eco_touched {}
puts "eco: [dict size $::eco_routed] nets routed by the change stages"

# Check the routing rules over the routed nets' extent on a written
# database, with every net's wires as they stand. The change stages'
# routers judged held shapes only as blockages, and the pin vias were
# placed after routing. The check runs in a session of its own, since the
# detailed router of this session keeps the pins that it first read.
proc check_routed_area {database report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area ""
  dict for {name net} $::eco_routed {
    foreach box [net_wire_boxes $net] {
      lassign $box layer x1 y1 x2 y2
      if {$area eq ""} {
        set area [list $x1 $y1 $x2 $y2]
      } else {
        lassign $area ax1 ay1 ax2 ay2
        set area [list [expr {min($ax1, $x1)}] [expr {min($ay1, $y1)}] [expr {max($ax2, $x2)}] [expr {max($ay2, $y2)}]]
      }
    }
  }
  set area [grow $area [expr {round(2.0 * $dbu)}]]
  set start [clock milliseconds]
  file delete -force $report
  exec env CHECK_DATABASE=$database CHECK_AREA=$area CHECK_REPORT=$report \
    openroad -exit -no_init -threads $::env(NUM_CORES) eco/a1_check.tcl > [file rootname $report].log 2>@1
  if {![file exists $report]} {
    error "eco: the rule check wrote no report $report"
  }
  puts [format "eco: checked the rules of %s in (%.1f, %.1f) to (%.1f, %.1f) um in %.1f s" [file tail $database] \
    {*}[lmap value $area {expr {$value / double($dbu)}}] [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Return the markers of a rule check that a routed net can mend: any marker
# between two nets, and a minimum area or width of one routed net. A
# spacing or line-end marker of one net alone also stands on the A0
# database, where sign-off finds none, so it is left out.
proc repairable_markers {report} {
  set markers {}
  foreach marker [read_markers $report] {
    lassign $marker kind nets
    set routed [lmap name $nets {expr {[dict exists $::eco_routed $name] ? $name : [continue]}}]
    if {![llength $routed]} continue
    if {[llength $nets] >= 2 || $kind in {"Min Area" "Min Width" "Short"}} {
      lappend markers $marker
    }
  }
  return $markers
}

# Return the spots {layer x1 y1 x2 y2 others} of markers, and the nets to
# route again there: the routed nets within a reach (dbu) of a spot, and
# the other signal nets at a marker, so that both nets of a short or a
# spacing marker find room. A clock or supply net stays as it is.
proc repair_spots {markers reach} {
  set block [ord::get_db_block]
  set repair {}
  set spots {}
  set windows {}
  foreach marker $markers {
    lassign $marker kind nets layer x1 y1 x2 y2
    set others {}
    foreach name $nets {
      set net [$block findNet $name]
      if {[dict exists $::eco_routed $name]} {
        dict set repair $name [dict get $::eco_routed $name]
      } elseif {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial] &&
          [llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        dict set repair $name $net
        dict set ::eco_routed $name $net
        puts "eco: $name, held beside a marker, is routed again with it"
      } else {
        lappend others $name
      }
    }
    lappend spots [list $layer $x1 $y1 $x2 $y2 $others]
    lappend windows [grow [list $x1 $y1 $x2 $y2] $reach]
  }
  dict for {name net} $::eco_routed {
    if {[dict exists $repair $name]} continue
    foreach box [net_wire_boxes $net] {
      if {[lsearch -exact [lmap window $windows {overlaps [lrange $box 1 4] $window}] 1] >= 0} {
        dict set repair $name $net
        break
      }
    }
  }
  return [list $repair $spots]
}

proc report_markers {markers} {
  foreach marker [lrange $markers 0 19] {
    lassign $marker kind nets layer x1 y1
    puts [format "eco:   %s %s on %s at (%.3f, %.3f)" $kind [join $nets { and }] $layer \
      [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
  }
}

# Route again the routed nets at each marker, and those within 1 um of it,
# on guides widened by 1 um on M2 to M4, with the other nets' shapes at the
# spot held as blockages; then those left at a marker with the routed nets
# within 2.5 um, on guides widened by another 1 um
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set routed_again {}
set database $source_dir/a1_ras.odb
set pass 0
foreach reach {1.0 2.5} {
  incr pass
  check_routed_area $database $build_dir/$stage.check$pass.rpt
  set markers [repairable_markers $build_dir/$stage.check$pass.rpt]
  puts "eco: pass $pass, [llength $markers] markers at the routed nets"
  report_markers $markers
  if {![llength $markers]} break
  lassign [repair_spots $markers [expr {round($reach * $dbu)}]] repair spots
  puts "eco: pass $pass routes again [dict size $repair] nets: [dict keys $repair]"
  set blockages [block_spots $spots]
  puts "eco: [llength $blockages] blockages hold the other nets' shapes near the markers"
  dict for {name net} $repair {
    widen_lower_guides $net [expr {round(1.0 * $dbu)}]
  }
  route_again $repair $build_dir/$stage.pass$pass.route.drc.rpt
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  lappend routed_again {*}[dict keys $repair]
  set database $build_dir/$stage.pass$pass.odb
  write_db $database
}
if {[llength $markers]} {
  check_routed_area $database $build_dir/$stage.check.rpt
  set left [repairable_markers $build_dir/$stage.check.rpt]
} else {
  set left {}
}
report_markers $left
report_check "no marker left between a routed net and another net, nor of area or width" \
  [lmap marker $left {lrange $marker 0 2}]
set failures [expr {[llength $left] > 0}]

# List the nets routed again, and check the layout
set routed_again [lsort -unique $routed_again]
set stream [open $build_dir/$stage.routed_nets w]
foreach name $routed_again {
  puts $stream $name
}
close $stream
puts "eco: [llength $routed_again] nets routed again by the repair, listed in $stage.routed_nets"
set open [lmap name $routed_again {expr {[[[ord::get_db_block] findNet $name] getWire] eq "NULL" ? $name : [continue]}}]
report_check "every net routed again has a route" $open
incr failures [expr {[llength $open] > 0}]
incr failures [check_layout $snapshot]
if {[count_used_spares] != $used_before} {
  incr failures
  puts "eco: FAIL the spares in use changed"
}

# Write the stage and time it at both corners
write_eco_stage $stage
refresh_tie_constants
report_eco_timing A1
puts [format "eco: %s done in %.1f s with %d failed checks" $stage \
  [expr {([clock milliseconds] - $started) / 1000.0}] $failures]
if {$failures} {
  error "eco: $failures checks failed"
}
