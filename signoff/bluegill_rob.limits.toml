# Bluegill-ROB top level: limits from the specification
kind = "block"
kit = "asap7"

# Planned 12,000 cells of its own; the ceiling is twice that
cells = 24000

[timing]
max_delay_ns = 1.176

# Main clock in functional mode: 850 MHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Register port clock, asynchronous
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Return channel, west
[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Release channel, east
[[timing.port]]
name = "rel_*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Sequencer, mid-east
[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Register port, mid-east, on clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Clocks, resets and scan ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Block pins: the top routes to M7 and is fed over its M7 straps
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Half of the block's 3% static drop budget
[limits]
ir_drop_pct = 1.5

# Sustained workload: at least 0.85 beats released per cycle
[[goal]]
figure = "bench_releases_per_kcycle"
min = 850

# Outline ceiling: eight slices at 53% utilization with at most six
# conflict-buffer entries, six channels and the band, rounded up by 1%
[[goal]]
figure = "die_area_um2"
max = 184500
