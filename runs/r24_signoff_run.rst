r24: one ``make signoff`` from an empty build, three revisions
===============================================================

r24 is ``make signoff`` from an empty ``build/`` in a fresh clone, with an
empty home folder, started at commit ``edff862`` at 09:07. Before its A2
stages began, the clone was moved to commit ``8a1b5d0``, which changes only
A2's repair stage, A2's sign-off configuration and pending rows, the A2
own-check recipe and documents (r23b, ``runs/r23b_a2_upper.rst``). Every
stage that ran before the move reads none of those files, and at the end
every stage's key matches the files of ``8a1b5d0``. The run built every
level of revisions A0, A1 and A2, ran the sign-off command on
``rob_slice``, ``bluegill_rob``, ``bluegill_rob_a1`` and
``bluegill_rob_a2`` and the project's own checks of the three revisions.
It ran from 09:07 to 13:44, 4 h 37 min, and ended with make's status 2:
the first three gave SIGNOFF PASS and every own check of the three
revisions passed, and ``bluegill_rob_a2`` gave SIGNOFF FAIL on
``electrical`` and ``record``.

The clone lies in a folder with no locked limits beside it, so the
command's ``lock`` check was not applicable in the run's four verdicts (one
check fewer than r22's). The release runs below were made from the
project's own checkout, where ``lock`` runs and passes.

Every A0 and A1 product equals r22's: the slice's and top's DEF, netlist and
database, and A1's DEF, netlist and database, are byte for byte the same.
A2's first stage wrote the same DEF, netlist and routed-net list as r23's,
and its repair stage the same DEF as r23b's run 3 (dates left out).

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
     - SIGNOFF PASS, 28 checks (``lock`` not applicable)
     - +38.6 ps
     - +6.4 ps
     - 40.73 mW, as r22
   * - ``bluegill_rob``
     - SIGNOFF PASS, 29 checks (``lock`` not applicable)
     - +12.7 ps
     - +5.5 ps
     - 335.78 mW, as r22
   * - ``bluegill_rob_a1``
     - SIGNOFF PASS, 30 checks (``lock`` not applicable)
     - +9.2 ps
     - +5.8 ps
     - as r22
   * - ``bluegill_rob_a2``
     - SIGNOFF FAIL, 28 checks passed; ``electrical`` and ``record`` failed
     - +9.3 ps
     - +5.5 ps
     - 335.76 mW; frozen 13 of 13, goals 7 of 7, routing, deck and LVS clean

.. code-block:: text

   SIGNOFF PASS rob_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bluegill_rob: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS bluegill_rob_a1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF FAIL bluegill_rob_a2 (not signed off): 28 passed; failed: electrical, record; not applicable: lock, antenna, rebuilt, faults

Own checks of A0 and A1 give r22's figures: scan shift through all 35
chains, the layout targets, four-state reset, the four- and two-entry
workloads (946 and 926 per 1,000 cycles), the A1 base-layer XOR and flat
timing (A0: setup +26.7 ps, hold +8.0 ps at SS and +3.6 ps at FF,
insertion 566.0 ps, skew 78.5 ps; A1: setup +22.4 ps, hold +8.9 ps and
+3.9 ps, insertion 565.6 ps, skew 78.8 ps).

Revision A2
-----------

The first stage ran after A1's stages, beside A1's own checks and A2's
synthesis, and the repair stage beside A1's sign-off run:

.. code-block:: text

   eco: the bit crosses 132.2 um from (148.7, 538.0) to (23.7, 530.8) um
   eco: PASS stall disable next-state logic equals the patched RTL over every input value
   eco: PASS revision field reads 0xA2
   eco: a2_disable done in 1737.3 s with 0 failed checks
   eco: u_pick.nonempty_count_next0 keeps 30 of its 35 A1 shapes and 1 pins, and is routed from 1 V4 vias to 1 new pins
   eco: PASS shapes from V4 up equal A1's on the 249 nets that A2 routed
   eco: A2 worst setup slack 7.2 ps at SS, worst hold slack 5.0 ps at FF
   eco: A1 stall path from spare_pick_69, worst setup slack 498.8 ps at SS
   eco: stall disable path from spare_band3_26, worst setup slack 641.5 ps at SS
   eco: a2_repair done in 851.8 s with 0 failed checks
   eco: 249 nets routed again by the A2 stages

A2's own checks (``make own-checks-a2``):

.. code-block:: text

   gds_xor: PASS, base layers identical (20 layers)                       (A0 against A2)
   gds_xor: PASS, base layers and layers from V4 up identical (32 layers)  (A1 against A2)
   scan_shift: PASS 35 chains
   scan_shift: PASS the stall disable flop spare_band3_26 drives a scan input of its chain
   flat_timing: PASS SS setup_wns 22.7 ps
   flat_timing: PASS SS hold_wns 9.8 ps
   flat_timing: PASS SS insertion_max 565.6 ps (limit 580)
   flat_timing: PASS SS skew 78.8 ps (limit 85)
   flat_timing: FIGURE SS slice_pin_spread 39.0 ps
   flat_timing: FIGURE SS slice_tree_spread 40.2 ps
   flat_timing: PASS TT insertion_max 449.8 ps (limit 580)
   flat_timing: PASS TT skew 70.8 ps (limit 85)
   flat_timing: PASS FF hold_wns 4.0 ps
   flat_timing: PASS FF insertion_max 386.9 ps (limit 580)
   flat_timing: PASS FF skew 66.3 ps (limit 85)
   fourstate: PASS

The sign-off command on A2, beside A1's sign-off run and A2's own checks:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 113 s
   PASS  frozen       13 of 13 items passed, 266 s
           note: layer/M1: frozen.except allows 28 changes
   FAIL  electrical   7 of 13 items passed, 791 s
           fail slew/func/SS: 8 pins over; worst spare_band0_11/A2 0.6006 ns (at most 0.32), spare_band0_25/A2 0.6006 ns (at most 0.32)
           fail slew/func/TT: 8 pins over; worst spare_band0_11/A2 0.4669 ns (at most 0.32), ...
           fail slew/func/FF: 4 pins over; worst spare_band0_11/A2 0.4065 ns (at most 0.32), ...
           (the same three in shift)
   PASS  routing      6 of 6 items passed, 894 s
   PASS  lvs          7 of 7 items passed, 926 s
   PASS  drc          3 of 3 items passed, 2347 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bluegill_rob_a2: run once with --record, and commit it

The failing pins are the loads of ``scan_chain32_653``, the output of the
bit's flop ``spare_band3_26`` (an SDFHx1, whose QN alone drives it), at the
count and stall clear gates of the pick's band cluster 132 um away; its
capacitance, 38.0 fF at SS, is within the flop's 46.1 fF. The stage built
this crossing from the flop's own output and checks no slew; r23 ran
only the routing, frozen and goals checks, so the miss first showed here. It
is listed in ``signoff/pending`` and in the review table (W2). The fix is a
spare buffer on the crossing in the first stage, which the plan allows.

The band pictures ``runs/pictures/a2_band_before.png`` and
``runs/pictures/a2_band_after.png`` draw the 249 nets that A2's stages
routed, in A1 and in A2, over the held nets. Count 0's next state keeps its
M6 run across the band in both; the bit's own net crosses the band on M4.

``make handoff`` after the run compared the hand-off SDCs in plain OpenSTA
with the four sign-off runs (334 s):

.. code-block:: text

   handoff_sta: PASS rob_slice, 24 port checks within 1 ps of sign-off or explained by the OCV of the reference register (24), 6 of them without the paths of registers that plain OpenSTA leaves unclocked
   handoff_sta: PASS bluegill_rob, 24 port checks within 1 ps of sign-off or explained by the OCV of the reference register (24), 0 of them without the paths of registers that plain OpenSTA leaves unclocked
   handoff_sta: PASS bluegill_rob_a1, 24 port checks within 1 ps of sign-off or explained by the OCV of the reference register (24), 0 of them without the paths of registers that plain OpenSTA leaves unclocked
   handoff_sta: PASS bluegill_rob_a2, 24 port checks within 1 ps of sign-off or explained by the OCV of the reference register (24), 0 of them without the paths of registers that plain OpenSTA leaves unclocked

Release runs
------------

The release runs were made after r24 from the project's checkout at
``8a1b5d0`` on r24's build, where ``lock`` runs, on 4 cores each, beside
one another and beside the A2 record run below:

.. code-block:: text

   rob_slice --release:        SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   bluegill_rob --release:     SIGNOFF PASS bluegill_rob: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   bluegill_rob_a1 --release:  SIGNOFF PASS bluegill_rob_a1: 31 passed; not applicable: antenna, rebuilt, faults

Their ``record`` checks passed (15, 16 and 16 items), so the figures of
``runs/signoff.csv`` stand and no ``--record`` run of A0 or A1 was needed.
The top's and A1's runs took 5,205 and 5,289 s, the deck most of it.

``bluegill_rob_a2`` was run once with ``--record``, after the A2 slew row
was added to ``signoff/pending``, to write A2's first row. It took 5,270 s
and gave SIGNOFF OPEN: every check passes but ``electrical``, which stands
open under its pending row, with ``lock`` run and passed:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1921 s
   SIGNOFF OPEN bluegill_rob_a2 (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

The row holds r24's figures (setup 9.286 ps, hold 5.52 ps, 335.76 mW).
Its ``--release`` run was not made: an open item fails the release bars by
rule, and A2's slew is open.

Memory and time
---------------

The largest processes were A1's stages (34.9 GB for change 1, 29.8 GB for
change 2, 27.6 GB for the trial), A2's first stage (25.9 GB) and its repair
stage (20.6 GB), sampled every 30 s. Free memory fell to 6.5 GB once, at
12:55, while A2's repair stage ran beside A1's sign-off run (10.1 GB) and a
timing session of A2's views. Until 10:15, r23b's repair runs (up to 21.8
GB) ran beside the slice's and the top's stages, with the kernel told to
end them first; none was ended.

.. list-table:: Steps of the run (from the 30 s memory samples)
   :header-rows: 1

   * - Step
     - From
     - To
   * - A0: both levels, their sign-off runs, own checks and hand-off views
     - 09:07
     - 11:20
   * - A1: trial, both change stages, views, XOR
     - 11:20
     - 12:13
   * - A1's own checks beside A2's first stage and synthesis
     - 12:13
     - 12:42
   * - A2's repair stage, views and XOR, the sign-off of A1 (12:44 to
       13:15) and of A2 (13:05 to 13:43), A2's own checks
     - 12:42
     - 13:44

The whole run took 4 h 37 min on 15 cores (user time 32.9 h), against 3 h
59 min for A0 and A1 in r22 and 4 h 57 min in the clean-checkout run of
release 1.1. A0 took about 2 h 13 min here against 2 h 33 min in r22.
