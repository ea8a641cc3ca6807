# bluegill_rob placement

source flow/bluegill_rob/setup.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/hier.tcl
load_top_stage 3_pdn flow/bluegill_rob/func.sdc

# Place the band's cells for timing. The placer's congestion estimate
# counts every net that crosses a slice against M7 alone and marks two
# thirds of the die as overflowing, so routability mode would only inflate
# cells; it is left off. Timing mode keeps none of its trial repeaters,
# which would belong to no region and land over the slices.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.65 -pad_left 1 -pad_right 1

# Add spare clusters in the band, channels and strips
source flow/bluegill_rob/spares.tcl

# Stitch the top's chains by location, two on clk and one on clk_cfg, the
# band's spare flops included
stitch_clock_chains clk scan_in scan_out {32 33} 10.8
stitch_clock_chains clk_cfg scan_in scan_out {34} 10.8

# Buffer the ports in the strips and at the band, and repair slew and load.
# Wires are cut at 130 um, about one slice pitch, so that the command and
# scan nets to the far slices get a repeater in each channel that they pass.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -max_wire_length 130
connect_supplies
report_stage 4_global_place
save_stage 4_global_place

# Legalize, repair setup on the legal placement, and legalize again.
# Repeaters on the command nets to the far slices are put over the slices,
# up to 62 um from the nearest channel row, so the legalizer may move a
# cell 70 um up or down.
hold_in_band
detailed_placement -max_displacement {40 70}
estimate_parasitics -placement
repair_timing -setup
hold_in_band
detailed_placement -max_displacement {40 70}
connect_supplies
check_placement -verbose
estimate_parasitics -placement
report_stage 5_place

# Report the pick and the return tag
report_pick_and_tag $build_dir/5_place.paths.rpt

save_stage 5_place
