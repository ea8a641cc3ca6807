r27: the top's clock legs and band at four entries
==================================================

r26 left A0's flat timing with 90.4 ps of skew at SS against 85 ps and
flat hold at -21.7 ps at FF from the top's input ports to band registers.
r27 traces both to the top's clock stage, changes it, and runs the top
again from the clock stage on r26's placed top and routed slice.

Causes
------

The script reads r26's top at the clock stage and after routing, and
reports the clock arrival at each slice pin and the mean over the band's
registers at SS. The clock stage estimates the legs' wires on M7. The
routed values come from the extraction that the ECO stage reads.

.. list-table:: r26 top, clock arrival at SS (ps)
   :header-rows: 1

   * - Wires
     - u_slice0 to u_slice3
     - u_slice4 to u_slice7
     - Band registers, mean
   * - Estimated on M5
     - 306.0, 294.9, 305.1, 291.8
     - 323.8, 311.0, 301.2, 311.9
     - 597.5
   * - Estimated on M6
     - 262.8, 254.4, 262.1, 255.0
     - 278.3, 268.8, 261.0, 269.5
     - 553.3
   * - Estimated on M7 (the clock stage's setting)
     - 248.6, 241.2, 248.0, 240.5
     - 261.3, 253.7, 247.2, 254.3
     - 523.5
   * - Extracted after routing
     - 211.9, 205.4, 209.4, 216.3
     - 253.0, 234.2, 230.1, 236.8
     - 532.3

The clock stage matched the eight legs to within 8.1 ps and only then
hung the band's leg on the north channel buffer. The routed net of that
buffer has about 140 um more wire than the south one, which loaded the
north half after the match. The estimate already shows the north pins
later, and the extraction puts each of them 25 to 37 ps after its mirror
slice in the south half, ``u_slice4`` last. Routing also moved the band
against the slices. The extracted legs came about 25 ps earlier than the
M7 estimate, while the band, whose tree is routed on M2 to M5, came 9 ps
later. The band's registers therefore ended 44.1 ps after the slices'
registers at SS and 26.5 ps at FF (mean slice pin plus the slice view's
latency), against 10.4 and 1.5 ps at the clock stage. The input ports'
budgets count from a register nearest the mean of all sinks, which is a
slice register, so the late band took the ports' hold.

Changes
-------

- The band's leg has its own channel buffer (``clk_leg_band``) beside the
  root, so the two halves have four legs each, and the legs are matched
  with the root's whole load in place.
- The band is aimed 30 ps before the slices' registers at SS, the shift
  that routing gave in r26 (33.7 ps at SS, 25.0 ps at FF). The last pad
  stage takes the size and threshold, among BUFx2 to BUFx5 in SLVT, LVT
  and RVT, that bring the band nearest, or is removed again.
- A1's kept pin vias no longer fail the pre-routing check against each
  other where both stood at these places on different nets in A0, which
  met the rules with both (below).

Attempt 1 used LVT pads, so that the routed top could be matched by
threshold swaps afterwards. At the clock stage the band then came 29.3 ps
before the slices at SS but 45.9 ps at FF, a wider gap between the
corners than with SLVT pads, and the specification keeps threshold swaps
and pads off the routed tree. It was stopped at the clock stage's repair,
and the pads stay SLVT.

Attempt 2 runs ``make top-final`` from the clock stage on a copy of r26's
build, in a clone at commit ``16d58a9`` with the clock stage script of
commit ``b8e9b7d`` in place. Its clock stage gave:

.. code-block:: text

   clock: slice pins at SS from 243.4 to 251.5 ps, spread 8.1 ps
   clock: slice pins at FF from 174.2 to 183.8 ps, spread 9.6 ps
   clock: the last band pad is BUFx2_ASAP7_75t_SL
   clock: band registers at SS have a mean of 498.2 ps against 511.0 ps at the slices' registers
   clock: band registers at FF have a mean of 306.6 ps against 337.9 ps at the slices' registers

The band lands 12.8 ps before the slices at SS, not 30 ps, since the
smallest pad stage is about 35 ps. If routing shifts it as in r26, the
band ends about 21 ps after the slices at SS and 6 ps before them at FF.

A1's trial stage
----------------

In r26 the trial stopped before routing, because the kept A0 via of
``_23689_/A2`` on ``_08047_`` came within the V1 spacing of the kept A0 via
of ``_08007_``. Both vias stand at those places in r26's A0 DEF, on those
nets, and A0 passed the sign-off deck. The check now passes over a pair of
kept A0 vias whose A0 nets differ, and still checks a pair that shared a
net in A0 and is split by the change.

The trial ran again on r26's A0 with the changed check (the copy of the
ECO library had the check's change but not yet the blockage width call's).
It passes, with 0 failed checks in 1,423 s:

