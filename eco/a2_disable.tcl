# Revision A2 stall disable

source flow/bluegill_rob/setup.tcl
source flow/lib/flow.tcl
source flow/lib/hier.tcl
source eco/lib.tcl
source eco/a2_lib.tcl

set source_dir $::env(ECO_SOURCE_DIR)
set stage a2_disable
set started [clock milliseconds]

# Load A1's final top and record its layout
load_routed_top $source_dir/8_final.odb $source_dir/8_final.spef
report_eco_timing A1
set snapshot [layout_snapshot]
index_registers
index_spares
set used_before [count_used_spares]
set ::a2_moved_pins {}
index_shapes
start_lower_route
set block [ord::get_db_block]

# Find the executed write, the CONTROL address decode (address 1) and the
# execute condition, over the address, write, request, acknowledge and
# reset registers
set addresses [register_vector request_address]
set control_registers [concat $addresses [lmap name {request_write u_regs.request_seen acknowledge top_rst_n} {
  register_instance $name
}]]
set width [llength $control_registers]
set all [expr {(1 << (1 << $width)) - 1}]
set leaves {}
foreach inst $control_registers {
  dict set leaves [[register_output $inst] getName] [leaf_table [dict size $leaves] $width]
}
lassign [lmap inst [lrange $control_registers end-3 end] {dict get $leaves [[register_output $inst] getName]}] \
  write_n seen_n acknowledge_n reset_n
set execute_value [expr {($seen_n ^ $all) & $acknowledge_n & ($reset_n ^ $all)}]
set control_value $all
foreach inst $addresses bit {0 1 2 3 4 5} {
  set address_n [dict get $leaves [[register_output $inst] getName]]
  set control_value [expr {$control_value & ($bit == 0 ? $address_n ^ $all : $address_n)}]
}
set write_value [expr {$execute_value & ($write_n ^ $all)}]
set roots [lmap name {release_enable correct_enable} {[[register_instance $name] findITerm D] getNet}]
foreach inst [register_vector read_data] {
  lappend roots [[$inst findITerm D] getNet]
}
set candidates [fanin_nets $roots 7]
set read_flop [register_instance {read_data[2]}]
set register_point [instance_centre $read_flop]

# Pick one net of each function and polarity, drawing nothing above M4
# where one exists
proc find_function {label candidates leaves all value polarity point} {
  set found {}
  foreach match [equivalent_nets $candidates $leaves $all $value] {
    lassign $match net match_polarity
    if {$match_polarity == $polarity} {
      lappend found $net
    }
  }
  if {![llength $found]} {
    error "eco: no net of the register block carries the [expr {$polarity ? {} : {complement of the }}]$label"
  }
  set net [lower_net [lsort -unique $found] $point]
  puts [format "eco: net %s carries the %s%s, %.1f um away%s" [$net getName] [expr {$polarity ? {} : {complement of the }}] \
    $label [distance [instance_centre [net_driver $net]] $point] \
    [expr {[llength [upper_layers $net]] ? " (draws on [join [upper_layers $net] {, }])" : ""}]]
  return $net
}
lappend candidates {*}[fanout_nets [lmap inst $control_registers {register_output $inst}] 4]
set write [find_function "executed write" $candidates $leaves $all $write_value 1 $register_point]
set control_n [find_function "CONTROL address decode" $candidates $leaves $all $control_value 0 $register_point]
set execute [find_function "execute condition" $candidates $leaves $all $execute_value 1 $register_point]

# Claim the bit's flop in the register cluster. It holds the bit, so that
# its output carries the complement.
set disable_flop [spare_flop u_regs.stall_disable $register_point]
set disable_n [register_output $disable_flop]
set disable_point [instance_centre $disable_flop]

# Load bit 2 of the write data on the strobe, clear it in reset. The data
# bit is taken from a copy that carries its true value.
set data2 [lower_net [lmap copy [buffered_copies [register_output [register_instance {request_data[2]}]]] {
  if {[lindex $copy 1] != 0} continue
  lindex $copy 0
}] $disable_point]
set reset [lower_net [lmap copy [buffered_copies [register_output [register_instance top_rst_n]]] {
  if {[lindex $copy 1] != 1} continue
  lindex $copy 0
}] $disable_point]
set control [spare_gate u_regs.control_address INVx1 $disable_point [list A $control_n]]
set strobe_n [spare_gate u_regs.control_write_n NAND2x1 $disable_point [list A $write B $control]]
set strobe [spare_gate u_regs.control_write INVx1 $disable_point [list A $strobe_n]]
set disable_held [spare_gate u_regs.stall_disable_held INVx1 $disable_point [list A $disable_n]]
set held_n [spare_gate u_regs.stall_disable_held_n AOI22x1 $disable_point \
  [list A1 $strobe A2 $data2 B1 $strobe_n B2 $disable_held]]
