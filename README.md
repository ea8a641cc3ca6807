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

The conflict buffer has the planned four entries a slice (`CB_ENTRIES` 4;
release 1.2 had six). Revision A0 at that size is signed off at both levels
from one `make signoff` on an empty build, with every own check of A0
passing (r29, `runs/r29_signoff_run.rst`). Revisions A1 and A2 are not
signed off at four entries: A1's change stages leave three shorts on the new
A0 database, and the repair stage for them, in the flow after the two
changes, stops in its second pass. Release 1.2 (six entries, below) is still the last release signed
off at every level, and no release at four entries is declared.

r29 is `make signoff RECORD=1` from an empty `build/` in a fresh clone with
an empty home folder, started at commit `7a797d3`. The clone took the flat
timing script of commit `6340dbe` before A0's own checks ran, and it was
stopped in A2's first stage once A1's shorts were known. Its slice, top and
A1 layouts are byte for byte those of r28. The clone lies in a folder with
no locked limits beside it, so `lock` is not applicable there, and with
`RECORD=1` each sign-off run writes its figures to `runs/signoff.csv` in
place of comparing them, so `record` is not applicable either. The rows of
`rob_slice` and `bluegill_rob` in `runs/signoff.csv` hold these figures,
and those of `bluegill_rob_a1` and `bluegill_rob_a2` are still release
1.2's.

- `rob_slice`: SIGNOFF PASS, 27 checks. Setup +11.6 ps at SS, hold +5.7 ps
  at FF, 52.5% utilization, 40.43 mW, IR drop 1.16% (r26), 17,561 cells at
  synthesis in sign-off's count.
- `bluegill_rob`: SIGNOFF PASS, 28 checks. Setup +14.0 ps at SS, hold
  +4.5 ps at FF, routing, DRC and LVS clean, IR drop 0.46%, 333.16 mW for
  the block, 16,126 cells of its own at synthesis. The command's routing
  check notes that it holds the root's net, which has a non-default rule,
  to the LEF's spacing and not to that rule's.
- Own checks of A0: scan shift through all 35 chains, the layout targets
  (utilization 52.5%, channels 9.97 to 10.04 um, spares 3.38% and 3.34%
  within 22.9 um), flat timing, four-state reset and the four- and
  two-entry workloads (946 and 926 releases per 1,000 cycles) pass.
- Flat timing: setup +11.6 ps at SS, hold +15.9 ps at SS and +5.1 ps at
  FF, insertion 492.8 ps at SS, skew 50.4, 40.2 and 35.3 ps at SS, TT and
  FF (slice pins 9.6 ps, slice trees 39.7 ps at SS). The slice's latency in
  context is now compared with the slice timed alone, both from its first
  clocked cell, which lies 3.9 ps after the pin at SS; r26 to r28 compared
  it from that cell against the view's figure from the pin and failed two
  slices at -5.0 ps. It reads -0.1 to -1.1 ps at SS.
- The top's clock (r27, r28): the band's leg has its own channel buffer,
  the root's net has twice the spacing on M4 to M7, and the ECO stage moves
  the band's common path by threshold swaps on the extracted wires until it
  is at most 5 ps after the slices at SS and 0 ps at FF (review row X5).
- A1's stages on this A0 end with 0 failed checks of their own (trial stall
  path +481.7 ps, 491 nets routed again, setup +10.8 ps and hold +4.2 ps
  with the slice views), but their routers judge held nets only as
  blockages. The sign-off command's `lvs` check on r28's A1 found three
  shorts (`_07969_` to `net5995`, `_08013_` to `_08015_`, `_15012_` to
  `_15017_`); that run was ended by the kernel for memory before its
  routing and deck verdicts. `eco/a1_repair.tcl` checks the routing rules
  on the merged database and routes the nets at each marker again. Its first
  trial, which routed only the changed nets near the markers, cleared the
  smaller markers and left the three shorts. The second trial also routed
  the held signal net that a marker names, and its first pass cleared the
  three shorts and left one corner marker; its second pass then stopped on
  the router's `DRT-0218` (guides not connected) on a net of the stall
  stage, so the stage fails and A1's layout stops there (run record r29).
- A2's repair stage stopped at r28 on a net whose every V4 via led to kept
  lower shapes. It now routes again the lower group nearest the new pins,
  and passed on r28's A1 with 0 failed checks (setup +9.1 ps, hold
  +4.2 ps, 214 nets routed again). A2's except list (34 nets) and cap (214)
  are written from that layout, which rests on the unrepaired A1.
