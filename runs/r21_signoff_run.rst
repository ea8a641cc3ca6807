r21: ``make signoff`` from an empty build, and A1 after its fix
================================================================

r21 is ``make signoff`` from an empty ``build/`` at commit ``c5319da``
(08:42 to 11:11). It rebuilt both A0 levels and gave SIGNOFF PASS on
``rob_slice`` and ``bluegill_rob``, and every own check of A0 passed. A0's
flow, RTL and scripts are those of r20, and every A0 figure came out the
same. Two commits that change only A1's scripts and configuration
(``31339dc``, ``e4968d2``) went in while the run built A0, before it reached
A1.

The A1 chain stopped in the run at its first stage, the trial connection of
the stall path:

.. code-block:: text

   Error: a1_trial.tcl, 37 eco: no free V1 site on _24783_/B for _07143_

The site check of r20d had become stricter, and this pin of the trial had
no site that cleared the A0 shapes and no A0 via of its own net. The trial
had not been run in r20d. Commit ``6fab28b`` lets such a pin take a site
that clears the changed shapes alone, as a pin with an A0 via already could.
``make signoff-a1 own-checks-a1`` then built and signed off A1 on the same
build (10:53 to 13:11), with the A0 database that r21 had built. No
single run of ``6fab28b`` from an empty build has been made.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Other figures
   * - ``rob_slice``
     - SIGNOFF PASS, 29 checks
     - +38.6 ps
     - +6.4 ps
     - 18,451 cells, 53.6% routed, 40.73 mW, IR drop 0.89%
   * - ``bluegill_rob``
     - SIGNOFF PASS, 30 checks
     - +12.7 ps
     - +5.5 ps
     - routing, deck and LVS clean, IR drop 0.42%, 335.8 mW
   * - ``bluegill_rob_a1``
     - SIGNOFF PASS, 31 checks (frozen, routing, drc, goals with ``nets_rerouted`` among them)
     - +9.2 ps
     - +5.8 ps
     - equivalence to the patched RTL 6 of 6, routing check and deck clean, LVS clean, IR drop within 1.5%, 335.8 mW, 66 V1 via nets excepted on M1

Own checks of A0: scan shift through all 35 chains, the layout targets
(SLVT 1.03% of the block, slice 53.6%, channels 9.97 to 10.04 um, spares
3.64% and 3.57% within 23.2 and 22.7 um), four-state reset, the four- and
two-entry workloads (946 and 926 per 1,000 cycles) and flat timing pass.
Flat timing now reports the two clock spreads as figures:

.. code-block:: text

   flat_timing: PASS SS setup_wns 26.7 ps
   flat_timing: PASS SS hold_wns 8.0 ps
   flat_timing: PASS SS insertion_max 566.0 ps (limit 580)
   flat_timing: PASS SS skew 78.5 ps (limit 85)
   flat_timing: FIGURE SS slice_pin_spread 38.6 ps
   flat_timing: FIGURE SS slice_tree_spread 40.2 ps
   flat_timing: PASS FF hold_wns 3.6 ps
   flat_timing: PASS FF skew 66.1 ps (limit 85)
   flat_timing: FIGURE FF u_slice5_pin_offset +16.8 ps (pin 212.2 ps, view latency 158.5 ps, top mean 353.9 ps)
   flat_timing: PASS

Revision A1
-----------

The change stages ran as in r20d, with the held clock wires on M4 and above
also blocking the tracks beside them (commit ``e4968d2``):

.. code-block:: text

   eco: PASS stall path slack 506.1 ps, at least 50 ps
   eco: held 26847 nets: 249648 shapes as special wiring, 509963 blockages for the shapes of 12871 nets near the guides (3498 of them beside clock wires), in 13.9 s
   eco: the detailed router counted 2 violations on the 312 routed nets, judged against each other, the cells and the blockages of held shapes near their guides
   eco: PASS wires of the 354 clock nets unchanged
   eco: PASS M1 mask unchanged (87 via enclosures moved within their pins)
   eco: stall path from spare_pick_69, worst setup slack 499.4 ps at SS
   eco: 476 nets routed again by the A1 stages

Change 1 uses 19 spares and change 2 five. The XOR finds 0 of 852,285
placements and no base-layer shape changed (20 layers). Flat timing of A1
passes, and its hold at FF is now +3.9 ps against -0.3 ps in r20d and
+0.4 ps in r20, since no changed net runs beside the tree's upper wires:

.. code-block:: text

   flat_timing: PASS SS setup_wns 22.4 ps
   flat_timing: PASS SS hold_wns 8.9 ps
   flat_timing: PASS SS insertion_max 565.6 ps (limit 580)
   flat_timing: PASS SS skew 78.8 ps (limit 85)
   flat_timing: FIGURE SS slice_pin_spread 39.0 ps
   flat_timing: FIGURE SS slice_tree_spread 40.2 ps
   flat_timing: PASS FF hold_wns 3.9 ps
   flat_timing: PASS FF skew 66.4 ps (limit 85)
   flat_timing: PASS

