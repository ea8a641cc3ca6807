# rob_slice ECO on the routed database

source flow/rob_slice/setup.tcl
source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/lib/eco.tcl
load_clocked_stage 7_route flow/rob_slice/func.sdc
read_spef $build_dir/7_route.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Move the drivers of pins within 10 ps of the slew limit on the extracted
# wires to SLVT. Routing estimates left a few pins just over the limit, and a
# threshold swap needs no new wire, where a larger cell or a buffer would
# send the whole slice through detailed routing again.
set slew_limit 320
set pins [slow_pins $slew_limit 10]
puts "eco: [llength $pins] pins within 10 ps of the $slew_limit ps slew limit"
puts "eco: [swap_drivers_to_slvt $pins] drivers moved to SLVT"

# Report what is left, and the timing after the swaps
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage 7_eco
report_worst_slack -min -digits 1
save_stage 7_eco
