include = "signoff/bluegill_rob.limits.toml"
design = "$design"
patience = 3

# The design description, the patched sources, the A1 database that the
# change starts from and the A2 stage. A trial run names its own folders
# with -D.
[vars]
design = "eco/bluegill_rob_a2.json"
sources = "build/a2"
a1 = "build/bluegill_rob_a1"
a2 = "build/bluegill_rob_a2"

[files]
synth = "$a2/1_synth.v"
odb = "$a2/8_final.odb"
gds = "$a2/8_final.gds"

# Revision A2 is a metal-only change of A1's final database: no cell is
# added, moved or resized, the clock tree keeps its cells and sinks, and the
# pins, the outline and every layer below V1 stay as they are. M5 to M7 and
# the cuts from V4 up stay as they are too, so that A1's masks from M5 up
# are used again.
[frozen]
start = "$a1/8_final.odb"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline"]
layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "the A2 change is built from spare cells left by A1 and rewired through V1 to M4, so that only the masks from V1 to M4 are made again; the check counts a new or removed V1 via as an M1 object, since its M1 enclosure is an M1 shape, and every such via below keeps its enclosure inside its pin's M1, which the stage's M1 check confirms, so the M1 mask does not change; scripts/gds_xor.py checks the M1 mask against A0 and the layers from V4 up against A1"

# The nets whose V1 vias A2 adds or removes, with each via's place. A new
# via connects a pin of a rerouted net or a spare input, and a removed one
# is left from a moved via or a tie whose loads moved. Written by
# scripts/frozen_vias.py from the DEFs of A1 and A2 (r28).
except = [
  "_01800_",  # VIA12 new at 142.317 536.535, removed at 142.317 536.715
  "_01896_",  # VIA12 new at 143.181 534.951, removed at 143.181 535.059
  "_02711_",  # VIA12 new at 145.827 539.001
  "_07969_",  # VIA12 new at 26.379 537.453, removed at 26.379 537.417
  "_08059_",  # VIA12 new at 21.843 535.329, removed at 21.843 535.221
  "_08207_",  # VIA12 new at 25.353 533.871, removed at 25.353 533.979
  "_08265_",  # VIA12 new at 23.193 538.767, removed at 23.193 538.803
  "_11911_",  # VIA12 new at 103.329 540.225, removed at 103.329 540.189
  "_12721_",  # VIA12 new at 145.935 539.037
  "_12832_",  # VIA12 new at 148.149 531.171, new at 148.797 531.243, removed at 148.149 531.279, removed at 148.797 531.279
  "_12879_",  # VIA12 new at 161.325 533.097, removed at 161.325 533.133
  "_13704_",  # VIA12 new at 102.735 537.993, removed at 102.357 538.029
  "net9241",  # VIA12 new at 102.141 537.921, removed at 102.141 537.993
  "scan_chain33_36",  # VIA12 new at 22.329 538.029, removed at 22.329 537.921
  "spare_band0_low1",  # VIA12 new at 21.573 537.381, removed at 21.573 537.453
  "spare_band2_low1",  # VIA12 new at 104.517 538.803, removed at 104.517 538.767
  "spare_band3_low0",  # VIA12 removed at 145.827 539.073, removed at 145.935 539.073
  "spare_pick_low1",  # VIA12 removed at 23.463 532.593
  "u_pick.nonempty_count_clear0",  # VIA12 new at 23.247 531.945
  "u_pick.nonempty_count_clear1",  # VIA12 new at 23.787 532.521
  "u_pick.nonempty_count_clear2",  # VIA12 new at 22.815 538.461
  "u_pick.stall_clear",  # VIA12 new at 23.949 529.515
  "u_pick.stall_clear_n",  # VIA12 new at 25.245 532.215
  "u_pick.stall_disable",  # VIA12 new at 24.651 532.755
  "u_pick.stall_disable_n",  # VIA12 new at 23.463 532.521, new at 102.735 538.965
  "u_regs.control_address",  # VIA12 new at 147.339 539.505
  "u_regs.control_read2",  # VIA12 new at 147.393 539.775
  "u_regs.control_write",  # VIA12 new at 146.529 536.535
  "u_regs.control_write_n",  # VIA12 new at 146.853 536.841
  "u_regs.g_revision\\[1\\].u_tie.tie",  # VIA12 removed at 147.717 534.915
  "u_regs.read_data2_next",  # VIA12 new at 146.151 538.965
  "u_regs.stall_disable_held",  # VIA12 new at 145.287 537.885
  "u_regs.stall_disable_held_n",  # VIA12 new at 147.069 537.147
  "u_regs.stall_disable_next",  # VIA12 new at 147.177 536.841
]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the change stages route again or cut to their driver, as
# a2_final reports them, no clock net among them: 214 in r28
[[goal]]
figure = "nets_rerouted"
max = 214

[[mode]]
name = "func"
sdc = ["flow/bluegill_rob/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bluegill_rob/shift.sdc"]

# Scan chain ends sit at the west of the band, budgeted like the return tag
# in shift; in functional operation they are held or not observed
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

# Shift mode keeps the functional port delays, far inside its 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]

# Hardened partition, eight copies, unchanged from A0
[[macro]]
name = "rob_slice"
lef = "build/rob_slice_views/rob_slice.lef"
gds = "build/rob_slice/8_final.gds"
lib = { slow = "build/rob_slice_views/rob_slice_SS.lib", typical = "build/rob_slice_views/rob_slice_TT.lib", fast = "build/rob_slice_views/rob_slice_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["$sources/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["$sources/tb/models/fakeram7_64x21.sv"]

# Scan flops, chains and their ports are made in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "SDFH flops are swapped in and stitched after synthesis"

# INJECT, the widest writable register, has no field in bits 29:26
[[allow]]
what = "unread_input"
names = ["cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]"]
reason = "bits 29:26 of the register write data fall on no field of any register (INJECT leaves them reserved), so nothing reads them"

# Register port: a four-phase handshake between clk_cfg and clk
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge", "request"]
reason = "the request (clk_cfg) and the acknowledge (clk) each enter a two-stage synchronizer of their own"

[[crossing]]
scheme = "qualified"
from = ["request_address", "request_data", "request_write"]
reason = "held by the clk_cfg side from the request until the acknowledge, and taken in the clk domain only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["read_data"]
to = ["cfg_rdata"]
reason = "held in the clk domain until the synchronized acknowledge has been seen, and taken into cfg_rdata on it"

# Resets, asserted asynchronously
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_clk_sync.first_stage"]
reason = "enters only its two-stage synchronizer in the clk domain"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_reset.u_cfg_sync.first_stage"]
reason = "enters only its two-stage synchronizer in the clk_cfg domain"
