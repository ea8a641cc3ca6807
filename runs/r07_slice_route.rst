r07: slice clock tree, routing and sign-off
===========================================

The slice was taken from its placed database (r01) through the clock tree,
routing, fill, extraction and the stream, and then through a whole run of
``signoff``. The run is ``make slice-gds NUM_CORES=8`` followed by
``make signoff-slice``, on the RTL of r05.

Clock tree
----------

The first tree put the SRAM clock pins on a leaf chosen by distance alone.
One of them landed on the gated ``u_out.release_clk`` net, and another hung
37.8 um from its buffer with 91 ps of slew. The SRAMs now get a BUFx4 of
their own beside the pin, driven from the net that feeds the nearest
ungated leaf buffer of the register tree. Leaf clusters were cut from 16
sinks within 40 um to 10 sinks within 20 um, which narrowed the spread of
the four conflict-buffer entries' registers from 270-304 ps to 272-283 ps
at SS.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 261 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1043 sinks.
   [INFO CTS-0036]  inserted 24 delay buffers
   clock: u_banks.banks\[3\].u_data.u_macro/clk on clkbuf_macro_6 from clknet_4_13__leaf_clk_regs

The tree builder treats the 261 clock gates as macro sinks and balances the
register tree against them with delay buffers. The register latency at SS
spans 265 to 345 ps (SRAM pins included), about 80 ps, against the plan's
35 ps for one slice tree. The mean is 264 ps at SS and 157 ps at FF
(estimated from placement).

Hold repair first ran with a 15 ps margin over both modes at once. Every
scan link runs straight from one flop to the next, so nearly every flop
failed, and repair stopped at its buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 4237 endpoints with hold violations.
       final |       0 |    4449 |            0 |    +3.3% | -29.252 | -1849.906 | acc_wave[2]$_DFF_P_/D
   [ERROR RSZ-0060] Max buffer count reached.

Hold is now repaired in the functional mode with an 8 ps margin and then in
the shift mode with 2 ps. That took 1,969 buffers and left no violation in
either mode. Most of them sit on the return ports and the SRAM inputs,
whose registers lie up to 80 ps from the mean clock arrival.

Routing
-------

Global routing and its repair added 8 buffers for slew and 241 for hold.
The detailed router took 14 iterations and about 50 minutes at 8 threads
to clear 7,459 violations. A first routed database was lost because the
fill step named only the LVT fillers (``DPL-0050 No fillers found for
RVTN``) before the database was saved. The routed database is now saved
before fill, and the final stage fills with the fillers of all three
threshold voltages.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7459.
   [INFO DRT-0199]   Number of violations = 1233.
   [INFO DRT-0199]   Number of violations = 741.
   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0199]   Number of violations = 0.
   flow: timing of 8_final at SS
   worst slack max 131.3
   worst slack min 0.6

Before the rerun, a check of the written netlist found that the tie cell
and buffer which drove each ``scan_out`` bit before stitching were still in
the database, on a net named like the port, so the netlist drove each bit
twice. The stitch now removes the dead buffer and tie, and the slice was
rebuilt from its floorplan.

.. list-table:: Slice by stage
   :header-rows: 1

   * - Stage
     - WNS at SS
     - Hold
     - Utilization
   * - Placement (r01, ideal clock)
     - +304.5 ps
     - not timed
     - 51%
   * - Clock tree, after repair
     - +122.9 ps
     - met, 1,969 buffers
     - 53%
   * - Routed and extracted
     - +131.3 ps
     - +0.6 ps
     - 53.5% (``check_layout.py``)

Sign-off
--------

``make signoff-slice`` (``signoff run signoff/rob_slice.toml``), then the
same with ``--record``:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst _18314_/A2 0.3206 ns (at most 0.32)
   OPEN  lvs          6 of 7 items passed
           fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS
   OPEN  drc          2 of 8 items passed
           fail rule/V1.M2.EN.2: 6454 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
           fail rule/M3.S.6: 521 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   OPEN  routing      5 of 17 items passed
           fail rules/Min_Area/M2: 7609 ...
           fail rules/Corner_Spacing/M3: 1509 ...
   figures: power_mw=38.295 setup_slack_ns=0.13129 hold_slack_ns=0.004337 wire_length_um=3.2956e+05
   SIGNOFF OPEN rob_slice (not signed off): 23 passed; open: routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Sign-off of the slice
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, size, bench, coverage, mutants, rtl, equiv, gatesim, structure, crossings
     - pass
   * - timing: sdc, constrained, exceptions, clocks, corners, parasitics, slack
     - pass; setup +131.3 ps at SS, hold +4.3 ps
   * - placement, macros, grid, antenna (no rules in the kit)
     - pass
   * - power, ir
     - pass; 38.3 mW at the workload, 28.2 mW of it in the SRAMs; 0.89% drop (6.2 mV)
   * - electrical
     - open: 4 pins over the slew limit by at most 0.6 ps
   * - lvs
     - open: 3 short M2 wires missing from the stream
   * - drc
     - open: 7,090 violations of the deck
   * - routing
     - open: 11,486 violations in the checker's run

The flow's detailed route ended with no violation of its own, while the
checker finds Min_Area on M2 and corner spacing on M2 to M5 on the same
database, and the deck finds V1 enclosure and corner spacing where stock
blocks have none. The cause is not found yet. The stream also lacks three
short M2 wires of the database. The slew misses are left for an ECO on the
routed database. The netlist of this run (``8_final.v``) still holds the
filler cells, because the final stage named them by Liberty cell, which
fillers have none. The stage now names them by master; the database and
stream are unchanged by that.
