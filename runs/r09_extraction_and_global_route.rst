r09: extraction order, the top's global route, and the slice ECO
==================================================================

This run found the cause of the slice's sign-off routing, DRC and LVS
failures of r07 and the cause of the top's global-routing overflow of r08,
and took the top through detailed routing for the first time. The runs are
``make slice-gds``, ``make signoff-slice`` and ``make top-route``, on the RTL
of r05 at both levels.

Extraction rewrites the routed wires
------------------------------------

The router's own checker, run on the routed database (``7_route.odb``) over a
20 by 30 um window at the slice's west edge, found no violation. The same
check on the final database (``8_final.odb``) found 1,149 in the same window:

.. code-block:: text

   7_route.odb                       MARKERS 0
   8_final.odb                       MARKERS 1149
   7_route.odb, extract_parasitics   MARKERS 1149

The final stage saved its database and wrote the DEF for the stream after
``extract_parasitics``, which rewrites each net's wire. The database then
broke the router's rules (Min_Area on M2 to M6, corner spacing, shorts at the
return pins), the stream lost wires, and the deck read the rewritten vias.
The final stage of both levels now writes the database, the DEF and the
netlist before extraction, and the slice abstract is written before its
view is extracted. With no change to routing, the slice's sign-off run
passed routing, drc and lvs, and only the four slew pins stayed open:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row rob_slice:lvs: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row rob_slice:routing: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row rob_slice:drc: remove the row
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst _18314_/A2 0.3206 ns (at most 0.32)

The three pending rows were removed.

The global router blocks the last layer over a hard macro
---------------------------------------------------------

Short global routes of the clocked top (two congestion iterations, about a
minute each) separated the causes. Removing every obstruction of the slice
abstract, or its supply pins, left the result unchanged, while deleting the
slices or declaring their master a core cell gave M7 its full capacity. The
router therefore blocks a hard macro on M7, the last routing layer, whatever
its abstract says. With M8 added to the router's layers and given no
capacity, M7 regains its capacity over the slices and no guide lands on M8:

.. code-block:: text

   layers M2-M7:                    M7  315,195 resource   0.84% used   overflow 141,685
   layers M2-M8, M8 adjustment 1.0: M7 1,579,395 resource  9.52% used   overflow 0
                                    M8        0 resource   no guide

The routing stage now routes globally with M8 at no capacity, stops if any
guide reaches M8, and routes in detail to M7.

Top detailed routing
--------------------

The top then routed in detail at 8 threads in 49 minutes. The router stayed
near 2,600 violations from its 4th to its 15th iteration, mostly spacing on
M5 and M6, and then fell to 20 and on to 6:

.. code-block:: text

   9473 4167 3866 2896 2789 ... 2571 2565 2559 2087 1940 1948 1856 1824 20 20 9 ... 7 7 9 6 6 6
   violation type: Short   srcs: inst:u_slice0 net:net8738   on Layer M6
   violation type: Lef58CutSpacingTable   srcs: net:net8865   on Layer V6

The spacing violations came from the supply straps in the strips. The M7
pair in each strip dropped a via stack onto every rail, with pads on M3 to
M6 every 0.27 um, and 1,187 of the 2,125 return pins on the west edge lay
within spacing of such a pad on the M6 track that the bit takes across the
strip. The next floorplan (r11 and later) keeps the M7 pairs over the
slices and gives each strip an M3 pair along the die edge, which leaves no
pad on M4 to M6 in the strips. The legalizer keeps cells off the sites
under an M3 strap, so a pair in the middle of the strip split each row into
two runs too short for a scan flop (DPL-0036 on four strip spares); the
pair therefore sits at the row ends.

The stage's last command failed after the database was written, because
the script had been edited while the run read it. The database is complete,
and the later stages were run on it.

Slice ECO
---------

The four slew pins of r07 were first repaired with buffers (``repair_design
-slew_margin 5`` on the extracted wires, 5 buffers in 3 nets) and the seven
touched nets routed again. In a fresh session the detailed router took the
whole slice through its first iteration again and found 1,342 violations
(M1 and M2 spacing), with about half an hour an iteration at 3 threads, so
the run was stopped. The ECO stage now swaps threshold voltages only: the
driver of each pin within 10 ps of the 320 ps limit moves to its SLVT twin,
which keeps the cell's layout and every wire.

.. code-block:: text

   eco: 6 pins within 10 ps of the 320 ps slew limit
   eco: _17380_ OAI21x1_ASAP7_75t_R to OAI21x1_ASAP7_75t_SL
   eco: u_cbuf.entries\[1\].word\[268\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   eco: 2 drivers moved to SLVT

The slice's whole sign-off run then passed:

.. code-block:: text

   SIGNOFF PASS rob_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It passed again (28 checks, with its record) after the top's RTL change of
r10, which the levels check of the top asks for.

Top sign-off
------------

The routed top of r09 was given the ECO stage (20 drivers to SLVT for slew),
its final stage, stream and a whole sign-off run. Before the run, the
pending list still carried the rows of r08, so every check that passed was
reported as a failed row:

.. code-block:: text

   OPEN  structure    fail unread_input: 4 unread inputs ... cfg_wdata[26], cfg_wdata[27], cfg_wdata[28], cfg_wdata[29]
   OPEN  crossings    fail unlisted/func: 1284 crossings with no [[crossing]] entry
   OPEN  macros       fail lef/rob_slice: 12 differences from the LEF that the layout was made with
   OPEN  routing      fail rules/Short/M6: 5 ... VDD and net8738 at 48.784 114.506 um
   OPEN  slack        fail setup/func/SS: -0.062573 ns, ret_slot[1] to cmd_drain_slot[2]$_DFF_P_/D
                      fail hold/func/SS: -0.023316 ns, u_slice3/sts_double to error_double$_SDFF_PN0_/D
                      fail output_hold/func/SS: -0.017341 ns, u_slice2/rel_data[202] to rel_data[714]
   FAIL  ir           fail pending/*: nothing fails under the pending row bluegill_rob:ir   (drop 0.373%)
   FAIL  drc          fail pending/*: nothing fails under the pending row bluegill_rob:drc
   SIGNOFF FAIL bluegill_rob (not signed off): 10 passed; failed: gatesim, equiv, rtl, placement, grid, antenna, power, ir, drc, corners, parasitics, clocks, electrical; open: structure, crossings, macros, routing, lvs, slack, levels, record

The bits 29:26 of the register write data fall on no field (INJECT leaves
them reserved) and are now listed as unread inputs with that reason. The
register port's handshake, its held data and the two resets are listed as
crossings. The abstract difference and the hold misses led to r12 and r13.
Flat timing of this layout (``scripts/flat_timing.sh``) gave an insertion
delay of at most 561.8 ps at SS and a skew of 118.3 ps over every sink, with
the slice pins 41.7 ps apart and each slice tree spreading 76.5 ps.
