r25: revision A2 with a spare buffer on the bit's band crossing
================================================================

r25 builds revision A2 again on r24's A1 final database, in r24's build
folder, after the first stage (``eco/a2_disable.tcl``) gained a spare buffer
on the stall disable bit's band crossing and a slew check. ``make a2-layout``
and ``make a2-xor`` rebuilt only A2's stages, since every A0 and A1 stage's
inputs matched its key (``make restamp``: 45 kept, 14 stale, all of A2).
A0 and A1 are r24's products, which are r22's byte for byte.

Cause
-----

In r24, A2's sign-off failed ``electrical`` on slew: the bit's flop
(``spare_band3_26``, an SDFHx1) drove its QN net 132 um across the band to
four gates at the pick cluster, and eight load pins saw 0.60 ns at SS
against the kit's 0.32 ns. The flop's QN has an output slew of about
11.4 ps per fF at SS in the kit's table, and the net carried about 38 fF;
the wire added about 100 ps from the QN (0.50 ns) to the far pins. The
first stage checked no slew, and the final stage listed the eight pins
without failing (``8_final.log``, r24).

Change
------

- The first stage puts the free BUFx2 spare nearest the point a third of
  the way from the flop to the pick cluster on the crossing. The flop now
  drives its own gates in the register cluster, the next flop of its scan
  chain and the buffer's input; the buffer drives the four gates at the pick
  cluster (new net ``u_pick.stall_disable_n``). A BUFx2 has an output slew
  of about 5.8 ps per fF at SS, about half the SDFHx1's, hence a third.
- The first stage fails when a pin on a net that it built or routed again
  has more than 320 ps of slew (the largest of SS and FF, the stage's own
  extraction). The final stage fails on any pin over its slew, capacitance
  or fanout limit.
- Both checks were seen to fail on r24's databases: on r24's first-stage
  database the stage's check finds 8 pins over 320 ps, the worst 591.7 ps at
  ``spare_band0_11/A2``; on r24's final database the final check counts 8
  violators.
- Each BUFx2 spare near that point hangs on a tie net that A1 drew partly
  on M5 and M6 (``spare_band2_low3``, 28 pins left), and A1's branch to the
  chosen buffer's input came down from M5. The first stage routed the tie
  net whole on M2 to M4, and its shapes from V4 up were gone. The repair
  stage now gives such a net, which only lost pins, A1's shapes less the
  branches to the lost pins, when those reach every pin left in one piece,
  and does not route it again. Its restored V1 via enclosures are A1's own
  M1, which the stage's M1 check counts apart.

Attempts
--------

Each attempt ran the repair stage again on the same first-stage database.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Cause and fix
   * - 1
     - the stage stopped: ``spare_band2_low3`` keeps every A1 shape that
       reaches a pin and has no anchor for new pins
     - the keep-upper procedure assumed a net with new pins; a net that only
       lost pins now takes A1's shapes when they reach all its pins
   * - 2
     - shapes from V4 up differ from A1's on ``spare_band2_low3``
     - the loop that routes again the first-stage nets near kept shapes took
       the tie net back in, beside its own shapes; finished nets are now
       skipped there and in the second pass
   * - 3
     - wires of untouched nets changed: ``spare_band2_low3``
     - the tie net was not listed among the stage's touched nets; it is now
   * - 4
     - M1 mask check: 7 via enclosures outside their cells' M1
     - those are A1's own enclosures on the tie net's pins, which the first
       stage had moved; the A2 repair stage's M1 check counts the
       enclosures that a net takes back from A1 apart, and checks the first
       stage's ones that go
   * - 5
     - every check of the stage, the XORs (base layers against A0, 32 layers
       against A1) and A2's own checks pass; the sign-off command's
       ``electrical`` passes (13 of 13) and ``frozen`` passes (13 of 13), but
       ``routing`` fails 5 of 6: two M3 corner spacing faults between the tie
       net and two nets that A2 does not route (``_00111_`` at 107.307,
       538.245 um and ``_14798_`` at 103.959, 538.404 um). The run was stopped
       after ``gatesim``, before ``mutants`` and ``drc``
     - the stage had dropped two of the tie net's M3 patches (the router's
       RECT shapes), whose segments it kept: a patch touches only its own
       segment, so the pruning of lower shapes that lead to no pin took it
       as a dead end. A patch now stays while the shape that it patches
       stays
   * - 6
     - see below
     -

Stages (attempt 5)
------------------

