include = "signoff/bluegill_rob.limits.toml"
design = "$design"
patience = 3

# The design description, the patched sources, the A0 database that the
# change starts from and the A1 stages. A trial run names its own folders
# with -D.
[vars]
design = "eco/bluegill_rob_a1.json"
sources = "build/a1"
a0 = "build/bluegill_rob"
a1 = "build/bluegill_rob_a1"

[files]
synth = "$a1/1_synth.v"
odb = "$a1/8_final.odb"
gds = "$a1/8_final.gds"

# Revision A1 is a metal-only change of A0's final database: no cell is
# added, moved or resized, the clock tree keeps its cells and sinks, and the
# pins, the outline and every layer below V1 stay as they are
[frozen]
start = "$a0/8_final.odb"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline"]
layers = ["M1"]
reason = "both A1 changes are built from A0's spare cells and rewired through V1 and above, so that only the metal masks from V1 up are made again; the check counts a new or removed V1 via as an M1 object, since its M1 enclosure is an M1 shape, and every such via below keeps its enclosure inside its pin's M1, which the stages' M1 check confirms, so the M1 mask does not change; scripts/gds_xor.py checks the M1 mask"

# The nets whose V1 vias A1 adds or removes, with each via's place. A new via
# connects a pin of a rerouted net or a spare input, and a removed one is
# left from a moved via or a tie whose loads moved. Written by
# scripts/frozen_vias.py from the DEFs of A0 and A1 (r22).
except = [
  "_00064_",  # VIA12 new at 115.209 537.687, removed at 115.209 537.723
  "_00462_",  # VIA12 new at 61.101 541.467, removed at 61.101 541.503
  "_00839_",  # VIA12 new at 62.829 537.723, removed at 62.829 537.759
  "_00840_",  # VIA12 new at 62.451 540.459, removed at 62.451 540.423
  "_01473_",  # VIA12 new at 24.921 538.533, removed at 24.921 538.497
  "_01775_",  # VIA12 new at 132.489 529.245, removed at 132.489 529.389
  "_01835_",  # VIA12 new at 143.721 536.139, removed at 143.721 536.031
  "_01997_",  # VIA12 new at 145.449 525.771, removed at 145.449 525.807
  "_02476_",  # VIA12 new at 55.161 539.379, removed at 55.161 539.343
  "_05642_",  # VIA12 new at 138.861 540.927, removed at 138.861 540.999
  "_07125_",  # VIA12 new at 24.975 538.461, new at 26.001 530.937, removed at 24.975 538.533, removed at 26.001 531.009
  "_07140_",  # VIA12 new at 22.059 528.975, removed at 22.059 529.047
  "_07145_",  # VIA12 new at 22.221 531.243, removed at 22.221 531.207
  "_07199_",  # VIA12 new at 45.765 528.039, removed at 45.765 527.931
  "_07589_",  # VIA12 new at 47.439 537.687, removed at 47.439 537.723
  "_07769_",  # VIA12 new at 25.947 530.973, removed at 25.947 530.937
  "_07807_",  # VIA12 new at 26.055 531.009, removed at 26.055 530.973
  "_08076_",  # VIA12 new at 74.547 540.387, removed at 74.817 540.387
  "_08188_",  # VIA12 new at 27.297 536.679, removed at 27.297 536.643
  "_08334_",  # VIA12 new at 28.701 537.111, removed at 28.701 537.183
  "_08348_",  # VIA12 new at 22.869 537.111, removed at 22.869 537.219
  "_08673_",  # VIA12 new at 0.945 530.703, removed at 0.945 530.739
  "_08721_",  # VIA12 new at 31.617 530.667, removed at 31.617 530.703
  "_11743_",  # VIA12 new at 137.781 533.673, removed at 137.781 533.637
  "_12163_",  # VIA12 new at 138.753 529.587, removed at 138.753 529.551
  "_12385_",  # VIA12 new at 51.273 542.547, new at 51.813 541.575, new at 61.155 543.087, removed at 51.273 542.619, removed at 51.813 541.467, removed at 61.155 543.051
  "_12816_",  # VIA12 new at 58.617 539.001, new at 97.227 541.809, new at 135.729 539.271, removed at 58.617 539.073, removed at 97.227 541.701, removed at 135.729 539.379
  "_12821_",  # VIA12 new at 67.203 539.541, removed at 67.041 539.613
  "_12823_",  # VIA12 new at 58.185 540.387, removed at 58.185 540.423
  "_12851_",  # VIA12 new at 57.645 542.241, removed at 57.645 542.313
  "_12854_",  # VIA12 new at 54.405 544.203, removed at 54.405 544.167
  "_13026_",  # VIA12 new at 153.981 529.281, removed at 153.981 529.353
  "_13206_",  # VIA12 new at 146.475 538.497
  "_13645_",  # VIA12 new at 153.225 543.321, removed at 153.225 543.357
  "_15328_",  # VIA12 new at 151.335 542.781, removed at 151.335 542.889
  "inject_bit_b\\[1\\]",  # VIA12 new at 72.981 533.061, removed at 72.981 533.205
  "scan_chain32_658",  # VIA12 new at 145.341 528.705
  "scan_chain33_19",  # VIA12 new at 63.153 537.111
  "scan_chain33_21",  # VIA12 new at 46.413 528.741
  "spare_band1_low1",  # VIA12 removed at 64.989 538.803
  "spare_band1_low3",  # VIA12 removed at 63.153 537.183
  "spare_band3_low1",  # VIA12 removed at 146.475 538.533
  "spare_pick_low2",  # VIA12 removed at 23.193 529.659
  "u_pick.count_keep",  # VIA12 new at 25.569 530.595
  "u_pick.count_keep_n",  # VIA12 new at 64.017 539.811
  "u_pick.entry_merge0",  # VIA12 new at 65.313 538.695
  "u_pick.entry_pair0",  # VIA12 new at 64.395 536.265, new at 64.989 538.731
  "u_pick.entry_pair2",  # VIA12 new at 65.691 538.425
  "u_pick.entry_pair4",  # VIA12 new at 63.801 536.571
  "u_pick.nonempty_count_full",  # VIA12 new at 23.463 529.515
  "u_pick.nonempty_count_low",  # VIA12 new at 23.679 528.975
  "u_pick.nonempty_count_low_n",  # VIA12 new at 23.193 529.515, new at 25.191 531.405
  "u_pick.nonempty_count_next0",  # VIA12 new at 63.477 537.075
  "u_pick.nonempty_count_next1",  # VIA12 new at 24.867 531.945
  "u_pick.nonempty_count_next2",  # VIA12 new at 25.839 531.675
  "u_pick.nonempty_count_sum1",  # VIA12 new at 62.667 538.497
  "u_pick.nonempty_count_sum2_n",  # VIA12 new at 22.869 531.135
  "u_pick.stall",  # VIA12 removed at 46.413 528.885
  "u_pick.stall_next_n",  # VIA12 new at 24.921 531.171
  "u_regs.g_revision\\[0\\].u_tie.tie",  # VIA12 removed at 146.853 529.281
  "u_regs.g_revision\\[7\\].u_tie.tie",  # VIA12 new at 146.853 529.245
  "u_regs.request_data8",  # VIA12 new at 147.609 535.995
  "u_regs.u_uncorrectable_tie.tie",  # VIA12 removed at 145.341 528.741
  "u_regs.uncorrectable_held_n",  # VIA12 new at 147.501 537.651
  "u_regs.uncorrectable_keep",  # VIA12 new at 148.365 536.607
  "u_regs.uncorrectable_next_n",  # VIA12 new at 146.745 538.425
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

# The nets that the two change stages route again or cut to their driver,
# the union of their lists as a1_final reports it, no clock net among them:
# 476 in r22
[[goal]]
figure = "nets_rerouted"
max = 476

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
