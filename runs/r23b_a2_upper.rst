r23b: revision A2 keeps A1's masks from V4 up
==============================================

r23b changes A2's repair stage (``eco/a2_repair.tcl`` with
``eco/a2_repair_lib.tcl``) and runs it on r23's first-stage database, which
r23 built on r22's A1 final database in r22's build folder. The first stage
(``eco/a2_disable.tcl``) is r23's. In r23, six nets differed from A1 from V4
up, against the target of none (``runs/r23_a2.rst``); in r23b none does.

Cause of r23's miss
-------------------

Two kinds of net differed from V4 up in r23:

- ``u_pick.nonempty_count_next0``: A1 carries count 0's next state across
  the band on M5 to M7, from its gate near x = 63.5 um to the count flop
  near x = 23.4 um. A2 moves the flop's D pin onto the count clear's gate,
  so the net is touched, and the router routes a touched net whole. The
  first stage routed it again on M2 to M4 over 41 um, and its A1 shapes from
  V4 up were gone.
- Five nets that the repair stage routed again (``_08928_``, ``_09483_``,
  ``net9779``, ``scan_chain33_31``, ``u_pick.nonempty_count_next2``). The
  first stage had left them touching VDD or VSS, or one another, at the
  pick's band cluster, beside the supply's via stacks under the M7 straps.
  The repair stage routed each of them alone, with every other net held,
  and gave them M5 and M6, which they took.

Change
------

The repair stage now does three things that r23's did not:

#. A net that A1 drew above M4 and that the first stage routed again keeps
   A1's shapes from V4 up, read from A1's DEF, with every lower shape that
   still leads to one of its pins. A group of lower shapes that reaches no
   pin and joins fewer than two upper shapes is dropped. A kept V4 via with
   nothing below it becomes an anchor: a block pin on its M4 landing. While
   the router works, a holder net carries the kept shapes and the kept pins
   and is held like any other net, and the router joins the anchor to the
   net's new pin on M2 to M4. The kept shapes and pins then return to the
   net. For count 0's next state, 30 of its 35 A1 shapes stay, the driver's
   pin stays, and the route from the V4 via at (23.436, 532.764) to the
   clear gate's input is 0.8 um on M2 to M4.
#. Every net that the first stage routed within 1 um of a router marker is
   routed again with the marker's net, on guides widened by 1 um on M2 to
   M4, so that the router can share those layers out anew around the via
   stacks (61 nets besides the six).
#. The detailed router is given M2 to M4 alone, and the stage fails unless
   every net that either stage routed has the same shapes from V4 up as in
   A1, compared from both DEFs. A second pass, for nets still left at a
   marker between nets, takes the first stage's nets within 2.5 um; it was
   not needed.

Runs
----

.. list-table:: Repair stage runs on r23's first-stage database
   :header-rows: 1

   * - Run
     - Set-up
     - Nets routed again
     - Router markers left
     - Nets that draw above M4 (not as in A1)
     - Stage time
   * - r23 (final)
     - the six nets alone, guides copied two layers up, M2 to M6
     - 6
     - 1 (end-of-line keep-out against a blockage)
     - 5 new, and count 0's next state rerouted on M2 to M4
     - 493 s
   * - run 1
     - the change above, with M2 to M6 given to the router
     - 67
     - 2 (end-of-line keep-out against a blockage)
     - 22, although their guides lay on M2 to M4 alone
     - 963 s
   * - run 2
     - M2 to M4 alone
     - 67
     - 2 (end-of-line keep-out against a blockage)
     - none
     - 960 s
   * - run 3
     - as run 2, with the stage's check of the shapes from V4 up
     - 67
     - 2 (end-of-line keep-out against a blockage)
     - none
     - 974 s, 21.8 GB peak

Runs 2 and 3 wrote the same DEF, apart from its date. The router's count
went 293, 119, 70, 22, 15, 9 and 4 over its first iterations and ended at
two end-of-line keep-outs against blockages, the kind that A1's stages also
leave and that r23's final repair left at the same spot (``_08928_`` at
20.129, 531.450 um).

.. code-block:: text

   eco: u_pick.nonempty_count_next0 keeps 30 of its 35 A1 shapes and 1 pins, and is routed from 1 V4 vias to 1 new pins
   eco: 0 more nets of the first stage come near the kept shapes and are routed again
   eco: 67 nets are routed again: ...
   eco: the detailed router counted 2 violations on the nets routed again
   eco:   Lef58EolKeepOut _09508_ on M2 at (23.531, 543.060)
   eco:   Lef58EolKeepOut _08928_ on M2 at (20.129, 531.450)
   eco: u_pick.nonempty_count_next0 takes back its 30 A1 shapes and 1 pins
   eco: PASS no marker left between a routed net and another net
   eco: PASS wires of untouched nets unchanged
   eco: PASS wires of the 354 clock nets unchanged
   eco: PASS M1 mask unchanged (0 via enclosures moved within their pins)
   eco: 1 touched nets draw above M4 before or after the stage
   eco:   u_pick.nonempty_count_next0 (before: none; after: M5, M6, M7, V4, V5, V6)
   eco: PASS shapes from V4 up equal A1's on the 249 nets that A2 routed
   eco: A2 worst setup slack 7.2 ps at SS, worst hold slack 5.0 ps at FF
   eco: A1 stall path from spare_pick_69, worst setup slack 498.8 ps at SS
   eco: stall disable path from spare_band3_26, worst setup slack 641.5 ps at SS
   eco: a2_repair done in 974.0 s with 0 failed checks

The stage's new check was run on r23's final repair DEF first, where it
fails on the six nets of r23's miss, and on run 2's, where it passes:

.. code-block:: text

   r23:   eco: FAIL shapes from V4 up equal A1's on every net routed again: 6 differ, first _08928_ _09483_ net9779 scan_chain33_31 u_pick.nonempty_count_next0
   run 2: eco: PASS shapes from V4 up equal A1's on every net routed again

Checks on run 2
---------------

Run 2's database went through A2's final stage (``eco/a2_final.tcl``, 249
nets routed again by both stages, as in r23) and was streamed as make does.
Then:

- The XOR of A1 and A2 from V4 up (``scripts/gds_xor.py --layers upper``):
  PASS, base layers and layers from V4 up identical (32 layers); 0 of
  852,285 placements differ. In r23 it failed on 6 of 32 layers.
- The sign-off command, ``--only frozen,routing,goals``: routing passes (6
  of 6 items). The frozen check passes every layer, V4 to M7 included, and
  failed on two things that this commit mends: the except list still named
  ``u_pick.nonempty_count_next2``, whose V1 via A2 now leaves as A1 has it,
  and the six pending rows of the layers from V4 up had nothing left under
  them. The except list was written again by ``scripts/frozen_vias.py``
  from A1's DEF and run 2's (28 nets), and the rows were removed. The goals
  check passed its five items that a partial run can judge (cells added,
  removed, moved and resized 0, ``nets_rerouted`` 249 within 249).

.. code-block:: text

   FAIL  frozen       12 of 19 items passed, 99 s
           fail listed: 1 frozen.except names that match no change: u_pick.nonempty_count_next2
           fail pending/layer/V4: nothing fails under the pending row bluegill_rob_a2:frozen:layer/V4: remove the row
           ...
   PASS  routing      6 of 6 items passed, 181 s

Not run on r23b: the frozen check with the new except list, A2's whole
sign-off, its own checks and hand-off. They run in one ``make signoff``
from an empty build (r24), whose A2 stages use these scripts.