Attempt 6 changes only the repair stage; its figures follow under Sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - r24
   * - spares used
     - 16 (buffer ``spare_band2_48`` at 105.9, 536.1 um, 44.7 um from the
       flop)
     - 15
   * - worst slew on the first stage's nets (1,144 pins of 267 nets)
     - 217.4 ps at ``spare_band0_11/A2``
     - 591.7 ps (same check run on r24's database)
   * - nets routed again or cut to their driver (a2_final)
     - 267
     - 249
   * - first stage, detailed routing
     - 1,269 s, stage 1,439 s, 29.6 GB at most
     - 1,534 s, stage 1,737 s
   * - router's count after the first stage
     - 5 (2 against VSS, 3 against blockages that stand in for held shapes)
     - 7
   * - repair stage
     - 2 markers, 42 nets routed again, 632 s, 23.0 GB at most; count 0's
       next state keeps 30 of its 35 A1 shapes and the tie net 144 of 158
     - 852 s
   * - A1 stall path and stall disable path, setup at SS (repair stage)
     - 498.1 and 708.4 ps
     - 498.8 and 641.5 ps
   * - worst setup and hold (final stage's extraction)
     - +7.2 ps at SS, +4.6 ps at FF
     - +7.2 ps, +5.0 ps
   * - pins over slew, capacitance or fanout (final stage)
     - 0
     - 8
   * - XOR against A0, base layers
     - identical (20 layers)
     - identical
   * - XOR against A1, base layers and layers from V4 up
     - identical (32 layers)
     - identical
   * - ``[frozen] except``
     - 31 nets (scripts/frozen_vias.py on the final DEFs)
     - 28 nets

The band pictures ``runs/pictures/a2_band_before.png`` and
``a2_band_after.png`` are r25's: the buffer sits in the band cluster near
x = 106 um, between the register cluster and the pick cluster.

Sign-off
--------

Attempt 6 was judged first by ``signoff run --only
routing,electrical,frozen,goals``: routing 6 of 6, electrical 13 of 13 and
frozen 13 of 13 passed; goals could not pass in a run that measured no bench
or area figures, as the command said. Then, from the project's checkout at
commit ``954f24a`` on r25's build:

- ``make own-checks-a2``: scan shift through all 35 chains with the bit's
  flop (``spare_band3_26``) driving a scan input of chain 32, four-state
  reset of the A2 RTL, the XOR of A1 and A2 from V4 up and flat timing
  pass (415 s). Flat timing: setup +22.6 ps, hold +9.6 ps at SS and +3.9 ps
  at FF, insertion 565.7, 449.9 and 386.9 ps and skew 78.8, 70.8 and 66.3
  ps at SS, TT and FF; the slice pins spread 39.0 ps and the slice trees
  40.2 ps at SS.
- A first call with ``--release`` and ``--record`` together stopped at
  once: the command writes the record only in a run of its own.
- ``signoff run signoff/bluegill_rob_a2.toml -j 4 --release``: SIGNOFF
  PASS, 31 checks passed, antenna, rebuilt and faults not applicable, in
  5,292 s. ``record`` passed 16 of 16 items. The deck ran on 368 of the
  die's 1,836 windows, which the command draws; 125,895 markers lie in 15
  rules that the command does not judge.
- ``signoff run signoff/bluegill_rob_a2.toml -j 4 --record``, beside it:
  SIGNOFF PASS, 30 checks passed, record not applicable (14 figures
  written). A2's row of ``runs/signoff.csv`` moved: setup slack 9.286 to
  9.296 ps, hold slack 5.520 to 5.598 ps, wire length 262,312 to 262,345 um;
  the other figures are r24's.
- ``make handoff-a2`` after both: 24 port checks within 1 ps of sign-off or
  explained by the reference register's spread, each corner's mean clock
  arrival equal to sign-off's (541.889, 421.476 and 355.482 ps for ``clk``
  at SS, TT and FF).

.. list-table:: A2 sign-off figures
   :header-rows: 1

   * - Figure
     - r25
     - r24
   * - verdict
     - SIGNOFF PASS (``--release``, 31 checks)
     - SIGNOFF FAIL (28 passed; ``electrical`` and ``record`` failed)
   * - setup slack at SS
     - +9.3 ps
     - +9.3 ps
   * - hold slack at FF
     - +5.6 ps
     - +5.5 ps
   * - power
     - 335.76 mW
     - 335.76 mW
   * - ``nets_rerouted``
     - 267 (cap 267)
     - 249 (cap 249)

Both sign-off runs shared the 15 cores with each other; the smallest free
memory seen in this session was 16.8 GB, during the first stage's detailed
routing.
