# bluegill_rob clock tree

source flow/bluegill_rob/setup.tcl
source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/lib/hier.tcl
load_top_stage 5_place flow/bluegill_rob/func.sdc
set_propagated_clock [all_clocks]

# The trunk runs on M7 over the slices, so its wires are estimated there
set_wire_rc -clock -layer M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The trunk, taps and pads are SLVT to keep the slice pins early within the
# insertion cap; they are a few dozen cells against the 32% SLVT limit.
set clock_tag [asap7_vt_tag [lindex $vt_list 0]]
set trunk_master BUFx16f_ASAP7_75t_SL
set tap_master BUFx12f_ASAP7_75t_SL
set pad_master BUFx4_ASAP7_75t_SL

# Create a clock buffer at a point (um) on the given input net and return
# its output net
proc add_clock_buffer {name master_name point input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  lassign $point x y
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Return the mean clock arrival (ps) at a pin at one corner
proc pin_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $arrival clk $corner] * 1e12}]
}

# Geometry: the band, the die centre line and the gap between each pair of
# stacked slices
set band [lindex [[$block findRegion band] getBoundaries] 0]
set band_low [expr {[$band yMin] / double($dbu)}]
set band_high [expr {[$band yMax] / double($dbu)}]
set band_middle [expr {($band_low + $band_high) / 2}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set west_x [expr {$centre_x - 30}]
set east_x [expr {$centre_x + 30}]
set slices [slice_instances]
proc gap_middle {lower upper} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([[$lower getBBox] yMax] + [[$upper getBBox] yMin]) / 2.0 / $dbu}]
}

# Split the clock's loads into the slice clock pins and the band's registers
set clock_net [[$block findBTerm $clock_port] getNet]
set slice_pins {}
set band_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $slice_master_name} {
    dict set slice_pins [[$iterm getInst] getName] $iterm
  } else {
    lappend band_pins $iterm
  }
}
foreach iterm [concat [dict values $slice_pins] $band_pins] {
  $iterm disconnect
}
puts "clock: [dict size $slice_pins] slice clock pins and [llength $band_pins] band registers on $clock_port"

# Root buffer at the centre of the band, fed from the east port
set root [add_clock_buffer clk_root $trunk_master [list $centre_x $band_middle] $clock_net]

# North and south trunks on M7: one buffer in each channel that the trunk
# passes, each driving the next channel and the tap of the slice whose
# clock pin faces that channel
set trunk_nodes [dict create u_slice4 $root u_slice3 $root]
set north $root
set south $root
for {set step 1} {$step <= 3} {incr step} {
  set upper [lindex $slices [expr {4 + $step}]]
  set lower [lindex $slices [expr {3 - $step}]]
  set north [add_clock_buffer clk_trunk_n$step $trunk_master \
    [list $centre_x [gap_middle [lindex $slices [expr {3 + $step}]] $upper]] $north]
  set south [add_clock_buffer clk_trunk_s$step $trunk_master \
    [list $centre_x [gap_middle $lower [lindex $slices [expr {4 - $step}]]]] $south]
  dict set trunk_nodes [$upper getName] $north
  dict set trunk_nodes [$lower getName] $south
}

# Pad each inner slice's tap with buffers that alternate 30 um west and
# east of the centre line, so that each stage drives about 60 um of wire and
# its delay follows the corners partly as the trunk's wire does. Then a tap buffer just outside each slice clock pin drives
# it.
set pad_nets [dict create]
set tap_nets [dict create]
dict for {slice_name iterm} $slice_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set slice_box [[$iterm getInst] getBBox]
  set outward [expr {abs($pin_y - [$slice_box yMin]) < abs($pin_y - [$slice_box yMax]) ? -3.0 : 3.0}]
  set pin_point [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + $outward}]]
  dict set pad_nets $slice_name [list [dict get $trunk_nodes $slice_name]]
  set tap [add_clock_buffer clk_tap_$slice_name $tap_master $pin_point [dict get $trunk_nodes $slice_name]]
  $iterm connect $tap
  dict set tap_nets $slice_name $tap
}
estimate_parasitics -placement

