r22: one ``make signoff`` from an empty build, both revisions
==============================================================

r22 is ``make signoff`` from an empty ``build/`` at commit ``9eeb881``
(14:51 to 18:50). It built every level of both revisions, A1's change stages
included, and ran the sign-off command and the project's own checks on each.
Every run gave SIGNOFF PASS and every own check passed. This is the run
that release 1.1 rests on.

Its RTL, flow and scripts are those that built r21's products (A0 at
``c5319da``, A1 at ``6fab28b``), and the only change is the order of
``make signoff``. In r21,
change 2 of A1 was killed by the kernel for memory once, beside the top's
sign-off and other runs, because the change stages' detailed router holds 30
to 36 GB on this 47 GB machine. ``make signoff`` now runs A1 as a second
step, after A0's sign-off runs and own checks have ended. The A0 steps took
2 h 33 min and A1 1 h 27 min, 3 h 59 min in all.

Every product of the run equals r21's: the slice's and top's DEF, netlist
and database are byte for byte the same, their GDS differ only in the dates
of the library and cell records, and their SPEF only in the date line. The
top's FF Liberty view lists the ``clk`` and ``clk_cfg`` setup arcs of
``scan_en`` in the other order, with the same values. A1's DEF, netlist,
database, Liberty views and trial report are the same as r21's too.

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
     - 53.6% routed, 40.73 mW, IR drop 0.89%
   * - ``bluegill_rob``
     - SIGNOFF PASS, 30 checks
     - +12.7 ps
     - +5.5 ps
     - routing, deck and LVS clean, IR drop 0.42%, 335.8 mW
   * - ``bluegill_rob_a1``
     - SIGNOFF PASS, 31 checks
     - +9.2 ps
     - +5.8 ps
     - equivalence 6 of 6, frozen with 66 named V1 via nets, routing check and deck clean, LVS clean, 476 nets routed again with no clock net

.. code-block:: text

   SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bluegill_rob: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bluegill_rob_a1: 31 passed; not applicable: antenna, rebuilt, faults

Own checks of A0, as in r21: scan shift through all 35 chains, the layout
targets (SLVT 1.03% of the block, slice 53.6%, channels 9.97 to 10.04 um,
spares 3.64% and 3.57% within 23.2 and 22.7 um), four-state reset, the
four- and two-entry workloads (946 and 926 per 1,000 cycles) and flat
timing:

.. code-block:: text

   flat_timing: PASS SS setup_wns 26.7 ps
   flat_timing: PASS SS hold_wns 8.0 ps
   flat_timing: PASS SS insertion_max 566.0 ps (limit 580)
   flat_timing: PASS SS skew 78.5 ps (limit 85)
   flat_timing: FIGURE SS slice_pin_spread 38.6 ps
   flat_timing: FIGURE SS slice_tree_spread 40.2 ps
   flat_timing: PASS FF hold_wns 3.6 ps
   flat_timing: PASS FF skew 66.1 ps (limit 85)
   flat_timing: PASS

Revision A1
-----------

The stages ran alone, one after another, after A0's runs (17:23 to 18:50):

.. code-block:: text

   eco: PASS stall path slack 506.1 ps, at least 50 ps
   eco: held 26847 nets: 249648 shapes as special wiring, 509963 blockages for the shapes of 12871 nets near the guides (3498 of them beside clock wires), in 15.3 s
   eco: the detailed router counted 2 violations on the 312 routed nets, judged against each other, the cells and the blockages of held shapes near their guides
   eco: stall path from spare_pick_69, worst setup slack 499.4 ps at SS
   eco: a1_stall done in 1279.1 s with 0 failed checks
   eco: the detailed router counted 1 violations on the 162 routed nets, judged against each other, the cells and the blockages of held shapes near their guides
   eco: a1_ras done in 567.8 s with 0 failed checks
   eco: 476 nets routed again by the A1 stages

The detailed router's peaks were 28.5 GB (trial), 35.8 GB (change 1) and
30.5 GB (change 2), and free memory never fell below 11.3 GB during the
run. Change 1 uses 19 spares and change 2 five. The XOR finds no
base-layer shape changed (20 layers). Scan shift through all 35 chains,
four-state reset of the patched RTL and flat timing pass:

.. code-block:: text

   gds_xor: PASS, base layers identical (20 layers)
   flat_timing: PASS SS setup_wns 22.4 ps
   flat_timing: PASS SS hold_wns 8.9 ps
   flat_timing: PASS SS insertion_max 565.6 ps (limit 580)
   flat_timing: PASS SS skew 78.8 ps (limit 85)
   flat_timing: FIGURE SS slice_pin_spread 39.0 ps
   flat_timing: FIGURE SS slice_tree_spread 40.2 ps
   flat_timing: PASS FF hold_wns 3.9 ps
   flat_timing: PASS FF skew 66.4 ps (limit 85)
   flat_timing: PASS