- The slice outline is 163.242 by 123.660 um (20,187 um2) and the die
  167.562 by 1,077.030 um (180,469 um2), inside the goals of 20,600 and
  184,500 um2.
- SRAM timing rests on typical-only views with a 10% derate, so figures
  through the SRAMs are estimates.

What was not run at four entries: A1's repair stage to a pass, A1's and
A2's sign-off runs and own checks on repaired layouts, `make handoff`, and
`signoff run --release` on any configuration. A1's `[frozen]` except list
(64 nets) and `nets_rerouted` cap (491) are written from the unrepaired A1,
and A2's from an A2 built on it, so both must be written again from the
repaired layouts.

Open work and known weaknesses:

- A1's shorts and the repair stage (above), then A2 on the repaired A1,
  one `make signoff` from an empty build that signs off `rob_slice`,
  `bluegill_rob`, `bluegill_rob_a1` and `bluegill_rob_a2`, and release 1.3
  with its hand-off.
- The repair stage leaves out markers of one net's spacing or line end
  alone, because the same rule check finds such markers on the A0 database,
  which sign-off passes. A real marker of that kind would pass the stage and
  stop at sign-off.
- The ECO stage's closing `report_worst_slack` reads a setup slack far
  below every reported path (-1,506.1 ps in r28, where `report_checks`
  and the final stage read +10.2 ps). It was not traced.
- The slice keeps the 35 ps input hold budget, which derives to about
  42 ps; flat hold over both levels is the check that covers it (review
  row X3).
- The A2 first stage takes the BUFx2 nearest a third of the way along the
  band crossing, from the spares whose tie nets draw nothing above M4
  within 15 um of the nearest. The rule of the third comes from the kit's
  slew tables, not from a search over the spares. At six entries the buffer
  found sat on a tie net that A1 drew partly on M5 and M6.
- The A2 bench fixes the register clock at nine `clk` periods in its own
  run to know the exact write edge, so it exercises one clock phase there.
  Its clear case catches a count left uncleared only for one occupancy
  length, and a write at the first edge out of reset is checked by its
  outcome alone.
- At six entries the router still counted violations at the end of each A1
  and A2 change stage (1 to 4 in A1's, each against a blockage that stands
  in for a held shape, and 1 after A2's repair), which the routing check
  and the deck, judging the merged shapes, did not find. At four entries
  three such markers were shorts (above).
- One mutant of the slice's draw survives (bank 3's 64x21 macro writing on
  every enabled edge, reads included). The row that it changes is always
  written again before it is read, which a monitor on a hand-mutated copy
  confirmed on every bench run (r19 record).
- The two-entry pipeline model never fills both entries with three slots a
  ring, so a planted `ret_ready` fault shows there only as missed covers;
  the one-entry model fails on it (model/README.rst). The bench cannot see
  a shift of the error-injection arm by one edge at the ports.
- At six entries the hand-off SDC gave port slacks that differ from
  sign-off's by 2.7 to 34.3 ps, all explained by the reference register's
  early and late arrival (doc/integration.rst). In `shift`, plain OpenSTA
  leaves the slice registers behind clock gates unclocked with the kit's
  gate views. The hand-off has not been built at four entries.

## Release 1.2

Release 1.2 was built with six conflict-buffer entries a slice. Its
figures (r22 for A0 and A1, r25 for A2): `rob_slice` SIGNOFF PASS, setup
+38.6 ps, hold +6.4 ps, 53.6%; `bluegill_rob` SIGNOFF PASS, setup +12.7 ps,
hold +5.5 ps, 335.8 mW; `bluegill_rob_a1` SIGNOFF PASS, setup +9.2 ps,
hold +5.8 ps, 476 nets routed again; `bluegill_rob_a2` SIGNOFF PASS with
`--release`, setup +9.3 ps, hold +5.6 ps, 267 nets routed again, A1's
masks from V4 up; flat timing of A0 setup +26.7 ps, hold +3.6 ps at FF,
insertion 566.0 ps, skew 78.5 ps. The run records hold the rest.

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

Figures of revision A0 at four entries are r29's (`make signoff` from an
empty build at commit `7a797d3`, own checks with the flat timing script of
commit `6340dbe`), except the IR drop, which the sign-off rows of r26 give
for the same slice. A1 and A2 have not been signed off at four entries;
their targets were met in release 1.2 at six entries (above).

