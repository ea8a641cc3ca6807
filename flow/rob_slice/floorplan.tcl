# rob_slice floorplan

source flow/rob_slice/setup.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

# Read the netlist
read_abstracts
read_timing_libs
read_verilog $build_dir/1_synth.v
link_design $design
apply_dont_use
read_sdc flow/rob_slice/func.sdc

# Make a core of 2,983 sites by 450 rows, four rows inside the die. The
# height stacks two banks and their side macros with three gaps of about
# 1.8 um. The width gives 53% utilization with the routed cells of four
# conflict-buffer entries.
set inset 1.08
set core_width [expr {2983 * 0.054}]
set core_height [expr {450 * 0.27}]
set core [list $inset $inset [expr {$inset + $core_width}] [expr {$inset + $core_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $inset}] [expr {$core_height + 2 * $inset}]] \
  -core_area $core
source $platform_dir/openRoad/make_tracks.tcl
lassign $core core_left core_bottom core_right core_top

# Find the bank macros by master name. Banks 0 and 1 form the west column,
# banks 2 and 3 the east one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [macro_size fakeram7_64x256] data_width data_height
lassign [macro_size fakeram7_64x21] side_width side_height
set data_macros {}
set side_macros {}
foreach inst [$block getInsts] {
  if {![regexp {banks\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} continue
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { dict set data_macros $bank [$inst getName] }
    fakeram7_64x21  { dict set side_macros $bank [$inst getName] }
  }
}
if {[dict size $data_macros] != 4 || [dict size $side_macros] != 4} {
  error "floorplan: expected four banks of fakeram7_64x256 and fakeram7_64x21"
}

# Snap to the M4 tracks, which run every 48 nm from the die origin, so that
# the macro pins sit on them
proc on_m4_track {y} {
  return [expr {round($y / 0.048) * 0.048}]
}

# Stack each column from the south: a bank, its side macro, the next bank's
# side macro, the next bank. Pin edges face the logic column, so the west
# column is mirrored (MY).
set gap [expr {($core_height - 2 * $data_height - 2 * $side_height) / 3}]
set columns [dict create \
  west [list 0 1 MY $core_left [expr {$core_left + $data_width}]] \
  east [list 2 3 R0 [expr {$core_right - $data_width}] [expr {$core_right - $data_width}]]]
dict for {side column} $columns {
  lassign $column south_bank north_bank orientation data_x pin_edge
  set side_x [expr {$side eq "west" ? $pin_edge - $side_width : $pin_edge}]
  set south_y [on_m4_track [expr {$core_bottom + 0.024}]]
  set side_south_y [on_m4_track [expr {$south_y + $data_height + $gap}]]
  set side_north_y [on_m4_track [expr {$side_south_y + $side_height + $gap}]]
  set north_y [on_m4_track [expr {$core_top - $data_height - 0.024}]]
  place_macro -macro_name [dict get $data_macros $south_bank] -location [list $data_x $south_y] -orientation $orientation
  place_macro -macro_name [dict get $side_macros $south_bank] -location [list $side_x $side_south_y] -orientation $orientation
  place_macro -macro_name [dict get $side_macros $north_bank] -location [list $side_x $side_north_y] -orientation $orientation
  place_macro -macro_name [dict get $data_macros $north_bank] -location [list $data_x $north_y] -orientation $orientation
  dict set pockets $side [list $side_x $side_south_y [expr {$side_north_y + $side_height}]]
}

# Cut the rows around the macros for the keep-out, and insert taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_[asap7_vt_tag [lindex $vt_list 0]] \
  -endcap_master TAPCELL_ASAP7_75t_[asap7_vt_tag [lindex $vt_list 0]] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap in scan flops
swap_scan_flops scan_en

# Keep the tie cells that the RTL instantiates for a metal change
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && [string match *.u_cell [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Return data enters on the west edge and releases leave on the east, over
# the macro columns on M6, in lane order from the south with each lane's
# mask bit before its data
set west_pins {}
set east_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend west_pins "ret_mask\[$lane\]"
  lappend east_pins "rel_mask\[$lane\]"
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend west_pins "ret_data\[$bit\]"
    lappend east_pins "rel_data\[$bit\]"
  }
  if {$lane == 3} {
    lappend east_pins rel_error
  }
}
place_edge_pins $west_pins west M6 $core_bottom $core_top $strap_m6
place_edge_pins $east_pins east M6 $core_bottom $core_top $strap_m6

# Commands, status, clock, reset and scan sit on the south edge across the
# logic column. The write side (scan, accept, inject, drain, reset) takes the
# west half, the read side and status the east half, and the clock the middle.
proc port_names {pattern} {
  return [lsort -dictionary [lmap term [get_ports $pattern] {get_full_name $term}]]
}
set logic_left [expr {$core_left + $data_width + $macro_halo}]
set logic_right [expr {$core_right - $data_width - $macro_halo}]
set middle [expr {($logic_left + $logic_right) / 2}]
set write_pins [concat [port_names scan_in*] [port_names scan_out*] scan_en \
  [port_names cmd_acc_*] [port_names cmd_inject_*] [port_names cmd_drain_*] rst_n]
set read_pins [concat [port_names cmd_read_*] cmd_correct_enable [port_names sts_*]]
#
# Keep these pins on the M5 tracks that lie under one of the top's M7
# tracks, so that the top drops onto each pin by a straight via stack. A
# stack between two M7 tracks needs an M6 jog inside the slice, which the
# slice's own M6 blocks.
place_edge_pins $write_pins south M5 $logic_left [expr {$middle - 1}] $strap_m5 $top_m7_grid
place_edge_pins $read_pins south M5 [expr {$middle + 1}] $logic_right $strap_m5 $top_m7_grid
place_edge_pins clk south M5 [expr {$middle - 0.5}] [expr {$middle + 0.5}] $strap_m5 $top_m7_grid

# Every port must have a place
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[llength [$term getBPins]] == 0} {
    error "floorplan: port [$term getName] has no place"
  }
}

# Mark spare clusters over the logic column and in the pocket behind each
# pair of side macros. A grid reach of 26 um leaves 4 um for the spread of a
# cluster, so that no cell is more than 30 um from a spare.
set reach 26
set points [spare_grid [list $logic_left $core_bottom $logic_right $core_top] $reach]
dict for {side pocket} $pockets {
  lassign $pocket side_x pocket_bottom pocket_top
  if {$side eq "west"} {
    set box [list $core_left $pocket_bottom [expr {$side_x - $macro_halo}] $pocket_top]
  } else {
    set box [list [expr {$side_x + $side_width + $macro_halo}] $pocket_bottom $core_right $pocket_top]
  }
  lappend points {*}[spare_grid $box $reach]
}
save_spare_clusters $points

save_stage 2_floorplan