The sign-off command on A1:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 65 s
   PASS  frozen       7 of 7 items passed, 119 s
           note: layer/M1: frozen.except allows 66 changes
   PASS  routing      6 of 6 items passed, 429 s
   PASS  lvs          7 of 7 items passed, 587 s
   PASS  drc          3 of 3 items passed, 1472 s
   PASS  goals        7 of 7 items passed, 0 s

``make handoff`` after the run compared the hand-off SDCs in plain OpenSTA
with the three sign-off runs:

.. code-block:: text

   handoff_sta: PASS rob_slice, 24 port checks within 1 ps of sign-off or explained by the OCV of the reference register (24), 6 of them without the paths of registers that plain OpenSTA leaves unclocked
   handoff_sta: PASS bluegill_rob, 24 port checks within 1 ps of sign-off or explained by the OCV of the reference register (24), 0 of them without the paths of registers that plain OpenSTA leaves unclocked
   handoff_sta: PASS bluegill_rob_a1, 24 port checks within 1 ps of sign-off or explained by the OCV of the reference register (24), 0 of them without the paths of registers that plain OpenSTA leaves unclocked

Release and record runs
-----------------------

The release runs of the top and of A1 were made on r22's build after the
run, side by side on 7 cores each (commit ``cf74e7d``, which changes only
documents and ``runs/signoff.csv``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2956 s
   SIGNOFF PASS bluegill_rob: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  drc          3 of 3 items passed, 3180 s
   SIGNOFF PASS bluegill_rob_a1: 31 passed; not applicable: antenna, rebuilt, faults

The record runs, and a first release run of A1, were made while r22 ran, on
r21's build from a second checkout of ``9eeb881``, since r22 reproduces
r21's products (above). There the command found no locked limits beside the
checkout, so ``lock`` was not applicable in them:

.. code-block:: text

   bluegill_rob --record:      SIGNOFF PASS bluegill_rob: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   bluegill_rob_a1 --release:  SIGNOFF PASS bluegill_rob_a1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   bluegill_rob_a1 --record:   SIGNOFF PASS bluegill_rob_a1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The ``--release`` run of ``rob_slice`` (29 checks) passed in r21, and its
``--record`` left its rows unchanged. ``runs/signoff.csv`` now holds r21's
figures for ``bluegill_rob`` (335.776 mW in place of r20's 336.421) and
``bluegill_rob_a1`` (setup 9.218 ps, hold 5.765 ps, 335.759 mW and 261,849
um of wire in place of r20's 17.547 ps, 5.567 ps, 335.764 mW and 261,845
um). r22's own sign-off runs passed their record checks against the rows before this change, and the release runs above against the new ones.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r22
   * - ``rob_slice``
     - SIGNOFF PASS, 29 checks, +38.6/+6.4 ps
     - SIGNOFF PASS, 29 checks, +38.6/+6.4 ps; release bars pass
   * - ``bluegill_rob``
     - SIGNOFF PASS, 30 checks, +12.7/+5.5 ps
     - SIGNOFF PASS, 30 checks, +12.7/+5.5 ps; release bars pass
   * - ``bluegill_rob_a1``
     - SIGNOFF FAIL (frozen, routing, drc, record), +17.5/+5.6 ps
     - SIGNOFF PASS, 31 checks, +9.2/+5.8 ps; release bars pass
   * - A0 flat timing
     - FAIL (slice pins 38.6 ps against 20 ps, trees 40.2 ps against 35 ps)
     - PASS (the same spreads, reported inside the 78.5 ps skew)
   * - A1 flat timing
     - FAIL (the same withdrawn limits), hold +0.4 ps at FF
     - PASS, hold +3.9 ps at FF
   * - A1 routing check and deck
     - 166 violations, 139 markers
     - 0 and 0
   * - A1 nets routed again
     - 456, 10 clock nets in the r20b repair
     - 476 listed by the stages, within the goal, no clock net
   * - ``make signoff`` time
     - 2 h 57 min, A1 beside A0's runs
     - 3 h 59 min, A1 after A0's runs

Not run or not checked
----------------------

* ``rob_slice``'s release and record runs and the record runs of the top
  and A1 ran on r21's build, not on r22's, which has the same products.
* An uncommitted watch script held A1's trial stage for 8 minutes (17:25 to
  17:33) while the record run beside it left less free memory than the
  stage's peak. It changes the stage's start, not its result.
