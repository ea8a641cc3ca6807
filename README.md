# Bluegill-ROB

Bluegill-ROB is the memory-ordering scoreboard and in-order return buffer of
one GPU compute unit. It takes 2,048-bit load returns from the memory
pipeline in any order, stores them by ring slot, and releases them to the
register file in each wave's program order, one beat a cycle. It also keeps
the per-wave counters of outstanding memory and export operations and wakes
waves whose wait is satisfied. It is built in ASAP7 at 850 MHz as one hard
macro: eight identical lane-slice partitions (`rob_slice`, each with four
64x256 banks and their 64x21 check memories) in one column, and a shared top
(`bluegill_rob`) in a central band.

<img src="runs/pictures/bluegill_rob.png" alt="Routed top: eight slices in a column with their macros and cells, the band in the middle, and slices 3 and 4 enlarged" width="640">

The full-height pictures of both levels are in `runs/pictures/`.

The documents are in `doc/`: the specification, the interface (ports,
registers and every collision rule), the partition's ports, integration
notes and the design-review table. Run records are in `runs/`.

## State

Revisions A0, A1 and A2 are signed off: release 1.2 (below). A2 adds
CONTROL[2] STALL_DISABLE as a second metal-only change on A1's database
(`doc/specification.rst`, Revision A2) and reuses A1's masks from V4 up.

The figures come from two runs:

- r24 (`runs/r24_signoff_run.rst`): one `make signoff` from an empty
  `build/` in a fresh clone with an empty home folder, 4 h 37 min, which
  built every level of A0, A1 and A2 and gave SIGNOFF PASS on `rob_slice`,
  `bluegill_rob` and `bluegill_rob_a1` (28, 29 and 30 checks; `lock` was
  not applicable in the clone). Its A0 and A1 products are byte for byte
  r22's, the run of release 1.1 (`runs/r22_signoff_run.rst`). `signoff run
  --release` from the project's checkout on r24's build passes on
  `rob_slice` (29 checks), `bluegill_rob` (30) and `bluegill_rob_a1` (31),
  and their record checks find the figures of `runs/signoff.csv`
  unchanged. In r24, A2 failed `electrical` on the slew of the bit's 132 um
  band crossing (0.60 ns at SS against 0.32 ns on 8 pins).
- r25 (`runs/r25_a2_buffer.rst`): A2 built again on r24's build, after its
  first stage gained a spare buffer on the crossing and a slew check.
  `make a2-layout a2-xor` rebuilt A2's stages alone, since every A0 and A1
  stage's inputs matched its key. Five attempts at the repair stage failed
  and were fixed, each listed in the record; the sixth is the release's.
  A2's sign-off is one `signoff run --release` from the project's checkout
  at commit `954f24a`, with a `--record` run beside it.

Revision A2 (r25):

- `bluegill_rob_a2`: SIGNOFF PASS with `--release` (31 checks, the
  release bars and `record` 16 of 16 among them), from the project's
  checkout at commit `954f24a`. A `--record` run beside it (SIGNOFF PASS,
  30 checks, `record` not applicable) wrote A2's row of `runs/signoff.csv`
  again. Among the checks: `electrical` (13 of 13), equivalence to the
  A2-patched RTL (6 of 6), frozen (13 of 13), goals (no cell added,
  removed, moved or resized; 267 nets routed again within the cap of 267),
  routing (6 of 6), the deck (on the 368 of the die's 1,836 windows that
  the command drew), LVS, IR drop, bench, coverage and mutants. Setup
  +9.3 ps at SS, hold +5.6 ps at FF, 335.76 mW. In r24, A2 had failed
  `electrical` and `record`.
- The bit crosses the band from its flop in the register cluster
  (`spare_band3_26`) through a spare BUFx2 of the band cluster a third of
  the way along (`spare_band2_48`, 44.7 um from the flop) to the four gates
  at the pick cluster. The worst slew on the nets that the first stage
  builds or routes again is 217.4 ps (r24: 591.7 ps), and the final stage
  finds no pin over its slew, capacitance or fanout limit.
- A2 stages: 16 spares, next-state logic proved against the patched RTL
  over every input value, identifier 0xA2, 267 nets routed again (A1: 476)
  and no clock net among them; A1's stall path keeps 498.1 ps and the new
  path 708.4 ps of setup slack at SS. The first stage took 1,439 s (29.6 GB
  at most) and the repair stage 720 s.
- Masks: A2 differs from A1 only from V1 to M4. The XOR of A1 and A2 finds
  the base layers and every layer from V4 up identical (32 layers), the
  frozen check passes M1 and V4 to M7 against A1 with the 31 nets of new
  or removed V1 vias named, and the XOR against A0 finds the base layers
  identical (20 layers, M1 included).
- Own checks of A2 (r25): scan shift through all 35 chains with the bit's
  flop in chain 32, four-state reset of the A2 RTL and flat timing pass.
  Flat timing: setup +22.6 ps, hold +9.6 ps at SS and +3.9 ps at FF,
  insertion 565.7, 449.9 and 386.9 ps and skew 78.8, 70.8 and 66.3 ps at
  SS, TT and FF.
- The hand-off views of A2 (`make handoff-a2` after r25's sign-off)
  time within 1 ps of sign-off or as explained in 24 port checks (output
  hold at FF +4.8 ps against +26.6 ps signed off), with each corner's mean
  clock arrival equal to sign-off's. The band pictures
  `runs/pictures/a2_band_before.png` and `a2_band_after.png` draw the 267
  nets that A2's stages routed, in A1 and in A2 (r25).
- A2 bench (`make a2-bench`, commit `9bdc827`): 12 runs pass in 25 s. The
  sign-off command's bench, coverage (527 of 527 lines, 162 of 162
  branches) and mutants pass on the A2 RTL.
- A2 model (`make model`): the two-entry stall runs at thresholds 1 and 2
  find no error (1,439,000 and 1,348,568 states, 41 s each).

What was not run: no `make signoff` from an empty build has run at the
release's commit. r24 ran every A0 and A1 script that the release holds;
A2's first and repair stages changed after it, and r25 ran them by their
make targets on r24's build, with A2's own checks by `make own-checks-a2`.

Figures of A0 and A1 below are r22's; r24 gave the same.

- `rob_slice` (r22): SIGNOFF PASS, 29 checks. Setup +38.6 ps at SS, hold
  +6.4 ps at FF, 53.6% utilization, 40.73 mW, IR drop 0.89%.
- `bluegill_rob` (r22): SIGNOFF PASS, 30 checks. Setup +12.7 ps at SS,
  hold +5.5 ps at FF, routing clean, DRC and LVS clean, IR drop 0.42%,
  335.8 mW for the block.
- `bluegill_rob_a1` (r22): SIGNOFF PASS, 31 checks, among them equivalence to the patched RTL (6 of 6), routing and the deck clean, frozen with its 66 named V1 vias, `nets_rerouted` within 476, bench, LVS and IR drop. Setup +9.2 ps at SS, hold +5.8 ps at FF.
- Own checks of A0 (r22): scan shift through all 35 chains, layout
  targets, four-state reset, the four- and two-entry workloads (946 and
  926 releases per 1,000 cycles) and flat timing pass. Flat timing: setup
  +26.7 ps, hold +8.0 ps at SS and +3.6 ps at FF, insertion 566.0, 450.1
  and 387.1 ps and skew 78.5, 70.5 and 66.1 ps at SS, TT and FF. The slice
  pins spread 38.6 ps and the slice trees 40.2 ps at SS, which add up to the
  skew and share its 85 ps.
- Own checks of A1 (r22): scan shift through all 35 chains (the four spare flops of change 1 included), four-state reset of the patched RTL, the base-layer XOR (0 of 852,285 placements and no base-layer shape differ, M1 included) and flat timing pass. Flat timing: setup +22.4 ps, hold +8.9 ps at SS and +3.9 ps at FF, insertion 565.6 ps and skew 78.8 ps at SS (pins 39.0 ps, trees 40.2 ps).

The slice outline is 164.92 by 123.66 um (20,394 um2) and the die 169.236
by 1,077.030 um (182,271 um2), inside the goals of 20,600 and 184,500 um2.
SRAM timing rests on typical-only views with a 10% derate, so figures
through the SRAMs are estimates.

Open work and known weaknesses:

- No `make signoff` from an empty build has run at release 1.2's commit
  (see State): A2's stages of the release ran by their make targets on
  r24's build.
- The A2 first stage takes the BUFx2 nearest a third of the way along the
  crossing from the spares whose tie nets draw nothing above M4 within
  15 um of the nearest; none was free there, so it took one whose tie net
  A1 drew partly on M5 and M6, and the repair stage gives that tie net A1's
  shapes back less its branch to the buffer. The rule of the third comes
  from the kit's slew tables, not from a search over the spares.
- The A2 bench fixes the register clock at nine `clk` periods in its own
  run to know the exact write edge, so it exercises one clock phase there.
  Its clear case catches a count left uncleared only for one occupancy
  length, and a write at the first edge out of reset is checked by its
  outcome alone.
- `eco/lib.tcl` calls `setDesignRuleWidth` on a held blockage wider than
  its layer's width, which this OpenROAD names `setEffectiveWidth`. No A1
  or A2 run reached that line; A2's own code uses the working name.

- The router still counts violations at the end of each change stage and
  the trial: 1 to 4 in A1's, each against a blockage that stands in for a
  held shape, and 5 after A2's first stage (r25), of which A2's repair
  stage routes again the two against VSS, leaving 1 against a blockage.
  The routing check and the deck, which judge the merged shapes, find
  none.
- One mutant of the slice's draw survives (bank 3's 64x21 macro writing on
  every enabled edge, reads included). The row that it changes is always
  written again before it is read, which a monitor on a hand-mutated copy
  confirmed on every bench run (r19 record).
- The two-entry pipeline model never fills both entries with three slots a
  ring, so a planted `ret_ready` fault shows there only as missed covers;
  the one-entry model fails on it (model/README.rst). The bench cannot see
  a shift of the error-injection arm by one edge at the ports.
- The hand-off SDC gives port slacks that differ from sign-off's by 2.7 to
  34.3 ps (output hold at FF on the top +4.6 ps against +26.6 ps), all
  explained by the reference register's early and late arrival
  (doc/integration.rst). In `shift`, plain OpenSTA leaves 3,974 slice
  registers behind clock gates unclocked with the kit's gate views.

## Release 1.2

Release 1.2 is commit `954f24a`, the commit at which r25's A2 sign-off ran, declared by
the commit that adds this section, which changes only documents and A2's
row of `runs/signoff.csv`, with the views that `make handoff`
builds: those of release 1.1 for `rob_slice`, `bluegill_rob` (revision A0)
and `bluegill_rob` revision A1, unchanged, and for `bluegill_rob` revision
A2 the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, an SDC for each
mode and corner and the spare-cell map of A1's and A2's changes, in
`build/handoff/a2/`. A0 and A1 come from r24 and A2 from r25 (see State).
It is signed off: every configuration gives SIGNOFF PASS and passes the
release bars, and every own check of A0, A1 and A2 passes.

A2 changes six masks of A1: V1, M2, V2, M3, V3 and M4. Every other layer,
M1 and the masks from V4 up included, is A1's (XOR of A1 and A2, r25).

Changes since release 1.1 (commit `9eeb881`):

- Revision A2: CONTROL[2] STALL_DISABLE, which turns A1's stall off
  (`doc/interface.rst` gives the edges of each case), as an RTL patch and a
  bench patch applied after A1's (`make a2-bench`, twelve runs), a
  two-entry model run with the disable bit as a free input, and two stages
  on A1's final database that use 16 spares (`eco/a2_disable.tcl`,
  `eco/a2_repair.tcl`). The repair stage keeps A1's shapes from V4 up on
  the nets that A1 drew there.
- `signoff/bluegill_rob_a2.toml`: the top's locked limits, `[frozen]`
  against A1's database with M1 and V4 to M7 and the 31 nets of new or
  removed V1 vias named, goals of no cell added, removed, moved or resized
  and at most 267 nets routed again, equivalence to the A2-patched RTL.
- A2's own checks: the base-layer XOR against A0, the XOR of the layers
  from V4 up against A1, scan shift with the new flop in its chain,
  four-state reset and flat timing (`make own-checks-a2`).
- `make signoff` builds and signs off A0, A1 and A2 in one run, A2's
  stages after A1's, and `make handoff` adds A2's views.
- The review table gains rows T1 to T4, U1 to U4, W1 and W2
  (`doc/design_review.rst`).

## Release 1.1

Release 1.1 is commit `9eeb881`, the commit of r22, with the views that
`make handoff` builds from it: the GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and an SDC for each mode and corner for `rob_slice` and
`bluegill_rob` (revision A0) and for `bluegill_rob` revision A1, with the
spare-cell maps. It was first declared at commit `6fab28b`, which differs
from `9eeb881` only in the order of the runs in `make signoff` and in
documents. It is signed off: r22 gives SIGNOFF PASS at every level of both
revisions with every own check passing, and the release bars pass on each
configuration.

Changes since release 1.0 (commit `1dbe53c`):

- A1's change scripts hold every held shape near a changed net as a routing
  blockage, wire patches included, so the router keeps the technology LEF's
  corner and end-of-line rules against it, and keep changed nets off the
  tracks beside the clock tree's upper wires. New pin vias keep those rules
  by their placement and, where needed, a longer M2. A1's routing check
  went from 166 violations and its deck from 139 markers to none
  (r20d, r21).
- A1's frozen check names the nets of the new and removed V1 vias, each
  with its place, in place of the pending row, and A1 caps `nets_rerouted`
  at the 476 nets that the stages route.
- Flat timing reports the slice pin and tree spreads as figures of the one
  85 ps skew budget and each slice pin's offset from the top's mean clock.
- The hand-off has an SDC for each level, mode and corner, with that
  corner's mean clock arrival written in, which plain OpenSTA reads;
  `make handoff` compares its port slacks with sign-off.
- The reference model's cases are recorded from the bench's `reference`
  run by `make refcases`.
- The die area is given from the DEF (182,271 um2).
- `make signoff` runs revision A1 after A0's runs, so that A1's change
  stages (30 to 36 GB each in detailed routing) have the memory to
  themselves.

| Release 1.0 miss | Release 1.1 | Run |
| --- | --- | --- |
| Slice clock pins within 20 ps (38.6 ps at SS) | no longer a limit: 38.6 ps, part of the 78.5 ps skew against 85 ps | r21 |
| Each slice tree within 35 ps (40.2 ps at SS) | no longer a limit: 40.2 ps, part of the same skew | r21 |
| A1 routing check, 166 violations | 0 violations | r21 |
| A1 deck, 139 markers | 0 markers | r21 |
| A1 `frozen` on M1, 32 new V1 vias | passes, with the 66 nets of new or removed V1 vias named and the XOR as the M1 check | r21 |
| A1 not signed off, release bars not run | SIGNOFF PASS and release bars pass on all three configurations from one run | r22 |

## Targets

| Target (the specification's) | Measured | Run | State |
| --- | --- | --- | --- |
| Main clock 850 MHz at SS with OCV, setup | slice +38.6 ps; top +12.7 ps; flat +26.7 ps; A1 flat +22.4 ps, sign-off +9.2 ps | r22 (sign-off and flat timing) | met |
| Hold at FF | slice +6.4 ps; top +5.5 ps; flat +3.6 ps (+8.0 ps at SS); A1 flat +3.9 ps (+8.9 ps at SS), sign-off +5.8 ps | r22 (sign-off and flat timing) | met |
| Release pick meets the clock (R7, revised) | +114.5 ps from the arrival bits (the drained-slot bypass is gone) | r19b (flow's extraction; r20's flow figures are the same) | met |
| A1 stall path keeps 50 ps at SS (R7, revised) | 506.1 ps by a trial connection on the A0 database; 499.4 ps after change 1 | r22, `eco/a1_trial.tcl`, `eco/a1_stall.tcl` | met |
| Insertion delay at most 595 ps (target 580) | 566.0 ps (SS), 450.1 ps (TT), 387.1 ps (FF); A1 565.6 ps (SS) | r22 (flat) | met |
| Skew over every sink at most 100 ps (target 85) | 78.5, 70.5 and 66.1 ps at SS, TT and FF; A1 78.8 ps (SS), 66.4 ps (FF) | r22 (flat) | met |
| Slice pin spread and slice tree spread, one budget inside the skew (reported) | pins 38.6 ps, trees 40.2 ps at SS; pins 34.6 ps, trees 31.8 ps at FF | r22 (flat) | reported |
| SLVT at most 32% of cells | slice 0.31%, top 7.85%, block 1.03% | r22 | met |
| Slew, capacitance and fanout | slice worst slew 303.0 ps, top 305.8 ps, against 320 ps | r20 (r22's sign-off passes electrical at both levels) | met |
| Partition utilization 53%, channels at most 12 um | 53.6% routed; channels 9.97 to 10.04 um | r22 | met |
| Spares at least 3% of cell area, within 30 um | slice 3.64%, 23.2 um; top 3.57%, 22.7 um | r22 | met |
| Static IR drop 3% (1.5% a level) | slice 0.89% at 40.73 mW; top 0.42% | r22 | met |
| Scan shift through every chain | 35 chains pass on the final netlists of A0 and of A1 | r22 | met |
| A1 gates per change, at most 30 | change 1: 19 spares; change 2: 5 spares | r22 | met |
| A1 base layers identical to A0 | 0 of 852,285 placements and 0 base-layer shapes differ (20 layers, M1 included) | r22, `make a1-xor` | met |
| A1 equivalent to the patched RTL | 6 of 6 items of the command's equivalence check pass against the patched RTL's synthesis | r22 (sign-off, A1) | met |
| A1 routing and deck clean, no clock net routed again | routing check and deck pass; 476 nets routed again (cap 476), no clock net among them; the 66 nets with new or removed V1 vias named in the frozen table | r22 (sign-off, A1) | met |
| A2 gates, at most 30 | 16 spares, the band buffer included | r25, `eco/a2_disable.tcl` | met |
| A2 base layers identical to A0 | 0 of 852,285 placements and no base-layer shape differ | r25, XOR | met |
| A2 routing clean, no clock net routed again | routing check (6 of 6 items) and deck pass; 267 nets routed again (cap 267), no clock net | r25 (sign-off) | met |
| A1's stall path and A2's new path keep 50 ps at SS | 498.1 ps and 708.4 ps (stage timing) | r25, `eco/a2_repair.tcl` | met |
| A2 reuses A1's masks from V4 up | every layer from V4 up identical to A1's (32 layers; r23: 6 nets differed); A2 changes V1, M2, V2, M3, V3 and M4 | r25 (XOR, and the frozen check's layers V4 to M7) | met |
| A2 own checks: scan shift, four-state, flat timing | 35 chains with the new flop; 0 unknown control outputs; setup +22.6 ps, hold +3.9 ps at FF, insertion 565.7 ps, skew 78.8 ps | r25 | met |
| A2 slew on the band crossing | worst 217.4 ps on the first stage's nets (r24: 0.60 ns at SS on 8 pins, against 0.32 ns) | r25, `eco/a2_disable.tcl`; `electrical` 13 of 13 in sign-off | met |
| A2 signed off | SIGNOFF PASS, 31 checks with `--release` (`record` 16 of 16); setup +9.3 ps, hold +5.6 ps | r25 | met |
| Sustained release rate, four entries | 946 per 1000 cycles (at least 850) | r22 (`scripts/entries.sh 4 850`) | met |
| Sustained release rate, two entries | 926 per 1000 cycles (at least 800) | r22 (`scripts/entries.sh 2 800`) | met |
| Sustained release rate, six entries (sign-off bench) | 943 per 1000 cycles | r22 | met |
| Every size from 2 to 6 builds and passes | every bench test at each size | `make entries`, commit `2068ad3` | met |
| Uncontended return to release | 8 cycles (at most 9) | `latency` run, commit `2068ad3` | met |
| Satisfied wait to wake | one edge after the release or completion (at most 4 cycles), checked at every edge against the bench's reference | `wait` run, commit `2068ad3` | met |
| Coverage of lines and branches | 100% and 100% (516 lines, 158 branches), in continuous integration | bench at six entries, commit `2068ad3` | met |
| Slice area goal 20,600 um2, die 184,500 um2 | 20,394 and 182,271 um2 | r22 | met |
| Cells per slice, planned about 18,000 with six entries | 18,459 at synthesis (the flow's count; 18,451 in sign-off's) | r20 | |
| Cells at the top, planned about 16,500 with six entries | 16,313 at synthesis | r20 | |

## Own checks

Each script prints one PASS or FAIL line per target and exits non-zero on a
failure or on an input that it cannot read. The table says on which bad
input each was seen to fail.

| Script | Checks | Seen to fail on |
| --- | --- | --- |
| `scripts/scan_shift.sh` | A pseudo-random pattern shifted through every chain of both levels in Icarus, length and polarity read from the netlist | the unstitched scan outputs' second drivers, a broken link, a tied scan enable, a wrong chain length |
| `scripts/check_layout.py` | SLVT share, slice utilization and outline, channels, spare share and reach; writes the spare-cell maps | a tightened limit, three deleted spare clusters, a wider slice, a moved slice |
| `scripts/flat_timing.sh` | Setup at SS, hold at SS and FF, insertion delay (580 ps) and skew over every sink (85 ps) at SS, TT and FF, and each slice's latency in context against its view (5 ps), in sta on both levels' netlists and SPEF; it reports the slice pin spread, the slice tree spread and each slice pin's offset from the top's mean clock as figures | a missing SPEF, a broken netlist, unannotated nets, a slowed clock leg (insertion 645.9 ps, skew 158.3 ps), an empty view latency file |
| `scripts/fourstate.sh` | No control output unknown after reset, in Icarus | a copy of the RTL whose `rel_valid` register keeps its value in reset (119 cycles with an unknown control output) |
| `scripts/entries.sh` | Every bench test and the workload's minimum on a copy of the RTL built with a given number of entries | a minimum above the figure, a size outside 2 to 6, a package line that sets no plain value |
| `scripts/handoff_sta.py` | Each hand-off SDC timed in plain OpenSTA with the hand-off netlist, SPEF and Liberty; its mean clock arrival and worst port setup and hold against the sign-off run of the same database, within 1 ps or explained by the reference register's early and late arrival | the SS SDC in place of the FF one, the clock delays of one SDC moved by 2 ps, a missing or mismatched sign-off run (not compared, not a pass) |
| `scripts/gds_xor.py` | Placements, base labels and every layer below V1 of two layouts (A0 against A1 and A2), metal differences reported; with `--layers upper` also every layer from V4 up (A1 against A2) | a cell or buffer moved by one site, a changed master, a moved SRAM, a duplicated cell, a removed layer; in upper mode A2 against A1 of r23's attempt 1 and of r23's final run (6 of 32 layers differ), and it passes A1 against itself |
| A2 stages (`eco/a2_disable.tcl`, `eco/a2_final.tcl`) | The slew of every pin on the nets that the first stage builds or routes again within 320 ps at SS and FF; no pin of the final database over its slew, capacitance or fanout limit | r24's first-stage database (8 pins over 320 ps, worst 591.7 ps) and r24's final database (8 violators) |

## Using it

You need the tools of this machine's image: `signoff` (the project's
sign-off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout's Python module, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs Rumur
(Debian package `rumur`).

| Command | What it does |
| --- | --- |
| `make check` | The test command: lock, design, bench, coverage and mutants on the RTL; the slice through global placement with its constraint, macro and supply checks and the floorplan check; `signoff --early` on both levels |
| `make slice-gds`, `make top-route` | Build a level through its stages (synthesis, floorplan, grid, placement, clock tree, routing, final views, stream), a saved database after each |
| `make handoff` | GDS, LEF, Liberty of each corner, netlist, SPEF and an SDC for each mode and corner of both levels of revision A0 in `build/handoff`, and of the top of revisions A1 and A2 in `build/handoff/a1` and `build/handoff/a2`, with the spare-cell maps; it times the SDCs in plain OpenSTA and compares the port slacks with the sign-off run's (run it after `make signoff`) |
| `make signoff` | Every level of the three revisions built from the RTL, the sign-off command on `rob_slice`, `bluegill_rob`, `bluegill_rob_a1` and `bluegill_rob_a2`, and the project's own checks on A0, A1 and A2; a level's runs start once its layout is built (`SIGNOFF_JOBS`, 4 by default). A1's change stages run after A0's runs, then A2's stage beside A1's own checks, then the sign-off of A1 and A2 with A2's own checks, for memory. The time varies from run to run: A0, A1 and A2 took 4 h 37 min in r24 (a fresh clone, 15 cores); A0 and A1 alone took 3 h 59 min in r22 and 4 h 57 min in a clean-checkout run of release 1.1. A2's two stages took 1,737 s and 852 s in r24, and 1,439 s and 720 s in r25 with the band buffer |
| `make own-checks` | The project's own checks of revision A0 alone, on the final databases |
| `make entries4`, `make entries2`, `make entries` | Every bench test and the workload on copies built with four entries (at least 850), two (at least 800), and each size from 2 to 6 |
| `make a1-bench` | Revision A1's patches applied to a copy of the RTL and bench in `build/a1`, and every bench test with A1's own run |
| `make a1-layout`, `make a1-xor`, `make own-checks-a1` | Revision A1 built by the ECO stages from A0's final database (`eco/a1_*.tcl`), the base-layer XOR of the two layouts, and A1's own checks (scan shift, flat timing, four-state) |
| `make a2-bench` | Revision A2's patches applied after A1's to a copy of the RTL and bench in `build/a2`, and the twelve bench runs with A2's own run |
| `make a2-layout`, `make a2-xor`, `make own-checks-a2` | Revision A2 built by its stage from A1's final database (`eco/a2_disable.tcl`), the base-layer XOR against A0 and the XOR of the layers from V4 up against A1, and A2's own checks (scan shift with the new flop in its chain, flat timing, four-state, and the layers from V4 up identical to A1's) |
| `make restamp` | Re-dates the stages whose inputs' content matches their keys, so that a fresh checkout over a restored `build/` rebuilds only what changed; `make layout` and `make signoff` run it first |
| `make fourstate` | Four-state reset simulation in Icarus |
| `make refcheck` | Bench traces replayed through the Python reference model |
| `make refcases` | The reference model's own cases in `tests/cases` recorded again from the bench's `reference` run |
| `make model` | The Murphi protocol models (outside continuous integration) |
| `make pictures` | Layout pictures of the latest stage of each level |

Every flow stage writes a key beside its output (for example
`build/rob_slice/5_place.odb.key`) with the SHA-256 of the output and of
each prerequisite. `make restamp` reads the rules from make's own database
and checks the keys in dependency order. A stage whose inputs still match its
key is given a date that make accepts as current; a stage whose inputs
changed, and every stage after it, is left for make to rebuild. Run it
yourself before a single stage target such as `make slice-route`, and
`python3 flow/lib/stamp.py restamp --dry-run` shows its decisions without
changing a date. A change to a recipe alone, or to a file that a rule does
not list (the platform files, the tools), is not seen.

Build products go to `build/`. Continuous integration runs `.ci/run`, which
calls `make check` and `make entries`.