set disable_next [spare_gate u_regs.stall_disable_next NOR2x1 $disable_point [list A $held_n B $reset]]
connect_flop $disable_flop $disable_next

# Read the bit back in CONTROL[2]: A1 reads 0 there, so the bit is ORed
# into the read register's next state on a read of CONTROL
set read_next [[$read_flop findITerm D] getNet]
set read_select [spare_gate u_regs.control_read2 NOR2x1 $register_point [list A $control_n B $disable_n]]
set read_next_a2 [spare_gate u_regs.read_data2_next AO22x1 $register_point \
  [list A1 $read_next A2 $read_next B1 $execute B2 $read_select]]
move_input $read_flop D $read_next_a2

# Hold the count and the stall flag clear while the bit is 1. The stall
# flop holds the complement of the flag, so its next value is forced high.
proc flop_of {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: A1 left no net $net_name"
  }
  set flops [lmap term [net_loads $net] {
    if {![[[$term getInst] getMaster] isSequential] || [[$term getMTerm] getName] ne "D"} continue
    $term getInst
  }]
  if {[llength $flops] != 1} {
    error "eco: $net_name drives [llength $flops] flop D pins"
  }
  return [lindex $flops 0]
}
set stall_flop [flop_of u_pick.stall_next_n]
set count_flops [lmap bit {0 1 2} {flop_of u_pick.nonempty_count_next$bit}]
set pick_point [mean_centre [concat $count_flops [list $stall_flop]]]

# Drive the crossing to the pick cluster from a spare buffer. Without one
# the flop's QN drove all 132 um and the far loads saw 0.60 ns of slew at
# SS against 0.32 ns (r24). The QN of an SDFHx1 has about twice the output
# resistance of a BUFx2 (11.4 and 5.8 ps of output slew per fF at SS in the
# kit's tables), so the buffer is the free BUFx2 nearest the point a third
# of the way from the flop, and the flop drives that third.
set buffer_point [lmap from $disable_point to $pick_point {expr {$from + ($to - $from) / 3.0}}]
set disable_far_n [spare_gate u_pick.stall_disable_n BUFx2 $buffer_point [list A $disable_n]]
set disable [spare_gate u_pick.stall_disable INVx1 $pick_point [list A $disable_far_n]]
foreach flop $count_flops bit {0 1 2} {
  set next [[$flop findITerm D] getNet]
  set gated [spare_gate u_pick.nonempty_count_clear$bit AO22x1 $pick_point [list A1 $next A2 $disable_far_n]]
  move_input $flop D $gated
}
set stall_next_n [[$stall_flop findITerm D] getNet]
set stall_gated [spare_gate u_pick.stall_clear NOR2x1 $pick_point [list A $stall_next_n B $disable]]
set stall_gated_n [spare_gate u_pick.stall_clear_n INVx1 $pick_point [list A $stall_gated]]
move_input $stall_flop D $stall_gated_n
report_gates
if {[llength $::eco_gates] > 30} {
  error "eco: [llength $::eco_gates] spare cells for the stall disable, more than 30"
}
set buffer_at [instance_centre [net_driver $disable_far_n]]
puts [format "eco: the bit crosses %.1f um from (%.1f, %.1f) to (%.1f, %.1f) um, through the buffer at (%.1f, %.1f) um, %.1f um from the flop" \
  [distance $disable_point $pick_point] {*}$disable_point {*}$pick_point {*}$buffer_at [distance $disable_point $buffer_at]]

# Prove the new next-state logic over every value of its inputs: the bit's
# flop against the patched RTL over the strobe's registers, the data bit and
# itself, and the gated flops over their A1 next states and the bit
array unset ::eco_tables
set mismatches {}
set inputs [concat [lmap inst $control_registers {register_output $inst}] \
  [list [register_output [register_instance {request_data[2]}]] $disable_n]]