.. code-block:: text

   eco: 1031 pin vias: 234 kept where their M1 enclosure leaves the pin, 28 moved within their pins
   eco: 1 pin vias have no clear M2 past an adjacent line end: {_07508_ at (7.641, 533.673) near _06887_ at 7578 533700 7614 533718}
   eco: the detailed router counted 18 violations on the 200 routed nets, judged against each other, the cells and the blockages of held shapes near their guides
   eco:   Short srcs: net:_08029_ net:_13622_ bbox = (44.2440, 529.8790) - (44.2620, 529.9430) on Layer M3
   eco: PASS stall path slack 492.4 ps, at least 50 ps

The trial judges only the stall path's timing and that every touched net
is routed. Its router ended with 18 violations, one of them an M3 short
between ``_08029_`` and ``_13622_``, against 1 to 4 at six entries. A1's
stall stage, which writes the database, checks its routing on the merged
shapes; it has not run on the four-entry A0.

Attempt 2, routed
-----------------

The top routed with 0 violations after 21 iterations, and the final stage
reads setup +9.6 ps and hold +4.7 ps with the slice views. The ECO stage's
own closing report read a worst setup slack of -1572.7 ps that its path
report does not show and that the final stage's fresh session does not
see; it was not traced. Flat timing (``scripts/flat_timing.sh`` on the
clone's build) still fails:

.. code-block:: text

   flat_timing: PASS SS setup_wns 11.6 ps
   flat_timing: FAIL SS hold_wns -32.2 ps
   flat_timing: FAIL SS hold_failing_endpoints 25
   flat_timing: PASS SS insertion_max 542.8 ps (limit 580)
   flat_timing: FAIL SS skew 91.4 ps (limit 85)
   flat_timing: FAIL FF hold_wns -12.0 ps
   flat_timing: FAIL FF hold_failing_endpoints 37
   flat_timing: PASS FF skew 50.7 ps (limit 85)

.. list-table:: Routed top, clock arrival (ps, extracted)
   :header-rows: 1

   * - Figure
     - r26
     - r27, attempt 2
   * - Slice pins at SS, south (u_slice0 to 3)
     - 211.9, 205.4, 209.4, 216.3
     - 214.4, 207.8, 211.9, 220.2
   * - Slice pins at SS, north (u_slice4 to 7)
     - 253.0, 234.2, 230.1, 236.8
     - 234.2, 229.1, 224.9, 231.7
   * - Slice pin spread at SS
     - 47.6
     - 26.4
   * - Band registers after slice registers, flat, SS
     - 45.2
     - 51.8
   * - Band registers after slice registers, flat, FF
     - 28.7
     - 17.3

The band's own channel buffer brought ``u_slice4`` back among the north
pins, but the north half still arrives about 16 ps after the south half
once routed, against 8.1 ps of spread at the clock stage. The lead did not
hold: against the slice pins plus the view's latency, routing moved the
band 63.5 ps at SS (from 12.8 ps early to 50.7 ps late), not 33.7 ps as
in r26. The band now has four pad stages, and each pad's 60 um of wire
across the band is estimated on M7 but routed on the lower layers, so the
error grows with the pads. The worst hold paths run from the sequencer's
input ports to band registers (``seq_vm_done_valid`` to
``u_counters.vm_done_seen``), as in r26. A fixed lead is therefore no fix.
The band has to be matched on wires that the router has chosen, at global
routing at the latest, and the north and south legs need the same check.

What was not run
----------------

The top's sign-off, A1 and A2 on this database, and the layout pictures
of r27 were not made. The pictures under ``runs/pictures`` stay r26's.
