# Revision A2 route repair

source flow/bluegill_rob/setup.tcl
source flow/lib/flow.tcl
source flow/lib/hier.tcl
source eco/lib.tcl
source eco/a2_lib.tcl
source eco/a2_repair_lib.tcl

set source_dir $::env(ECO_SOURCE_DIR)
set stage a2_repair
set started [clock milliseconds]

# Load the stall disable stage and record its layout
load_routed_top $source_dir/a2_disable.odb $source_dir/a2_disable.spef
report_eco_timing "A2 stall disable"
set snapshot [layout_snapshot]
index_registers
index_spares
set used_before [count_used_spares]
set ::a2_moved_pins {}
index_shapes
set ::max_routing_layer M4
set ::min_clock_layer M3

# Take the nets that the first stage routed, with their guides
set ::eco_routed {}
set stream [open $source_dir/a2_disable.routed_nets]
foreach name [split [string trim [read $stream]] "\n"] {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name of the first stage"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    dict set ::eco_routed $name $net
  }
}
close $stream
set ::eco_driver_only {}
set ::eco_m1_before {}
set ::eco_pins_before {}
puts "eco: [dict size $::eco_routed] nets routed by the first stage"

# Route again the nets that the first stage left touching another net, and
# the nets that A1 drew above M4 from A1's shapes there
set upper_before {}
dict for {name net} $::eco_routed {
  dict set upper_before $name [upper_layers $net]
}
set failures [repair_markers $source_dir/a2_disable.route.drc.rpt $stage $::env(ECO_A1_DEF)]
if {![file exists $build_dir/$stage.route.drc.rpt]} {
  set stream [open $build_dir/$stage.routed_nets w]
  close $stream
  set stream [open $build_dir/$stage.route.drc.rpt w]
  close $stream
}
incr failures [check_layout $snapshot]
if {[count_used_spares] != $used_before} {
  incr failures
  puts "eco: FAIL the spares in use changed"
}
report_upper_nets $upper_before

# Write the stage and time the new paths and A1's stall path at SS
write_eco_stage $stage

# The masks from V4 up are A1's: compare those shapes of every net that
# either A2 stage routed with A1's, both read from DEFs
set names {}
foreach file [list $source_dir/a2_disable.routed_nets $build_dir/$stage.routed_nets] {
  set stream [open $file]
  lappend names {*}[split [string trim [read $stream]] "\n"]
  close $stream
}
set changed [upper_shape_changes $::env(ECO_A1_DEF) $build_dir/$stage.def [lsort -unique $names]]
report_check "shapes from V4 up equal A1's on the [llength [lsort -unique $names]] nets that A2 routed" $changed
incr failures [expr {[llength $changed] > 0}]
refresh_tie_constants
report_eco_timing A2
foreach {label net_name} {"A1 stall path" u_pick.stall_clear_n "stall disable path" u_regs.stall_disable_next} {
  set flop [lindex [lmap term [net_loads [[ord::get_db_block] findNet $net_name]] {$term getInst}] 0]
  set slack [worst_path_slack -from [get_cells [$flop getName]] -path_delay max -corner $slow_corner]
  puts [format "eco: %s from %s, worst setup slack %.1f ps at %s" $label [$flop getName] $slack $slow_corner]
  if {$slack < 50} {
    incr failures
    puts "eco: FAIL the $label keeps less than 50 ps"
  }
}
puts [format "eco: %s done in %.1f s with %d failed checks" $stage \
  [expr {([clock milliseconds] - $started) / 1000.0}] $failures]
if {$failures} {
  error "eco: $failures checks failed"
}
