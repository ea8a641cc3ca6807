# bluegill_rob timing views

# Clocks. The clock ports get no driving cell, because the timing model
# would count that cell's delay into every arc of the view.
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

# Port drivers of the other inputs, and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports {clk clk_cfg}]]
set_load 5 [all_outputs]
