include = "signoff/rob_slice.limits.toml"
design = "designs/rob_slice.json"

[files]
synth = "build/rob_slice/1_synth.v"
odb = "build/rob_slice/8_final.odb"
gds = "build/rob_slice/8_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rob_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rob_slice/shift.sdc"]

# Port budgets taken from the top floorplan, as derived in the functional SDC
[[timing.port]]
name = "ret_*"
input_ns = [0.0, 0.630]

[[timing.port]]
name = "cmd_*"
input_ns = [0.0, 0.650]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.150]

[[timing.port]]
name = "rel_*"
output_ns = [0.0, 0.510]

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 0.630]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.650]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.630]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv"]

# Scan flops, chains and their ports are made in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "SDFH flops are swapped in and stitched after synthesis"