set width [llength $inputs]
set all [expr {(1 << (1 << $width)) - 1}]
set leaves {}
foreach net $inputs {
  dict set leaves [$net getName] [leaf_table [dict size $leaves] $width]
}
lassign [lmap net [lrange $inputs end-5 end] {dict get $leaves [$net getName]}] \
  write_n seen_n acknowledge_n reset_n data2_n_value disable_n_value
set execute_value [expr {($seen_n ^ $all) & $acknowledge_n & ($reset_n ^ $all)}]
set control_value $all
foreach net [lrange $inputs 0 5] bit {0 1 2 3 4 5} {
  set address_n [dict get $leaves [$net getName]]
  set control_value [expr {$control_value & ($bit == 0 ? $address_n ^ $all : $address_n)}]
}
set strobe_value [expr {$execute_value & ($write_n ^ $all) & $control_value}]
set expected [expr {($reset_n ^ $all) & (($strobe_value & ($data2_n_value ^ $all)) |
  (($strobe_value ^ $all) & ($disable_n_value ^ $all)))}]
if {[net_table [[$disable_flop findITerm D] getNet] $leaves $all] != $expected} {
  lappend mismatches [$disable_flop getName]
}

array unset ::eco_tables
set inputs [concat [lmap inst $control_registers {register_output $inst}] [list $read_next $disable_n]]
set width [llength $inputs]
set all [expr {(1 << (1 << $width)) - 1}]
set leaves {}
foreach net $inputs {
  dict set leaves [$net getName] [leaf_table [dict size $leaves] $width]
}
lassign [lmap net [lrange $inputs end-5 end] {dict get $leaves [$net getName]}] \
  write_n seen_n acknowledge_n reset_n read_value disable_n_value
set execute_value [expr {($seen_n ^ $all) & $acknowledge_n & ($reset_n ^ $all)}]
set control_value $all
foreach net [lrange $inputs 0 5] bit {0 1 2 3 4 5} {
  set address_n [dict get $leaves [$net getName]]
  set control_value [expr {$control_value & ($bit == 0 ? $address_n ^ $all : $address_n)}]
}
set expected [expr {$read_value | ($execute_value & $control_value & ($disable_n_value ^ $all))}]
if {[net_table [[$read_flop findITerm D] getNet] $leaves $all] != $expected} {
  lappend mismatches [$read_flop getName]
}

array unset ::eco_tables
set inputs [list $disable_n]
foreach flop [concat $count_flops [list $stall_flop]] {
  lappend inputs [$block findNet [dict get $::a2_moved_pins [$flop getName]/D]]
}
set width [llength $inputs]
set all [expr {(1 << (1 << $width)) - 1}]
set leaves {}
foreach net $inputs {
  dict set leaves [$net getName] [leaf_table [dict size $leaves] $width]
}
set disable_n_value [dict get $leaves [$disable_n getName]]
foreach flop $count_flops {
  set old [dict get $::a2_moved_pins [$flop getName]/D]
  if {[net_table [[$flop findITerm D] getNet] $leaves $all] != ([dict get $leaves $old] & $disable_n_value)} {
    lappend mismatches [$flop getName]
  }
}
set old [dict get $::a2_moved_pins [$stall_flop getName]/D]
if {[net_table [[$stall_flop findITerm D] getNet] $leaves $all] != ([dict get $leaves $old] | ($disable_n_value ^ $all))} {
  lappend mismatches [$stall_flop getName]
}
report_check "stall disable next-state logic equals the patched RTL over every input value" $mismatches
if {[llength $mismatches]} {
  error "eco: the stall disable logic differs from the patched RTL"
}

