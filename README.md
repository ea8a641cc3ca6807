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

The design is **not signed off**. One `make signoff` run from an empty
`build/` (r20, commit `d1556e6`) built both levels and both revisions and
gave SIGNOFF PASS on `rob_slice` and `bluegill_rob`. Revision A0's own
checks pass except flat timing, which misses on the slice clock pins and
the slice trees after three attempts at each. Revision A1 does not sign off:
its ECO routing leaves spacing faults against the nets that it holds, and
the command counts the new V1 vias of a metal-only change as M1 changes.
Every miss stands in `signoff/pending`. The RTL is that of commit
`2068ad3` (six entries, the bank decision one edge after acceptance), and
the figures below come from r20 unless a row names another run. The run and
its findings are in `runs/r20_signoff_run.rst`.

- `rob_slice` (r20): SIGNOFF PASS, 29 checks. Setup +38.6 ps at SS, hold
  +6.4 ps at FF, 53.6% utilization, 40.73 mW, IR drop 0.89%.
- `bluegill_rob` (r20): SIGNOFF PASS, 30 checks. Setup +12.7 ps at SS,
  hold +5.5 ps at FF, 0 router violations, DRC and LVS clean, IR drop
  0.42%, 335.8 mW for the block.
- `bluegill_rob_a1` (r20): SIGNOFF FAIL, 27 checks pass, among them
  equivalence to the patched RTL, bench, LVS, IR drop and timing (setup
  +17.5 ps at SS, hold +5.6 ps at FF). `frozen` (32 new V1 vias read as M1
  changes, the command's), `routing` (166 violations) and `drc` (139
  markers) fail, and `record` had no row for A1. After the rows went into
  `signoff/pending` and the figures into `runs/signoff.csv`, a second run
  left `frozen`, `routing` and `drc` open and failed only on `record`, for
  four figures of the exceptions check that the first recording left out.
  They were recorded after it, and no run has been made since.
- Own checks of A0: scan shift through all 35 chains, layout targets,
  four-state reset and the four- and two-entry workloads pass. Flat timing
  passes setup (+26.7 ps at SS), hold (+8.0 ps at SS, +3.6 ps at FF),
  insertion (566.0 ps at SS against the 580 ps target) and skew over every
  sink (78.5 ps at SS against 85 ps). It fails on the slice clock pins
  (38.6 ps at SS, 34.6 ps at FF, against 20 ps) and on each slice tree
  (40.2 ps at SS against 35 ps; 31.6 ps at FF passes).
- Own checks of A1: scan shift through all 35 chains (the four spare flops
  of change 1 included), four-state reset of the patched RTL, and the XOR
  of the two layouts (0 of 852,285 placements and no base-layer shape
  differ, M1 included) pass. Flat timing passes setup (+35.4 ps), hold
  (+4.7 ps at SS, +0.4 ps at FF), insertion (565.9 ps) and skew (75.7 ps)
  and misses on the slice pins (36.0 ps at SS) and trees as A0 does.

The slice outline is 164.92 by 123.66 um (20,394 um2) and the die 169.236
by 1,077.030 um (182,271 um2), inside the goals of 20,600 and 184,500 um2.
SRAM timing rests on typical-only views with a 10% derate, so figures
through the SRAMs are estimates.

Open work, in the order that unblocks most:

- A1 routing. The ECO stages hold every untouched net as special wiring
  while the router connects the spares, and the router does not judge
  corner-spacing and end-of-line rules against special wiring. The
  sign-off command's routing check and the deck find the faults (r20: 166
  violations, 160 of them between a rerouted and a held net). A repair
  pass that keeps every net as a routed signal net mends all of them, but
  moves 43 V1 via pads out of their pins' M1 (r20b, not taken). The next
  step is that repair with the pin access held to A0's V1 vias (r20
  record).
- A1 `frozen`: the command counts each new V1 via as an M1 change, since
  its M1 enclosure is an M1 shape, although the enclosure lies inside the
  pin's own M1 (the stage's check and the XOR find the M1 mask unchanged).
  This is listed as the command's fault, with the XOR standing in.