Scan shift through all 35 chains, with the four spare flops of change 1,
and four-state reset of the patched RTL pass.

The sign-off command on A1:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 233 s
           note: layer/M1: frozen.except allows 66 changes
   PASS  routing      6 of 6 items passed, 646 s
   PASS  drc          3 of 3 items passed, 2278 s
   PASS  lvs          7 of 7 items passed, 894 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... setup_slack_ns=0.009218 hold_slack_ns=0.005765 ...
   SIGNOFF PASS bluegill_rob_a1: 31 passed; not applicable: antenna, rebuilt, faults


Hand-off comparison
-------------------

``scripts/handoff_sta.py`` timed r21's hand-off SDCs in plain OpenSTA and
compared them with r21's sign-off runs (the A0 levels after A0's sign-off,
into a folder of their own, since the ``make handoff`` of the run came
before the sign-off runs and printed NOT COMPARED):

.. code-block:: text

   handoff_sta: PASS rob_slice, 24 port checks within 1 ps of sign-off or explained by the OCV of the reference register (24), 6 of them without the paths of registers that plain OpenSTA leaves unclocked
   handoff_sta: PASS bluegill_rob, 24 port checks within 1 ps of sign-off or explained by the OCV of the reference register (24), 0 of them without the paths of registers that plain OpenSTA leaves unclocked
   handoff_sta: PASS bluegill_rob_a1, 24 port checks within 1 ps of sign-off or explained by the OCV of the reference register (24), 0 of them without the paths of registers that plain OpenSTA leaves unclocked

The written mean arrivals equal sign-off's at every corner (543.032,
422.256 and 356.027 ps for the top's ``clk`` at SS, TT and FF), as in r20c.

Pictures
--------

``runs/pictures/a1_band_before.png`` and ``a1_band_after.png`` show the
band with the 476 nets that the stages list drawn over the held wiring, in
A0 and in A1 (``scripts/eco_picture.py``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r21
   * - ``rob_slice`` verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - ``bluegill_rob`` verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - A0 flat timing
     - FAIL (slice pins 38.6 ps against 20 ps, tree 40.2 ps against 35 ps)
     - PASS (the same spreads, reported inside the 78.5 ps skew)
   * - ``bluegill_rob_a1`` verdict
     - SIGNOFF FAIL (frozen, routing, drc, record)
     - SIGNOFF PASS, 31 checks
   * - A1 routing check
     - 166 violations
     - 0
   * - A1 deck
     - 139 markers
     - 0
   * - A1 frozen, M1
     - 32 changes, a 'tool:' pending row
     - 66 changes, each a named net of a new or removed V1 via; PASS
   * - A1 nets routed again
     - 456 (sign-off), 10 clock nets in the r20b repair
     - 476 listed by the stages, within the goal, no clock net
   * - A1 sign-off setup and hold
     - +17.5 ps, +5.6 ps
     - +9.2 ps, +5.8 ps
   * - A1 flat hold at SS and FF
     - +4.7 ps, +0.4 ps
     - +8.9 ps, +3.9 ps
   * - A1 flat timing
     - FAIL (the withdrawn pin and tree limits)
     - PASS
   * - A1 stall path
     - 510.7 ps trial, 490.0 ps after change 1
     - 506.1 ps trial, 499.4 ps after change 1

Not run or not checked
----------------------

* A1 did not come out of the single run from an empty build. It was built
  by a second ``make`` on the same build after the trial fix.
* Change 2 (``a1_ras``) was killed once by the kernel for memory (26.6 GB
  when it died, with the slice's record and release runs and a hand-off
  comparison beside it) and run again. While the A1 stages ran, a watch
  script outside the repository held the stage whenever free memory fell
  below its expected peak, and the record and release runs beside it were
  stopped twice and started again. Nothing of this is in ``make signoff``.
* ``signoff run --release``: ``rob_slice`` SIGNOFF PASS, 29 checks;
  ``bluegill_rob`` SIGNOFF PASS, 30 checks (its deck took 6,900 s on 3
  cores); ``bluegill_rob_a1`` was stopped in its deck, to give
  the top's release run the cores before the session's end; every check
  that it had finished passed, and it has no verdict.
* ``signoff run --record``: ``rob_slice`` recorded (SIGNOFF PASS, its
  figures equal r20's, so ``runs/signoff.csv`` did not change). The record
  runs of ``bluegill_rob`` and ``bluegill_rob_a1`` were stopped to free
  memory and cores for the release runs, and their rows in
  ``runs/signoff.csv`` are r20's. r21's sign-off runs found every figure
  within the record tolerance of them.