# Set the identifier's revision field to A2: find the loads of each
# revision bit by the read register that they reach, and move each load
# whose tie has the wrong value onto the nearest revision tie of the right
# value
set revision 0xA2
set ties {}
set loads_of {}
foreach bit {0 1 2 3 4 5 6 7} {
  set tie [tie_instance u_regs.g_revision\[$bit\].u_tie]
  set output [[lindex [lmap term [$tie getITerms] {
    if {![$term isOutputSignal]} continue
    set term
  }] 0] getNet]
  lappend ties [list $output [string match TIEHI* [[$tie getMaster] getName]] $tie]
  foreach term [net_loads $output] {
    set reached [lsearch -all -inline -regexp [reached_registers [$term getInst] 8] {^read_data\[[0-7]\]$}]
    if {[llength $reached] != 1} {
      error "eco: revision load [[$term getInst] getName] reaches [llength $reached] read registers of the field"
    }
    regexp {\[([0-7])\]} [lindex $reached 0] -> field_bit
    dict lappend loads_of $field_bit $term
  }
}
foreach bit {0 1 2 3 4 5 6 7} {
  if {![dict exists $loads_of $bit]} {
    error "eco: no load of revision bit $bit"
  }
  set wanted [expr {($revision >> $bit) & 1}]
  foreach term [dict get $loads_of $bit] {
    set value [string match TIEHI* [[[net_driver [$term getNet]] getMaster] getName]]
    if {$value == $wanted} continue
    set point [instance_centre [$term getInst]]
    set source ""
    foreach tie $ties {
      lassign $tie output tie_value
      if {$tie_value != $wanted} continue
      set gap [distance [instance_centre [net_driver $output]] $point]
      if {$source eq "" || $gap < $source_gap} {
        set source $output
        set source_gap $gap
      }
    }
    rewire_input [$term getInst] [[$term getMTerm] getName] $source
    puts "eco: revision bit $bit now reads $wanted from [$source getName], [format %.1f $source_gap] um away"
  }
}

# Check that every load of the revision field reads its A2 value
array unset ::eco_tables
set wrong {}
dict for {bit terms} $loads_of {
  foreach term $terms {
    if {[net_table [$term getNet] {} 1] != (($revision >> $bit) & 1)} {
      lappend wrong "[[$term getInst] getName] bit $bit"
    }
  }
}
report_check "revision field reads [format 0x%02X $revision]" $wrong
if {[llength $wrong]} {
  error "eco: the revision field is wrong"
}

# Record which touched nets A1 drew above M4
set upper_before {}
dict for {name net} $::eco_touched {
  dict set upper_before $name [upper_layers $net]
}

# Route the touched nets on M2 to M4 and check the layout
route_touched_nets $build_dir/$stage.route.drc.rpt
set failures [check_routing $build_dir/$stage.route.drc.rpt]
incr failures [check_moved_pins $snapshot]
incr failures [check_layout $snapshot]
if {[count_used_spares] - $used_before != [llength $::eco_gates]} {
  incr failures
  puts "eco: FAIL the spares in use grew by other than the [llength $::eco_gates] claimed"
}
report_upper_nets $upper_before

# Write the stage and time the new paths and A1's stall path at SS
write_eco_stage $stage
refresh_tie_constants
report_eco_timing A2
set stall_slack [worst_path_slack -from [get_cells [$stall_flop getName]] -path_delay max -corner $slow_corner]
puts [format "eco: A1 stall path from %s, worst setup slack %.1f ps at %s" [$stall_flop getName] $stall_slack $slow_corner]
if {$stall_slack < 50} {
  incr failures
  puts "eco: FAIL the stall path keeps less than 50 ps"
}
set disable_slack [worst_path_slack -from [get_cells [$disable_flop getName]] -path_delay max -corner $slow_corner]
puts [format "eco: stall disable path from %s, worst setup slack %.1f ps at %s" [$disable_flop getName] $disable_slack $slow_corner]
if {$disable_slack < 50} {
  incr failures
  puts "eco: FAIL the stall disable path keeps less than 50 ps"
}

# The slew of every pin on the nets built or routed again, largest over SS
# and FF, against the kit's 320 ps limit
set slow [change_slews 320]
report_check "slew of the nets built or routed again within 320 ps" $slow
if {[llength $slow]} {
  incr failures
}
report_checks -path_delay max -from [get_cells [$disable_flop getName]] -corner $slow_corner \
  -format full_clock_expanded -fields {slew cap input_pins fanout}
foreach flop [concat [list $disable_flop $read_flop $stall_flop] $count_flops] {
  puts [format "eco: %s/D setup slack %.1f ps at %s, hold slack %.1f ps at %s" [$flop getName] \
    [worst_path_slack -to [get_pins [$flop getName]/D] -path_delay max -corner $slow_corner] $slow_corner \
    [worst_path_slack -to [get_pins [$flop getName]/D] -path_delay min -corner $fast_corner] $fast_corner]
}
puts [format "eco: %s done in %.1f s with %d failed checks" $stage \
  [expr {([clock milliseconds] - $started) / 1000.0}] $failures]
if {$failures} {
  error "eco: $failures checks failed"
}