- The slice clock pins spread 38.6 ps at SS against 20 ps. The legs that
  cross the slices on M7 carry twice the capacitance per um of the runs
  along the empty channels, and the early legs' runs already reach the
  die's west edge. A leg with runs on both sides of the die, or wider wires
  across the slices, is the next structure to try.
- Each slice tree spreads 40.2 ps at SS against 35 ps. The release output
  registers sit 15 to 20 ps before the bulk of the sinks, less than one
  delay buffer; a finer delay step is the next thing to try.
- Release 1.0 is declared below with the misses listed; `signoff run
  --release` was not run, since items are open.
- One mutant of the slice's draw survives (bank 3's 64x21 macro writing on
  every enabled edge, reads included). The row that it changes is always
  written again before it is read, which a monitor on a hand-mutated copy
  confirmed on every bench run (r19 record).
- The reference model's two traces in `tests/cases` were moved by hand to
  the new edges, not recorded again from a build. The two-entry pipeline
  model never fills both entries with three slots a ring, so a planted
  `ret_ready` fault shows there only as missed covers; the one-entry model
  fails on it (model/README.rst). The bench cannot see a shift of the
  error-injection arm by one edge at the ports.

## Release 1.0

Release 1.0 is commit `1dbe53c`, with the views that `make handoff` builds
from it. Its RTL and flow are those that r20 ran (commit `d1556e6`); the
commits after that change only the hand-off targets, the records and the
documents. The views are the GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF and the SDC of each mode for `rob_slice` and `bluegill_rob`
(revision A0) and for `bluegill_rob` revision A1, with the spare-cell maps.
It is **not signed off**. Its misses, each in `signoff/pending`:

