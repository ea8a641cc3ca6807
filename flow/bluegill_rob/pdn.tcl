# bluegill_rob power grid

source flow/bluegill_rob/setup.tcl
source flow/lib/flow.tcl
source flow/lib/hier.tcl
read_db $build_dir/2_floorplan.odb

# Join every supply pin, the slices' included, to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Space the M7 pairs so that one pair sits in the middle of each 2.16 um
# strip, 16 pitches apart, since the strip rows have no other way up. Their
# via stacks block some of the M6 tracks on which the port bits cross the
# strips, which the detailed router works around. M3 pairs fed only at the
# strip ends were tried instead and dropped 14.6% (r13).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strip_width 2.16
set strap_width 0.288
set strap_spacing 0.384
set strap_pitch [expr {($die_width - $strip_width) / 16}]
set strap_offset [expr {($strip_width - $strap_width - $strap_spacing) / 2 - $core_left}]
puts [format "flow: M7 pairs every %.3f um from %.3f um" $strap_pitch $strap_offset]

# Rails on M1 and M2 in the rows of the band, channels and strips, and M7
# straps over the whole die as the block's supply pins. No strap goes above
# M7, the top's last routing layer.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid top -layers {M1 M2}

# Space the V6 cuts 80 nm apart in every via array, because pdngen's own
# 34 nm gap breaks the deck's 45 nm V6 spacing
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08}

# Drop from the M7 straps onto the slices' M6 supply straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master_name
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# Every supply net must reach every instance
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
