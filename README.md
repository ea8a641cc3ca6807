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

The design is **not signed off**. This revision has six conflict-buffer
entries a slice (RTL freeze at commit `49437b3`, the sizing rule of the
specification, Floorplan, Outline at RTL freeze), which rebuilt both levels.
The figures below come from the flow of commit `104379d`: the slice run r15
and the top run r16, with the whole sign-off and the own checks run on them.

- `rob_slice` (r15): SIGNOFF OPEN, 27 checks passed. Hold misses by 1.2 ps
  at FF at one return-data input, and 29 loads of one repair buffer are over
  the slew limit by up to 26 ps. Both stand in `signoff/pending`.
- `bluegill_rob` (r16): SIGNOFF FAIL, 26 checks passed. Setup misses by
  53.9 ps at SS on the return tag (listed as open), and hold by up to 27 ps
  at one scan input into slice 4 and at FF on 224 endpoints, mostly return
  data ports into slices 0, 2, 5 and 7, whose clock pins are the latest. The routing check failed only because the pending list still
  named the M6 jog that r16 removed, and levels failed because the slice's
  first run said FAIL. With the pending list corrected, a run of those two
  checks gives routing PASS and levels OPEN, since the slice's run is now
  OPEN.
- Own checks: scan shift through all 35 chains, layout targets, four-state
  reset and the four- and two-entry workloads pass. Flat timing fails:
  setup -133.7 ps at SS on the return tag, skew over every sink 139.0 ps at
  SS, and the slice pins spread 42.7 ps; hold passes at SS and FF.

The slice outline is 164.92 by 123.66 um (20,394 um2) and the die 169.24
by 1,077.30 um (182,319 um2), inside the goals of 20,600 and 184,500 um2.
SRAM timing rests on typical-only views with a 10% derate, so figures
through the SRAMs are estimates.

Open work, in the order that unblocks most:

- The return tag misses setup by 53.9 ps at the top and 133.7 ps in flat
  timing. It has now had three attempts (r10's lookup rework, r14's views,
  r16's band balance and shorter legs) and is 16 ps worse with six entries.
  The next step is to move the bank decision one edge later, which changes
  the cycle table, the models and the slice's data pipeline.
- The slice's timing views were written from an extraction made afresh in
  the view session, which gives a mean register latency 56 ps below the
  final stage's extraction that flat timing and sign-off read (212.6 against
  268.2 ps at SS). The band was balanced to the lower figure, so in flat
  timing the slices run 51 ps later than the band. The view stage now reads
  the final stage's SPEF (commit `f166d7c`), and the slices then sit within
  4.3 to 5.2 ps of their views at every corner; the top is to be rebuilt
  on those views.
- The slice pins spread 42.0 ps at SS on the extracted wires against 20 ps:
  the legs with a horizontal run arrive 25 to 40 ps early (r16). The legs
  need matching on extracted wires, or the same surroundings.
- Each slice tree spreads 95.5 ps at SS in context against 35 ps (r15,
  flat timing).
- Revision A1: the patches, bench, interface section and XOR script are in
  place. The ECO scripts (`eco/a1_trial.tcl`, `eco/a1_stall.tcl`,
  `eco/a1_ras.tcl`) were tried only on r14's four-entry top: the trial stall
  path keeps 546.9 ps at SS, the changes use 17 and 5 spares, and the new
  logic matches the patched RTL over every input value, but 13 and 4 router
  violations remain on the touched nets. They are not run by make, not run
  on r16, and have no equivalence, XOR or sign-off run yet. The hand-off of
  both revisions and the release are not done.

| Target (the specification's) | Measured | Run | State |
| --- | --- | --- | --- |
| Main clock 850 MHz at SS with OCV, setup | slice +74.1 ps; top -53.9 ps (return tag to the bank decision); flat -133.7 ps | r15, r16 (sign-off) | slice met; top open |
| Hold at FF | slice -1.2 ps (sign-off), +3.6 ps (flow); top -27.6 ps at TT and -25.6 ps at FF (scan input into slice 4, return data ports into slice 2); flat +1.5 ps | r15, r16 | flat met; slice and top open |
| Release pick meets the clock (R7, revised) | +122.8 ps from the arrival bits, +16.6 ps through the drained-slot bypass (30 ps of margin asked) | r16 | met; bypass margin open |
| Insertion delay at most 595 ps (target 580) | 584.5 ps (SS), 462.3 ps (TT), 395.3 ps (FF) | r16 | limit met; target missed at SS |
| Skew over every sink at most 100 ps (target 85) | 139.0, 116.5 and 103.5 ps at SS, TT and FF | r16 | open |
| Slice clock pins within 20 ps at SS and FF | 42.7 ps at SS, 40.1 ps at FF (flat) | r16 | open |
| SLVT at most 32% of cells | slice 0.36%, top 10.9%, block 1.45% | r15, r16 | met |
| Slew, capacitance and fanout | slice: 29 pins over the 320 ps slew limit by up to 26 ps; top met | r15, r16 | slice open |
| Partition utilization 53%, channels at most 12 um | 52.9% routed; channels 9.97 to 10.04 um | r15, r16 | met |
| Spares at least 3% of cell area, within 30 um | slice 3.78%, 23.1 um; top 3.52%, 22.7 um | r15, r16 | met |
| Static IR drop 3% (1.5% a level) | slice 0.89% at 39.4 mW; top 0.41% | r15, r16 | met |
| Scan shift through every chain | 35 chains pass on the final netlists of both levels | r16 | met |
| Sustained release rate, four entries | 946 per 1000 cycles (at least 850) | `make entries4` | met |
| Sustained release rate, two entries | 945 per 1000 cycles (at least 800) | `make entries2` | met |
| Sustained release rate, six entries (sign-off bench) | 942 per 1000 cycles | r15 | met |
| Every size from 2 to 6 builds and passes | every bench test at each size | `make entries` | met |
| Uncontended return to release | 6 cycles (at most 9) | r03 | met |
| Satisfied wait to wake | 1 to 2 cycles (at most 4) | r03 | met |
| Coverage of lines and branches | 100% and 100% (496 lines, 152 branches), in continuous integration | bench at six entries | met |
| Slice area goal 20,600 um2, die 184,500 um2 | 20,394 and 182,319 um2 | r15, r16 | met |
| Cells per slice, planned about 18,000 with six entries | 17,915 at synthesis | r15 | |
| Cells at the top, planned about 16,500 with six entries | 16,776 at synthesis | r16 | |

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
| `make handoff` | GDS, LEF, Liberty of each corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | The whole sign-off of the slice, then of the top, then the project's own checks (scan shift, layout targets and spare-cell maps, flat timing, four-state); takes hours |
| `make own-checks` | The project's own checks alone, on the final databases |
| `make entries4`, `make entries2`, `make entries` | Every bench test and the workload on copies built with four entries (at least 850), two (at least 800), and each size from 2 to 6 |
| `make a1-bench` | Revision A1's patches applied to a copy of the RTL and bench in `build/a1`, and every bench test with A1's own run |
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