| Miss | Figure | Run |
| --- | --- | --- |
| Slice clock pins within 20 ps | 38.6 ps at SS, 34.6 ps at FF (A0) | r20 |
| Each slice tree within 35 ps | 40.2 ps at SS | r20 |
| A1 routing check | 166 violations, 160 of them between a rerouted and a held net | r20 |
| A1 deck | 139 markers (corner and end-of-line spacing, V1 enclosure) | r20 |
| A1 `frozen` on M1 (the command's) | 32 new V1 vias read as M1 changes; the XOR finds M1 unchanged | r20 |

## Targets

| Target (the specification's) | Measured | Run | State |
| --- | --- | --- | --- |
| Main clock 850 MHz at SS with OCV, setup | slice +38.6 ps; top +12.7 ps; flat +26.7 ps; A1 flat +35.4 ps | r20 (sign-off and flat timing) | met |
| Hold at FF | slice +6.4 ps; top +5.5 ps; flat +3.6 ps (+8.0 ps at SS); A1 flat +0.4 ps | r20 (sign-off and flat timing) | met |
| Release pick meets the clock (R7, revised) | +114.5 ps from the arrival bits (the drained-slot bypass is gone) | r19b (flow's extraction; r20's flow figures are the same) | met |
| A1 stall path keeps 50 ps at SS (R7, revised) | 510.7 ps by a trial connection on the A0 database; 490.0 ps after change 1 | r20, `eco/a1_trial.tcl`, `eco/a1_stall.tcl` | met |
| Insertion delay at most 595 ps (target 580) | 566.0 ps (SS), 450.1 ps (TT), 387.1 ps (FF) | r20 (flat) | met |
| Skew over every sink at most 100 ps (target 85) | 78.5, 70.5 and 66.1 ps at SS, TT and FF | r20 (flat) | met |
| Slice clock pins within 20 ps at SS and FF | 38.6 ps at SS, 34.6 ps at FF (flat) | r20 | open |
| Each slice tree within 35 ps | 40.2 ps at SS, 31.6 ps at FF (flat) | r20 | open at SS |
| SLVT at most 32% of cells | slice 0.31%, top 7.85%, block 1.03% | r20 | met |
| Slew, capacitance and fanout | slice worst slew 303.0 ps, top 305.8 ps, against 320 ps | r20 | met |
| Partition utilization 53%, channels at most 12 um | 53.6% routed; channels 9.97 to 10.04 um | r20 | met |
| Spares at least 3% of cell area, within 30 um | slice 3.64%, 23.2 um; top 3.57%, 22.7 um | r20 | met |
| Static IR drop 3% (1.5% a level) | slice 0.89% at 40.73 mW; top 0.42% | r20 | met |
| Scan shift through every chain | 35 chains pass on the final netlists of A0 and of A1 | r20 | met |
| A1 gates per change, at most 30 | change 1: 19 spares; change 2: 5 spares | r20 | met |
| A1 base layers identical to A0 | 0 of 852,285 placements and 0 base-layer shapes differ (20 layers, M1 included) | r20, `make a1-xor` | met |
| A1 equivalent to the patched RTL | 6 of 6 items of the command's equivalence check pass against the patched RTL's synthesis | r20 (sign-off, A1) | met |
| Sustained release rate, four entries | 946 per 1000 cycles (at least 850) | r20 (`scripts/entries.sh 4 850`) | met |
| Sustained release rate, two entries | 926 per 1000 cycles (at least 800) | r20 (`scripts/entries.sh 2 800`) | met |
| Sustained release rate, six entries (sign-off bench) | 943 per 1000 cycles | r20 | met |
| Every size from 2 to 6 builds and passes | every bench test at each size | `make entries`, commit `2068ad3` | met |
| Uncontended return to release | 8 cycles (at most 9) | `latency` run, commit `2068ad3` | met |
| Satisfied wait to wake | one edge after the release or completion (at most 4 cycles), checked at every edge against the bench's reference | `wait` run, commit `2068ad3` | met |
| Coverage of lines and branches | 100% and 100% (516 lines, 158 branches), in continuous integration | bench at six entries, commit `2068ad3` | met |
| Slice area goal 20,600 um2, die 184,500 um2 | 20,394 and 182,271 um2 | r20 | met |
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
| `scripts/flat_timing.sh` | Setup at SS, hold at SS and FF, insertion delay (580 ps) and skew over every sink (85 ps) at SS, TT and FF, slice pin spread (20 ps) and tree skew, and each slice's latency in context against its view (5 ps), in sta on both levels' netlists and SPEF | a missing SPEF, a broken netlist, unannotated nets |
| `scripts/fourstate.sh` | No control output unknown after reset, in Icarus | a copy of the RTL whose `rel_valid` register keeps its value in reset (119 cycles with an unknown control output) |
| `scripts/entries.sh` | Every bench test and the workload's minimum on a copy of the RTL built with a given number of entries | a minimum above the figure, a size outside 2 to 6, a package line that sets no plain value |
| `scripts/gds_xor.py` | Placements, base labels and every layer below V1 of two layouts (A0 against A1), metal differences reported | a cell or buffer moved by one site, a changed master, a moved SRAM, a duplicated cell, a removed layer |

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
| `make handoff` | GDS, LEF, Liberty of each corner, netlist, SPEF and SDC of both levels of revision A0 in `build/handoff`, and of revision A1's top in `build/handoff/a1`, with the spare-cell maps |
| `make signoff` | Every level of both revisions built from the RTL, the sign-off command on `rob_slice`, `bluegill_rob` and `bluegill_rob_a1`, and the project's own checks on A0 and A1; a level's runs start once its layout is built (`SIGNOFF_JOBS`, 4 by default); about 2.5 hours on 15 cores |
| `make own-checks` | The project's own checks of revision A0 alone, on the final databases |
| `make entries4`, `make entries2`, `make entries` | Every bench test and the workload on copies built with four entries (at least 850), two (at least 800), and each size from 2 to 6 |
| `make a1-bench` | Revision A1's patches applied to a copy of the RTL and bench in `build/a1`, and every bench test with A1's own run |
| `make a1-layout`, `make a1-xor`, `make own-checks-a1` | Revision A1 built by the ECO stages from A0's final database (`eco/a1_*.tcl`), the base-layer XOR of the two layouts, and A1's own checks (scan shift, flat timing, four-state) |
| `make restamp` | Re-dates the stages whose inputs' content matches their keys, so that a fresh checkout over a restored `build/` rebuilds only what changed; `make layout` and `make signoff` run it first |
| `make fourstate` | Four-state reset simulation in Icarus |
| `make refcheck` | Bench traces replayed through the Python reference model |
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
