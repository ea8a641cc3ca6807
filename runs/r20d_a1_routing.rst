r20d: A1 routing against held blockages
========================================

r20d reworks the routing of the two A1 change stages on r20's A0 database,
in a scratch folder, and judges each trial with the sign-off command's
routing check. Nothing of r20's build was changed. r20 left 166 routing
violations and 139 deck markers in A1. The run that decides is r21.

Cause
-----

The stages hold every net that they do not route as special wiring, since
the router moves any routed net, whatever its wire type. The router applies
only the plain spacing against special wiring. The router's own check,
run on one spot of r20's A1 with its two nets as they are, shows it:

.. code-block:: text

   held net as a routed net:     MARKERS plain 1    Corner Spacing _00908_ and _08757_ on M3
   held net as special wiring:   MARKERS special 0
   held net as blockages:        MARKERS obs 5      the same marker, and 4 at the ends of via enclosures

Against a routing blockage the router applies every rule of the technology
LEF, corner spacing and end-of-line included, and the blockages do not
merge, so a via enclosure on a wire reads as a line end of its own. That
errs on the safe side.

Fix
---

A held shape within 0.5 um of a changed net's global-route guides (more
than the largest corner or end-of-line reach, 0.075 um on M7, plus a
pitch) now stands in as a routing blockage of its own size, and farther
shapes stay special wiring. The blockages take the LEF's rules from the
router, so no size is set by hand. The issue's proposal of blockages sized
to the end-of-line and corner spacing at each held end was not built,
because it blocks an adjacent track wherever a held line end lies beside
it, and a blockage of the held shape gives the router the exact rule.

Three more causes came out of the trials, each judged by the routing check
on the stage's database:

#. The wire path iterator of the database does not return a wire's patch
   rectangles (the router's RECT shapes, mostly for minimum area). Neither
   the held wiring nor the blockages had them, so the router drew against
   47,990 shapes that it could not see. They are now read back from a DEF
   of the database.
#. The new pin vias are placed by the stage, and the router sees their M2
   only as a pin, which it does not judge against held shapes. The site
   check measured the corner rule as a Euclidean distance, but the LEF's
   rule has no CORNERTOCORNER keyword, so the router requires 20 nm along
   x or along y. A via that kept its A0 place was also checked only against
   changed shapes, although the new route may reach it from the other side
   and leave an end of its enclosure bare where the A0 wire ran on. Both
   are fixed, and the end-to-end and corner spacings are read from the
   technology LEF. 36 vias move within their pins, and 18 pins with no
   clear site keep their A0 place.
#. A bare end of a pin via's M2 that still comes within the corner spacing
   of a line end on an adjacent track is lengthened along its track until
   it passes that end by 1 nm, so that the two face each other along a
   side. Pin M2 shorter than the minimum area (10 minimum-area faults in
   r20, where the router reached a pin by a stacked via) is lengthened too.

Results
-------

.. list-table:: Routing check of change 1 alone (``a1_stall``), r20's A0 database
   :header-rows: 1

   * - Trial
     - Violations
     - Kinds
   * - r20, both changes, held nets as special wiring
     - 166
     - corner spacing M2 to M5 128, end-of-line 27, spacing 1, minimum area 10
   * - held shapes as blockages, no patches
     - 49
     - corner spacing 13, end-of-line keep-out 27, end-of-line 7, spacing 2
   * - patches included
     - 11
     - corner spacing on M2, each at a pin via
   * - corner rule by x or y, A0 places checked
     - 7
     - corner spacing on M2, at pins that kept their A0 via
   * - bare via ends lengthened (15 vias)
     - 0
     -

The router's own count at the end of change 1 went from 0 (r20, which
judged nothing against held wiring) to 1 or 2 markers against blockages,
each at the end of a via enclosure of a held wire. The stage reports that
count and no longer calls it a verdict.

The whole A1 chain of this code (commit ``c5319da``) on r20's A0 database
was then run by the stages' own commands: change 1 (313 nets routed again
or cut to their driver), change 2 (164), the final views and the stream.
The sign-off command, with A1's configuration of that commit, gives:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 631 s
   PASS  drc          3 of 3 items passed, 2433 s
   PASS  lvs          7 of 7 items passed, 838 s
   OPEN  frozen       5 of 6 items passed, 199 s
           fail layer/M1: 66 changes: _00064_ (VIA12 new at 115.209 537.687), ...
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN bluegill_rob_a1 (not signed off): 29 passed; open: frozen

The 66 M1 changes are the new and removed V1 vias, by net. With those nets
named under ``[frozen] except`` (written by ``scripts/frozen_vias.py``), a
run of the frozen check alone passes with 66 changes allowed. The XOR of
the two layouts finds the base layers identical (20 layers), and setup is
+8.5 ps and hold +5.2 ps in sign-off (r20: +17.5 ps and +5.6 ps).

Flat timing of this A1 fails on hold at FF by 0.3 ps, on one path:

.. code-block:: text

   flat_timing: PASS SS hold_wns 2.1 ps
   flat_timing: FAIL FF hold_wns -0.3 ps
   Startpoint: seq_wait_wave[4] (input port clocked by clk)
   Endpoint: u_counters.vm_limit[160]$_DFFE_PP_

The same path had +0.4 ps in r20's A1. Its data path is unchanged, and its
capture clock arrives 0.8 ps later: the band's pad buffers and tree
(``clk_pad_band_1`` +0.3 ps, ``clkbuf_1_1_0`` +0.2 ps and smaller steps)
drive 0.1 to 0.4 fF more, the coupling of changed nets routed beside their
wires. The input delay's reference register moved too (+0.2 ps). The clock
wires are held, but nothing kept a changed net off the tracks beside them.

Two trials then kept changed nets off the tracks beside clock wires, by a
blockage strip one pitch wide on each side of every held clock shape within
reach of the guides, left open over the routed nets' pins:

* On every layer (36,802 strips), the router stalled at 147 violations
  after ten iterations, since on M2 and M3 the leaf wires lie among the
  pins. The trial was stopped.
* On M4 and above only, where the tree's upper levels run (3,498 strips),
  it fell to 2 violations by the twentieth iteration. The trial was stopped
  there because the router's later iterations hold about 35 GB, and a
  second such session beside r21 would have exhausted the machine's 47 GB.
  Its flat hold was not measured.

The router's memory rose from 11 GB to 35 GB at the first "stubborn tiles"
iteration in every trial with the blockages, with 4 threads as with 8 (r20's
stage with special wiring peaked at 13.6 GB). The route itself does not
depend on the thread count: the 4-thread trial gave the same violation
count at every iteration as the 8-thread one.

r21 ran the M4-and-above trial to the end as part of its A1 chain: the
router ended at 2 violations against blockages, the routing check and the
deck found none, and flat hold at FF came out at +3.9 ps.
