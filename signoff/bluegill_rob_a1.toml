include = "signoff/bluegill_rob.limits.toml"
design = "eco/bluegill_rob_a1.json"
patience = 3

[[macro]]
name = "fakeram7_64x256"
model = ["build/a1/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["build/a1/tb/models/fakeram7_64x21.sv"]

# Scan flops, chains and their ports are made in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "SDFH flops are swapped in and stitched after synthesis"
