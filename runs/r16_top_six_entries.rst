r16: the top with six entries and equal clock legs
==================================================

r16 rebuilds ``bluegill_rob`` on the routed slice of r15. The top's clock
is new: each slice pin and the band root is reached through a leg of its
own, with a channel buffer, a second buffer and a tap, and about 270 um of
wire from the channel buffer. The band is balanced to the slice view's
latency taken with the tap's edge and the derates. The M7 tracks are moved
onto the slices' command pins. It runs ``make top-gds`` on the flow of this
revision, from the floorplan on.

Floorplan and placement
-----------------------

The die is 169.24 by 1,077.30 um (182,319 um2, inside the 184,500 um2 goal),
with 2,307 um2 of top cells in a band of 101 rows. At placement, with ideal
clocks, the worst setup slack is -0.6 ps: the return tag's drain command
copies miss by 0.4 ps, and the pick keeps 64.7 ps from the arrival bits and
2.2 ps through the drained-slot bypass.

Clock
-----

The legs of the tree stage, timed with estimated wires:

.. code-block:: text

   clock: u_slice7 leg of 269.6 um with a 0.0 um run out and back
   clock: u_slice6 leg of 269.6 um with a 66.8 um run out and back
   clock: u_slice5 leg of 269.6 um with a 2.3 um run out and back
   clock: u_slice4 leg of 269.6 um with a 69.1 um run out and back
   clock: slice pins at SS from 237.6 to 250.9 ps, spread 13.3 ps
   clock: slice pins at FF from 171.1 to 183.4 ps, spread 12.3 ps
   clock: band registers at SS have a mean of 451.8 ps against 447.1 ps at the slices' registers
   clock: band registers at FF have a mean of 301.0 ps against 295.4 ps at the slices' registers

The band's leg keeps the band within 6 ps of the slices at both corners,
where the padded band of r14 was 11 ps late at SS and 21 ps early at FF in
the trial on r14's placement. On the extracted wires the pins spread much
more:

.. list-table:: Slice clock pins on the extracted wires, SS
   :header-rows: 1

   * - Leg
     - Slices
     - Pin arrival
   * - Straight up the centre line
     - 0, 7
     - 277.7, 277.5 ps
   * - Second buffer in the far channel, back down to the pin
     - 2, 5
     - 278.8, 278.7 ps
   * - 67 um run out and back in the pin's channel
     - 1, 6
     - 253.3, 252.1 ps
   * - 69 um run out and back at the band's edge
     - 3, 4
     - 236.7, 252.3 ps

The pins spread 42.0 ps at SS and 38.1 ps at FF, against 20 ps. Every leg
with a horizontal run arrives 25 to 40 ps early. The matching step had
lengthened those runs with wires estimated on M7 alone, but the vertical
legs run 270 um along the M7 straps and the command buses over the slices,
and the extracted wires carry their coupling, while the horizontal runs lie
in the nearly empty channels. The legs therefore need their matching from
extracted wires, or the same surroundings on every leg. Nothing was swapped
after routing to hide the spread.

Routing
-------

Global routing ended with no overflow. The repair after it stopped in the
router's incremental mode on its first move:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (40, 966) usage=65532 limit=3400

The usage is a negative count read as unsigned. The repair now times the
changed nets with estimated wires and the whole top is routed globally
again after it, which costs about six minutes. Detailed routing went from
10,730 violations to none in 22 iterations (46.7 minutes on 12 threads).
The net to slice 0's drain-command pin, which jogged on M6 inside the slice
in r14, now drops straight onto its pin.

Timing
------

.. list-table:: Return tag and pick at SS (worst slack)
   :header-rows: 1

   * - Stage
     - Return tag
     - Pick, arrival bits
     - Pick, drained-slot bypass
   * - Placement, ideal clocks
     - -0.4 ps
     - +64.7 ps
     - +2.2 ps
   * - Clock tree, after repair
     - -36.6 ps
     -
     -
   * - Global route, after repair
     - -49.9 ps
     - +116.2 ps
     - +13.0 ps
   * - Extracted, final
     - -50.9 ps
     - +122.8 ps
     - +16.6 ps

The return tag ends at the bank scheduler's entry-valid bits and the drain
command copies, as in r14, and is 16 ps worse with six entries and the
repair on estimated wires. The pick meets the clock. Through the bypass it
keeps 16.6 ps, short of the 30 ps margin that the specification asks of it.

The extracted top misses hold by 4.4 ps at FF, on return data ports into
slice 2, whose pin is among the latest.

Flat timing
-----------

``scripts/flat_timing.sh`` on both final netlists and SPEF (the slice of
r15 in every copy):

