# bluegill_rob floorplan

source flow/bluegill_rob/setup.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/hier.tcl

# Read the netlist with the slice abstract
read_top_abstracts
read_verilog $build_dir/1_synth.v
link_design $design

# Swap in scan flops
swap_scan_flops scan_en

# Size the die from the slice abstract and the top's cells: eight slices in
# one column, channels of 37 rows (9.99 um) inside each half, strips of 40
# sites (2.16 um) west and east, and a central band between slices 3 and 4
# that holds the top's cells at half its area, but is never under 96 rows
# (25.92 um). The core stops one row inside the south and north edges, so
# that the end rails of the strips lie inside the die and get their vias,
# and has one row to spare at the north, where place_macro moves the slices
# up by as much as one M6 pitch to bring their pins onto tracks. It also
# stops one site inside the west and east edges, or pdngen turns the rail
# ends on the die edge into M1 and M2 supply pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set slice_master [[ord::get_db] findMaster $slice_master_name]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set slice_rows [expr {int(ceil($slice_height / $row_height - 0.001))}]
set channel_rows 37
set strip_width [expr {40 * $site_width}]
set die_width [expr {ceil(($slice_width + 2 * $strip_width) / $site_width - 0.001) * $site_width}]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set band_rows [expr {max(96, int(ceil($cell_area / (0.5 * $die_width) / $row_height)))}]
set die_rows [expr {8 * $slice_rows + 6 * $channel_rows + $band_rows + 3}]
set die_height [expr {$die_rows * $row_height}]
puts [format "flow: %.0f um2 of top cells, band of %d rows (%.2f um)" $cell_area $band_rows [expr {$band_rows * $row_height}]]
puts [format "flow: slice %.2f by %.2f um, die %.2f by %.2f um" $slice_width $slice_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $site_width $row_height [expr {$die_width - $site_width}] [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Shift the M7 tracks by 4 nm, so that every fourth M5 track of a slice
# placed 2.16 um from the west edge lies under one. The slices put their
# command, clock and scan pins on those tracks, and the top then drops onto
# each pin by a straight via stack instead of an M6 jog inside the slice.
set m7_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M7]]
odb::dbTrackGrid_destroy $m7_grid
make_tracks M7 -x_offset 0.012 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# Stack the slices from the south. The lower four are mirrored (MX) and the
# upper four upright, so that every command edge faces the band.
set slices [slice_instances]
if {[llength $slices] != 8} {
  error "floorplan: expected eight instances of $slice_master_name, found [llength $slices]"
}
set band_bottom [expr {(1 + 4 * $slice_rows + 3 * $channel_rows) * $row_height}]
set band_top [expr {$band_bottom + $band_rows * $row_height}]
foreach slice $slices index {0 1 2 3 4 5 6 7} {
  if {$index < 4} {
    set bottom_row [expr {1 + $index * ($slice_rows + $channel_rows)}]
    set orientation MX
  } else {
    set bottom_row [expr {1 + 4 * $slice_rows + 3 * $channel_rows + $band_rows + ($index - 4) * ($slice_rows + $channel_rows)}]
    set orientation R0
  }
  place_macro -macro_name [$slice getName] -location [list $strip_width [expr {$bottom_row * $row_height}]] \
    -orientation $orientation
  $slice setPlacementStatus FIRM
  set box [$slice getBBox]
  puts [format "flow: %s %s at %.3f %.3f" [$slice getName] $orientation [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Cut the rows over the slices and insert taps. A keep-out of one row above
# and below each slice keeps the top's rails off the slice obstructions.
set tap_master TAPCELL_ASAP7_75t_[asap7_vt_tag [lindex $vt_list 0]]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [expr {4 * $site_width}] -halo_width_y $row_height

# Keep the kit cells that the RTL instantiates
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name] || ([string match TIE* $master_name] && [string match *.u_cell [$inst getName]])} {
    $inst setDoNotTouch 1
  }
}

# Hold the top's own cells in the band, where the plan puts its logic. The
# slices fill nine tenths of the die, and the placer, left free, pushes
# cells over them and diverges (GPL-0305). The region is inclusive, so port
# buffers and repeaters that come later may go to the strips and channels.
set band_region [odb::dbRegion_create $block band]
$band_region setRegionType INCLUSIVE
set lower_box [[lindex $slices 3] getBBox]
set upper_box [[lindex $slices 4] getBBox]
set halo [expr {round($row_height * $dbu)}]
set core [$block getCoreArea]
odb::dbBox_create $band_region [$core xMin] [expr {[$lower_box yMax] + $halo}] \
  [$core xMax] [expr {[$upper_box yMin] - $halo}]
set band_group [odb::dbGroup_create $band_region band_logic]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  $band_group addInst $inst
}
puts "flow: [llength [$band_group getInsts]] cells held in the band"

# Put each slice's return bits on the west edge and its release bits on the
# east edge, on the M6 track of the slice pin that each one reaches
foreach slice $slices {
  set box [$slice getBBox]
  set lower [expr {[$box yMin] / double($dbu)}]
  set upper [expr {[$box yMax] / double($dbu)}]
  set west_pins {}
  set east_pins {}
  foreach term [$slice getITerms] {
    set net [$term getNet]
    if {$net eq "NULL"} continue
    foreach port [$net getBTerms] {
      switch -glob [$port getName] {
        ret_* { lappend west_pins [$port getName] }
        rel_* { lappend east_pins [$port getName] }
      }
    }
  }
  place_facing_pins $west_pins west M6 $lower $upper
  place_facing_pins $east_pins east M6 $lower $upper
}

# The band takes the rest. West, from the south: the lower slices' chains,
# the return tag and handshake with the top's chains, the upper slices'
# chains. East, from the south: the register port with its clock and reset,
# the release tag, the main clock and reset in the middle, the sequencer.
proc port_names {pattern} {
  return [lsort -dictionary [lmap term [get_ports $pattern] {get_full_name $term}]]
}
proc scan_pins {first last} {
  set pins {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend pins "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return $pins
}
set west_band [concat [scan_pins 0 15] scan_en ret_valid ret_ready [port_names ret_wave*] \
  [port_names ret_slot*] [port_names ret_format*] [scan_pins 32 34] [scan_pins 16 31]]
set east_band [concat [port_names cfg_*] clk_cfg rst_cfg_n rel_valid [port_names rel_wave*] \
  [port_names rel_slot*] clk rst_n [port_names seq_*]]
place_spread_pins $west_band west {M4 M6} $band_bottom $band_top
place_spread_pins $east_band east {M4 M6} $band_bottom $band_top

# Every port must have a place
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[llength [$term getBPins]] == 0} {
    error "floorplan: port [$term getName] has no place"
  }
}

save_stage 2_floorplan
