# rob_slice setup

source flow/lib/asap7.tcl
set design rob_slice

# Threshold voltages, of which the first gives the flops, ties and added cells.
# ABC maps for delay across all three and keeps SLVT well under 32% of cells.
set vt_list {LVT RVT SLVT}

# Corners: slow for setup and synthesis, fast for hold
set slow_corner SS
set fast_corner FF
set corners [list $slow_corner $fast_corner]

# Macros, read where the platform keeps them
set macros {fakeram7_64x256 fakeram7_64x21}

# Cells kept out of mapping and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Main clock in ps, as in the functional SDC
set clock_port clk
set clock_period 1176

# Routing layers of a partition
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# Supply straps, shared by the grid and by pin placement (um, from the core origin)
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 2.7}

# M7 tracks of the top over the command edge: the top places every slice
# 2.16 um from its west edge and offsets its M7 tracks by 12 nm
set top_m7_grid {shift 2.16 pitch 0.064 offset 0.012}

# Taps and macro keep-outs
set tap_distance 25
set macro_halo 1.08

# Placement, with a low density that spreads the bank crossbar
set place_density 0.5
set spare_tag [asap7_vt_tag [lindex $vt_list 0]]