| Target (the specification's) | Measured | Run | State |
| --- | --- | --- | --- |
| Main clock 850 MHz at SS with OCV, setup | slice +11.6 ps; top +14.0 ps (sign-off); flat +11.6 ps | r29 | met |
| Hold at FF | slice +5.7 ps; top +4.5 ps (sign-off); flat +5.1 ps at FF and +15.9 ps at SS | r29 | met |
| Insertion delay at most 595 ps (target 580) | 492.8 ps (SS), 380.1 ps (TT), 319.4 ps (FF) | r29 (flat) | met |
| Skew over every sink at most 100 ps (target 85) | 50.4, 40.2 and 35.3 ps at SS, TT and FF (r26: 90.4 ps at SS) | r29 (flat) | met |
| Each slice's latency in context within 5 ps of the slice alone (the flat script's) | -0.1 to -1.1 ps at SS, -0.1 to -0.5 ps at FF; the slice alone gives the view's 263.6 ps | r29 (flat) | met |
| Slice pin spread and slice tree spread, one budget inside the skew (reported) | pins 9.6 ps, trees 39.7 ps at SS; pins 5.1 ps, trees 29.3 ps at FF | r29 (flat) | reported |
| SLVT at most 32% of cells | slice 0.37%, top 8.03%, block 1.14% | r29 | met |
| Slew, capacitance and fanout | `electrical` 13 of 13 in both levels' sign-off | r29 | met |
| Partition utilization 53%, channels at most 12 um | 52.5% routed; channels 9.97 to 10.04 um | r29 | met |
| Spares at least 3% of cell area, within 30 um | slice 3.38%, 22.9 um; top 3.34%, 22.6 um | r29 | met |
| Static IR drop 3% (1.5% a level) | slice 1.16% at 40.43 mW; top 0.46% | r26 | met |
| Scan shift through every chain | 35 chains pass on A0's final netlists | r29 | met |
| Sustained release rate, four entries | 946 per 1000 cycles (at least 850); 943 in the sign-off bench | r29 (`scripts/entries.sh 4 850`, sign-off) | met |
| Sustained release rate, two entries | 926 per 1000 cycles (at least 800) | r29 (`scripts/entries.sh 2 800`) | met |
| Every size from 2 to 6 builds and passes | every bench test at each size (948, 945 and 946 per 1000 cycles at 3, 5 and 6) | `make entries`, commit `f4d302d` | met |
| Delivered build's identifier and size | the `regs` run reads 0xB10B04A0 and the `workload` run has four entries | bench, commit `f4d302d` | met |
| Uncontended return to release | 8 cycles (at most 9) | `latency` run, commit `f4d302d` | met |
| Satisfied wait to wake | one edge after the release or completion (at most 4 cycles), checked at every edge against the bench's reference | `wait` run, commit `f4d302d` | met |
| Coverage of lines and branches | 100% and 100% (516 lines, 158 branches), in continuous integration | bench at four entries, commit `f4d302d` | met |
| Slice area goal 20,600 um2, die 184,500 um2 | 20,187 and 180,469 um2 | r29 | met |
| Cells per slice, estimate 20,000 | 17,569 at synthesis (the flow's count; 17,561 in sign-off's) | r26 | |
| Cells at the top, estimate 12,000 | 16,134 at synthesis (16,126 in sign-off's count) | r26, r29 | |
| A1: gates, base layers, equivalence, routing, stall path, flat timing, sign-off | met at six entries | release 1.2 (r22) | open at four entries |
| A2: gates, masks, routing, slew, flat timing, sign-off | met at six entries | release 1.2 (r25) | open at four entries |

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
| `make signoff` | Every level of the three revisions built from the RTL, the sign-off command on `rob_slice`, `bluegill_rob`, `bluegill_rob_a1` and `bluegill_rob_a2`, and the project's own checks on A0, A1 and A2; a level's runs start once its layout is built (`SIGNOFF_JOBS`, 4 by default). A1's change stages run after A0's runs, then A2's stage beside A1's own checks, then the sign-off of A1 and A2 with A2's own checks, for memory. The time varies from run to run: A0, A1 and A2 took 4 h 37 min in r24 (a fresh clone, 15 cores); A0 and A1 alone took 3 h 59 min in r22 and 4 h 57 min in a clean-checkout run of release 1.1. A2's two stages took 1,737 s and 852 s in r24, and 1,439 s and 720 s in r25 with the band buffer. At four entries both A0 layouts took 1 h 51 min (r26), the top's detailed routing 74 min of it. With `RECORD=1` every sign-off run writes its figures to `runs/signoff.csv` in place of comparing them, for a change that moves them; commit the file after the run |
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