# Pad each inner tap, one stage at a time, until its pin is within half a
# stage of the latest pin at the slow corner. The latest pin is taken before
# any padding, so the target never moves.
proc pad_slice {slice_name} {
  upvar #0 pad_nets pad_nets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tap [$block findInst clk_tap_$slice_name]
  set tap_input [$tap findITerm A]
  set input_net [$tap_input getNet]
  set stages [llength [dict get $pad_nets $slice_name]]
  set x [expr {$stages % 2 ? $::east_x : $::west_x}]
  lassign [$tap getLocation] tap_x tap_y
  $tap_input disconnect
  set output [add_clock_buffer clk_pad_${slice_name}_$stages $::pad_master \
    [list $x [expr {$tap_y / double($dbu)}]] $input_net]
  $tap_input connect $output
  dict lappend pad_nets $slice_name $output
}
set latest 0
foreach slice_name [dict keys $slice_pins] {
  set latest [expr {max($latest, [pin_arrival $slice_name/clk $slow_corner])}]
}
foreach slice_name [dict keys $slice_pins] {
  set arrival [pin_arrival $slice_name/clk $slow_corner]
  set stage_delay 0
  while {$latest - $arrival > max(8, $stage_delay / 2) && [llength [dict get $pad_nets $slice_name]] < 16} {
    pad_slice $slice_name
    estimate_parasitics -placement
    set padded [pin_arrival $slice_name/clk $slow_corner]
    set stage_delay [expr {$padded - $arrival}]
    set arrival $padded
  }
}
foreach corner $corners {
  set arrivals [lmap slice_name [dict keys $slice_pins] {pin_arrival $slice_name/clk $corner}]
  puts [format "clock: slice pins at %s from %.1f to %.1f ps, spread %.1f ps" $corner \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}
dict for {slice_name nets} $pad_nets {
  puts "clock: $slice_name tap behind [expr {[llength $nets] - 1}] pad stages"
}

# The band's registers hang on a tree of their own below a band root
set band_root [add_clock_buffer clk_band_root $trunk_master [list $centre_x $band_middle] $root]
foreach iterm $band_pins {
  $iterm connect $band_root
}
clock_tree_synthesis -clk_nets [list [$band_root getName] clk_cfg] \
  -buf_list [lmap size {4 8 12} {format BUFx%d_ASAP7_75t_%s $size $clock_tag}] \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 \
  -dont_use_dummy_load
estimate_parasitics -placement

# Delay the band's tree until its registers meet the slices' registers: the
# mean slice pin arrival plus the routed slice's own mean latency, which its
# final view of the corner records. Pad stages alternate across the band.
proc slice_latency {corner} {
  set file [open $::slice_view_dir/${::slice_master_name}_$corner.latency]
  set value [string trim [read $file]]
  close $file
  return $value
}
proc band_target {corner} {
  set arrivals [lmap slice_name [dict keys $::slice_pins] {pin_arrival $slice_name/clk $corner}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + [slice_latency $corner]}]
}
set ::clock_tree_built 1
set band_input [[$block findInst clk_band_root] findITerm A]
for {set stage 0} {$stage < 24} {incr stage} {
  set short [expr {[band_target $slow_corner] - [mean_clock_arrival clk $slow_corner]}]
  if {$short < 12} break
  set feed [$band_input getNet]
  $band_input disconnect
  set x [expr {$stage % 2 ? $west_x : $east_x}]
  $band_input connect [add_clock_buffer clk_pad_band_$stage $pad_master [list $x $band_middle] $feed]
  estimate_parasitics -placement
}
foreach corner $corners {
  puts [format "clock: band registers at %s have a mean of %.1f ps against %.1f ps at the slices' registers" \
    $corner [mean_clock_arrival clk $corner] [band_target $corner]]
}
connect_supplies

# Time with the built tree. The SDC is read again so that the port budgets
# count from the mean clock arrival at the registers.
read_sdc flow/bluegill_rob/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree clk

# Repair setup, then hold, with scan_en free as in placement
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin 10
repair_hold_by_mode scan_en 8 2
hold_in_band
detailed_placement -max_displacement {40 70}
connect_supplies
check_placement -verbose
estimate_parasitics -placement

report_stage 6_cts
save_stage 6_cts