.. list-table:: Flat timing of r16
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Target
   * - Setup
     - -133.7 ps (850 endpoints)
     -
     -
     - 0
   * - Hold
     - +21.1 ps
     -
     - +1.5 ps
     - 0
   * - Insertion, latest sink
     - 584.5 ps
     - 462.3 ps
     - 395.3 ps
     - 580 ps (limit 595)
   * - Skew over every sink
     - 139.0 ps
     - 116.5 ps
     - 103.5 ps
     - 85 ps (limit 100)
   * - Slice pin spread
     - 42.7 ps
     - 40.9 ps
     - 40.1 ps
     - 20 ps
   * - Slice tree, in context
     - 95.5 ps
     - 75.3 ps
     - 63.1 ps
     - 35 ps
   * - Slice latency in context against its view
     - +51.3 ps
     - +39.1 ps
     - +32.2 ps
     - 5 ps

The slices run about 51 ps later in context than their views record at SS,
as in r14, although the views now take the tap's edge and the derates. The
cause is the view stage's own extraction: timing the same slice database
with the SPEF that its final stage wrote gives a mean register latency of
268.2 ps at SS, against 212.6 ps from the extraction made afresh in the
view session. Flat timing reads the final stage's SPEF and finds 263.9 ps.
The band was balanced to the low figure, so in flat timing the band's
registers sit about 60 ps before the block's mean, and the return tag,
which ends in the band, loses that on top of its 50.9 ps at the top. The
view stage now reads the final stage's SPEF; r16 was built before that
change.

Hold passes in flat timing at both corners, where the slices' 35 ps early
budget covers the late slice pins. The top alone, timed with the slice's
views, misses hold by 4.4 ps at FF on return data ports into slice 2, whose
pin is among the latest. The two analyses were not reconciled.

Sign-off
--------

``signoff run signoff/bluegill_rob.toml --record`` on r16 gave:

.. code-block:: text

   OPEN  slack        23 of 30 items passed, 441 s
           fail setup/func/SS: -0.053899 ns (at least 0), ret_slot[0] to u_bank_sched.entry_valid[5]$_SDFF_PN0_/D; 137 of 8024 endpoints miss
           fail hold/func/TT: -0.02759 ns (at least 0), scan_in[17] to u_slice4/scan_in[1]; 6 of 8020 endpoints miss
           fail hold/func/FF: -0.025637 ns (at least 0), scan_in[17] to u_slice4/scan_in[1]; 224 of 8020 endpoints miss
   FAIL  routing      6 of 7 items passed, 638 s
           fail pending/*: nothing fails under the pending row bluegill_rob:routing: remove the row
   FAIL  levels       0 of 1 items passed, 0 s
           fail rob_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL bluegill_rob (not signed off): 26 passed; failed: routing, levels; open: slack

The deck (258 rules), LVS, IR drop (0.41%), the clock checks (port
registers within 9.3 ps of the mean, clock slew 17.7 ps at TT) and both
goals passed. The routing check failed only on the stale pending row of
r14's M6 jog, which r16 no longer has, and levels because the slice's own
run of r15 said FAIL. The pending list was corrected after the run, and the
slice's run, given its pending rows, says SIGNOFF OPEN (27 passed; open:
slack, electrical). A run of the top's routing and levels checks alone
(``--only levels,routing``) then gives routing PASS and levels OPEN. The
hold misses at FF are mostly return data ports into slices 0, 2, 5 and 7,
whose pins are the latest on the extracted wires.

Views from the final extraction
-------------------------------

After r16 the slice's views were written again with the view stage reading
the final stage's SPEF (``make`` of the three views on the same slice), and
flat timing was run again on the same layouts. Only the view latency check
changes:

.. list-table:: Slice latency in context against its view
   :header-rows: 1

   * - Corner
     - View, fresh extraction
     - View, final SPEF
     - In context (flat)
     - Difference now
   * - SS
     - 212.6 ps
     - 268.2 ps
     - 263.0 to 263.9 ps
     - -4.3 to -5.2 ps
   * - TT
     - 156.4 ps
     - 200.1 ps
     - 195.0 to 195.5 ps
     - -4.6 to -5.1 ps
   * - FF
     - 123.7 ps
     - 160.4 ps
     - 155.5 to 155.9 ps
     - -4.5 to -4.9 ps

Slices 1, 3 and 6 stay 0.2 ps over the 5 ps limit at SS and TT. Flat timing
counts from the first cell inside the slice, so it leaves out the few ps of
wire between the slice's clock pin and that cell, which the view counts.
The top of r16 was balanced to the old figures and has not been rebuilt on
the new views.
