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

<img src="runs/pictures/bluegill_rob.png" alt="Routed top: eight slices in a column, the band in the middle" height="360">
<img src="runs/pictures/rob_slice.png" alt="Routed slice: macro columns at the west and east, logic between" height="180">

The documents are in `doc/`: the specification, the interface (ports,
registers and every collision rule), the partition's ports, integration
notes and the design-review table. Run records are in `runs/`.

## State

The design is **not signed off**. The slice signs off: its whole run gives
SIGNOFF PASS (28 checks, run r09). The top is routed, streamed and run
through the whole sign-off (run r14), which gives SIGNOFF OPEN: 28 checks
pass and two stay open: setup on the return tag (-29.3 ps at SS) with 8.7 ps of hold
at FF on the return data ports, and one router violation where the net to a
drain-command pin of slice 0 jogs on M6 inside the slice. Flat timing of
the whole hierarchy misses setup by 68.3 ps at SS and hold by 22.2 ps at FF;
its insertion delay (594.5 ps) and skew over every sink (96.8 ps) meet
their limits. `signoff/pending` lists every miss with its figure, and
`runs/` holds the records.

The RTL was frozen at commit `3f173b4`. One change followed, with its
reason from a report: the bank decision is formed for both outcomes of the
return's slot lookup (commit `39ab792`, r10), which took the return tag
from -61.8 ps to -35.0 ps after global routing. The outline that 53% slice
utilization gives is derived in the specification (Floorplan, Outline at RTL
freeze): the slice is 159.30 by 123.66 um (19,699 um2) and the die 163.62 by
1,077.84 um (176,356 um2). The layout figures below come from the flow of
commit `6b99a99`. SRAM timing rests on typical-only
views with a 10% derate, so figures through the SRAMs are estimates.

Open work, in the order that unblocks most:

- Meet the return tag (-29.3 ps) and hold at the return ports (-8.7 ps at
  FF at the top, -22.2 ps in flat timing), and the pick budget (R7, r06).
  The top ECO's clock-pin matching delays the slice pins by up to 30 ps,
  which took the skew over every sink under 100 ps but costs the return
  ports that much hold.
- Keep the net to slice 0's drain-command pin out of the slice's M6 (r14).
- Narrow the slice tree (76.5 ps at SS against the plan's 35 ps), and
  balance the band to the slice sinks as flat timing sees them: in context
  they average 544.2 ps at SS against the band's 508.2 ps, about 50 ps more
  latency inside the slice than its view records.

| Target (the specification's) | Measured | Run | State |
| --- | --- | --- | --- |
| Main clock 850 MHz at SS with OCV, setup | slice +131.3 ps; top -29.3 ps (return tag to the bank decision); flat -68.3 ps | r09, r14 | slice met; top open |
| Hold at FF | slice +4.3 ps; top -8.7 ps on 296 return data ports; flat -22.2 ps | r09, r14 | slice met; top open |
| Release pick within 880 ps (R7) | 990 ps from the arrival bits, 1,115 ps through the drained-slot bypass, not measured again since | r05, r06 | open |
| Insertion delay at most 595 ps, skew 100 ps | insertion at most 594.5 ps (SS), 458.2 ps (TT), 387.7 ps (FF); skew 96.8, 85.0 and 86.2 ps | r14 | met |
| Slice clock pins within 50 ps at SS and FF (R10) | 20.2 ps at SS, 44.3 ps at FF (extracted) | r14 | met |
| SLVT at most 32% of cells | slice 0.43%, top 10.2%, block 1.5% | r14 | met |
| Partition utilization 53%, channels at most 12 um | 53.5% routed; channels 9.97 to 10.04 um | r14 | met |
| Spares at least 3% of cell area, within 30 um | slice 3.44%, 22.8 um; top 3.27%, 22.7 um (routed) | r14 | met |
| Static IR drop 3% (1.5% a level) | slice 0.89% at 38.3 mW; top 0.40% at 315 mW | r09, r14 | met |
| Scan shift through every chain | 35 chains pass on the final netlists of both levels | r14 | met |
| Sustained release rate, four entries | 942 per 1000 cycles (at least 850) | r03 | met |
| Sustained release rate, two entries | 945 per 1000 cycles (at least 800) | r03 | met |
| Uncontended return to release | 6 cycles (at most 9) | r03 | met |
| Satisfied wait to wake | 1 to 2 cycles (at most 4) | r03 | met |
| Coverage of lines and branches | 100% and 100% (490 lines, 144 branches), in continuous integration | r03 | met |
| Cells per slice, planned 20,000 | 17,041 at synthesis | r07 | |
| Cells at the top, planned 12,000 | 16,395 at synthesis | r10 | over plan, inside the lock's ceiling of 24,000 |

## Own checks

Each script prints one PASS or FAIL line per target and exits non-zero on a
failure or on an input that it cannot read. The table says on which bad
input each was seen to fail.

| Script | Checks | Seen to fail on |
| --- | --- | --- |
| `scripts/scan_shift.sh` | A pseudo-random pattern shifted through every chain of both levels in Icarus, length and polarity read from the netlist | the unstitched scan outputs' second drivers, a broken link, a tied scan enable, a wrong chain length |
| `scripts/check_layout.py` | SLVT share, slice utilization and outline, channels, spare share and reach; writes the spare-cell maps | a tightened limit, three deleted spare clusters, a wider slice, a moved slice |
| `scripts/flat_timing.sh` | Setup at SS, hold at SS and FF, insertion delay and skew over every sink at SS, TT and FF, slice pin spread and tree skew, in sta on both levels' netlists and SPEF | a missing SPEF, a broken netlist, unannotated nets |
| `scripts/fourstate.sh` | No control output unknown after reset, in Icarus | a copy of the RTL whose `rel_valid` register keeps its value in reset (119 cycles with an unknown control output) |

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
| `make entries2` | The sustained workload built with two conflict-buffer entries |
| `make fourstate` | Four-state reset simulation in Icarus |
| `make refcheck` | Bench traces replayed through the Python reference model |
| `make model` | The Murphi protocol models (outside continuous integration) |
| `make pictures` | Layout pictures of the latest stage of each level |

Build products go to `build/`. Continuous integration runs `.ci/run`, which
calls `make check`.
