# Lane-slice partition: limits from the specification
kind = "block"
kit = "asap7"

# Planned 20,000 cells; the ceiling is twice that
cells = 40000

[timing]
max_delay_ns = 1.176

# Main clock in functional mode: 850 MHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Partitions route to M6, and their supply pins are M6 straps
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Half of the block's 3% static drop budget
[limits]
ir_drop_pct = 1.5

# Macro power stated by the specification
[power]
macro_mw.fakeram7_64x256 = 1.8
macro_mw.fakeram7_64x21 = 0.2

# Outline ceiling: 53% utilization with at most six conflict-buffer
# entries, spares included, rounded up by 1%
[[goal]]
figure = "die_area_um2"
max = 20600
