Runs
====

Every run that decided something is listed here, failed ones too. Figures
are at the slow corner (SS) unless a column says otherwise. Placement-stage
timing uses ideal clocks, setup only. The fakeram views are typical-only
with a 10% derate, so every figure that passes through a memory is an
estimate.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01
     - rob_slice
     - detailed placement
     - +304.5
     - 0
     - not timed
     - not routed
     - not run
     - die 159.30 x 123.66 um, 50.6% utilization, 17,049 cells at synthesis
   * - r02
     - bluegill_rob
     - detailed placement
     - -2
     - -2
     - not timed
     - not routed
     - not run
     - die 163.62 x 1,077.84 um, 16,439 cells of its own at synthesis
   * - r05
     - bluegill_rob
     - detailed placement, spares
     - -7
     - -48
     - not timed
     - not routed
     - not run
     - die 163.62 x 1,077.84 um, spares 4.0% of top cell area
   * - r03
     - bench
     - RTL, 11 runs
     - 
     - 
     - 
     - 
     - 
     - 942 releases per 1000 cycles (four entries), 945 (two entries)
   * - r06
     - bluegill_rob
     - detailed placement, registered pick (not taken)
     - -71
     - -6,251
     - not timed
     - not routed
     - not run
     - pick 821 ps against 880 ps, return tag -71 ps
   * - r07
     - rob_slice
     - routed, streamed, whole sign-off run
     - +131.3
     - 0
     - +0.6 ps
     - none (0 router violations)
     - 7,090 (sign-off deck)
     - 159.30 x 123.66 um, 53.5% routed, 38.3 mW, IR drop 0.89%
   * - r08
     - bluegill_rob
     - clock tree; global routing fails
     - -53.1
     - -4,432
     - met (269 buffers)
     - 127,065 on M3, 14,620 on M5
     - not run
     - slice pins within 14.5 ps (SS) and 30.9 ps (FF)

   * - r09
     - rob_slice
     - final stage again, threshold-swap ECO, whole sign-off run
     - +131.3
     - 0
     - +4.3 ps
     - none
     - 0 (sign-off deck)
     - SIGNOFF PASS, 28 checks; 2 drivers to SLVT for slew
   * - r09
     - bluegill_rob
     - routed, streamed, whole sign-off run
     - -62.6
     - -4,826
     - -25.1 ps
     - 0 (M8 at no capacity); 6 router violations
     - 0 (sign-off deck)
     - 315.1 mW, IR drop 0.37%, skew 118.3 ps at SS (flat)
   * - r10
     - bluegill_rob
     - global route (stopped)
     - -35.0
     - -2,606
     - not timed
     - 0
     - not run
     - bank decision formed for both lookup outcomes
   * - r11
     - bluegill_rob
     - global route (stopped)
     - -29.5
     - -2,168
     - not timed
     - 0
     - not run
     - M3 pairs in the strips, no M7 via stack there
   * - r12
     - bluegill_rob
     - clock tree (stopped)
     - -24.6
     - -1,300
     - not timed
     - not routed
     - not run
     - band balanced to the routed slice's latency
   * - r13
     - bluegill_rob
     - routed, streamed, whole sign-off run
     - -29.5
     - -2,148
     - -2.0 ps
     - 0; 6 router violations
     - 0 (sign-off deck)
     - IR drop 14.6%, skew 115.5 ps at SS (flat), slice pins within 38.8 ps

   * - r14
     - bluegill_rob
     - routed, streamed, whole sign-off run
     - -29.3
     - -1,989
     - -8.7 ps
     - 0; 1 router violation
     - 0 (sign-off deck)
     - IR within 1.5%, skew 96.8 ps and insertion 594.5 ps at SS (flat), slice pins within 20.2 ps

   * - r15
     - rob_slice
     - routed, streamed, whole sign-off run (six entries)
     - +74.1
     - 0
     - -1.2 ps (FF, sign-off)
     - 0; 0 router violations
     - 0 (sign-off deck)
     - die 164.92 x 123.66 um, 52.9% utilization, 17,915 cells at synthesis
   * - r16
     - bluegill_rob
     - routed, streamed, whole sign-off run (six entries)
     - -53.9
     - -4,592
     - -27.6 ps (TT, sign-off)
     - 0; 0 router violations
     - see r16
     - die 169.24 x 1,077.30 um; slice pins within 42.0 ps at SS (extracted); flat setup -133.7 ps, skew 139.0 ps

   * - r17, r18
     - rob_slice
     - routed, streamed, whole sign-off run; r18 repeats r17 from an empty build
     - +10.1
     - 0
     - +6.1 ps (FF, sign-off)
     - 0; 0 router violations
     - 0 (sign-off deck)
     - SIGNOFF PASS, 28 checks; 53% utilization, 39.5 mW, IR drop 0.89%

   * - r18
     - bluegill_rob
     - detailed routing (stopped at its 34th iteration, 78 violations)
     - -58.0 (global route)
     - -5,203
     - not timed
     - 0
     - not run
     - RTL before the later bank decision; return tag -0.4 ps placed, -58.0 ps at global route
   * - r19
     - rob_slice
     - routed, streamed, whole sign-off run (later bank decision)
     - +37.2
     - 0
     - +4.3 ps (FF, sign-off)
     - 0; 0 router violations
     - 0 (sign-off deck)
     - SIGNOFF PASS, 28 checks; 53.7% utilization, 18,451 cells, 40.8 mW
   * - r19a
     - bluegill_rob
     - detailed routing (stopped at its 10th iteration, 2,603 violations)
     - +4.4 (global route)
     - 0
     - not timed
     - 0
     - not run
     - clock legs at twice the width and spacing
   * - r19b
     - bluegill_rob
     - routed, streamed, whole sign-off run (later bank decision)
     - +12.7
     - 0
     - +5.5 ps (FF, sign-off)
     - 0; 0 router violations
     - 0 (sign-off deck)
     - SIGNOFF PASS, 29 checks; flat setup +21.7 ps, insertion 569.6 ps, skew 80.6 ps; slice pins within 38.6 ps
   * - r20 trial
     - bluegill_rob
     - clock tree on r19b's placement with wire values fitted to r19b's extracted legs (not taken)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - slice pins estimated 35.6 ps apart at SS; the early legs' runs already reach the die's west edge
   * - r20
     - rob_slice
     - ``make signoff`` from an empty build: routed, streamed, whole sign-off run
     - +38.6
     - 0
     - +6.4 ps (FF, sign-off)
     - 0; 0 router violations
     - 0 (sign-off deck)
     - SIGNOFF PASS, 29 checks; 53.6% utilization, 40.73 mW; slice tree 40.2 ps at SS in context
   * - r20
     - bluegill_rob
     - ``make signoff`` from an empty build: routed, streamed, whole sign-off run
     - +12.7
     - 0
     - +5.5 ps (FF, sign-off)
     - 0; 0 router violations
     - 0 (sign-off deck)
     - SIGNOFF PASS, 30 checks; flat setup +26.7 ps, insertion 566.0 ps, skew 78.5 ps; slice pins within 38.6 ps
   * - r20
     - bluegill_rob_a1
     - ``make signoff``: both ECO stages, streamed, whole sign-off run
     - +17.5
     - 0
     - +5.6 ps (FF, sign-off)
     - 0; 166 violations in the sign-off check (0 in the router's report)
     - 139 (sign-off deck)
     - SIGNOFF FAIL (frozen, routing, drc, record); 24 spares; XOR of the base layers identical
   * - r20b
     - bluegill_rob_a1
     - routing repair of A1 with every net a routed signal net (not taken)
     - +13.3 (flow)
     - 0
     - +4.1 ps (FF, flow)
     - 0; 0 router violations
     - not run
     - M1 changed at 43 V1 via pads (stage check and XOR); 247 nets routed again, 10 of them clock nets
   * - r20c
     - all levels
     - hand-off SDCs for each mode and corner on r20's build, timed in plain OpenSTA
     - not timed
     - not timed
     - port hold at FF +4.6 ps (top, hand-off SDC) against +26.6 ps signed off, explained
     - not routed
     - not run
     - means equal to sign-off's to 0.001 ps; every port difference explained by the reference register's early and late arrival
   * - r20d
     - bluegill_rob_a1
     - A1 change stages on r20's A0 database with held shapes as blockages (scratch)
     - +8.5 (sign-off)
     - 0
     - +5.2 ps (FF, sign-off); flat -0.3 ps at FF
     - 0; routing check 166 to 0
     - 0 (sign-off deck)
     - SIGNOFF OPEN only on the frozen M1 row, which the except list then passed; flat hold missed by 0.3 ps on clock coupling
   * - r21
     - rob_slice
     - ``make signoff`` from an empty build: routed, streamed, whole sign-off run
     - +38.6
     - 0
     - +6.4 ps (FF, sign-off)
     - 0; routing clean
     - 0 (sign-off deck)
     - SIGNOFF PASS, 29 checks; the same figures as r20
   * - r21
     - bluegill_rob
     - ``make signoff`` from an empty build: routed, streamed, whole sign-off run
     - +12.7
     - 0
     - +5.5 ps (FF, sign-off)
     - 0; routing clean
     - 0 (sign-off deck)
     - SIGNOFF PASS, 30 checks; flat timing PASS (setup +26.7 ps, hold +3.6 ps at FF, insertion 566.0 ps, skew 78.5 ps)
   * - r21
     - bluegill_rob_a1
     - both ECO stages by ``make signoff-a1 own-checks-a1`` on r21's build after the trial fix, streamed, whole sign-off run
     - +9.2
     - 0
     - +5.8 ps (FF, sign-off); flat +3.9 ps at FF
     - 0; routing check clean
     - 0 (sign-off deck)
     - SIGNOFF PASS, 31 checks; 476 nets routed again, no clock net; XOR of the base layers identical; flat timing PASS

   * - r22
     - rob_slice
     - ``make signoff`` from an empty build at ``9eeb881``: routed, streamed, whole sign-off run
     - +38.6
     - 0
     - +6.4 ps (FF, sign-off)
     - 0; routing clean
     - 0 (sign-off deck)
     - SIGNOFF PASS, 29 checks; products equal r21's
   * - r22
     - bluegill_rob
     - ``make signoff`` from an empty build at ``9eeb881``: routed, streamed, whole sign-off run
     - +12.7
     - 0
     - +5.5 ps (FF, sign-off)
     - 0; routing clean
     - 0 (sign-off deck)
     - SIGNOFF PASS, 30 checks; release bars pass; flat timing PASS; products equal r21's
   * - r22
     - bluegill_rob_a1
     - both ECO stages in the same ``make signoff``, after A0's runs; streamed, whole sign-off run
     - +9.2
     - 0
     - +5.8 ps (FF, sign-off); flat +3.9 ps at FF
     - 0; routing check clean
     - 0 (sign-off deck)
     - SIGNOFF PASS, 31 checks; release bars pass; XOR of the base layers identical; flat timing PASS; products equal r21's

   * - r23
     - bluegill_rob_a2
     - A2's stages on r22's A1 database: the change and its route on M2 to M4, then a repair stage; routing check run alone
     - +7.2 (stage timing)
     - 0
     - +5.0 ps (FF, stage timing)
     - routing check passes, 6 of 6 items (4 items failed before the repair)
     - not run
     - not signed off; 15 spares, 249 nets routed again, base layers identical to A0 (XOR), 6 nets differ from A1 from V4 up
   * - r23b
     - bluegill_rob_a2
     - A2's repair stage on r23's first-stage database: count 0's next state keeps A1's shapes from V4 up, the nets at the markers routed again with their neighbours on M2 to M4
     - +7.2 (stage timing)
     - 0
     - +5.0 ps (FF, stage timing)
     - routing check passes, 6 of 6 items
     - not run
     - not signed off; layers from V4 up identical to A1's (XOR, 32 layers; frozen layers V4 to M7 pass), 249 nets routed again
   * - r24
     - all four configurations
     - one ``make signoff`` from an empty build in a fresh clone (``edff862``, moved to ``8a1b5d0`` before A2's stages), 4 h 37 min
     - +38.6, +12.7, +9.2, +9.3
     - 0
     - +6.4, +5.5, +5.8, +5.5 ps (FF, sign-off)
     - 0; routing checks clean
     - 0 (sign-off decks)
     - A0 and A1: SIGNOFF PASS (28, 29 and 30 checks, ``lock`` not applicable in the clone), products equal r22's; A2: SIGNOFF FAIL on ``electrical`` (slew of the bit's band crossing, 0.60 ns against 0.32 ns) and ``record``; frozen 13 of 13 with A1's masks from V4 up reused; every own check of the three revisions passes

   * - r25
     - bluegill_rob_a2
     - A2 again on r24's build with a spare buffer on the bit's band crossing and slew checks in its stages (six attempts at the repair stage); ``signoff run --release`` and ``--record`` from the project's checkout
     - +9.3
     - 0
     - +5.6 ps (FF, sign-off)
     - routing check 6 of 6 (attempt 5: 5 of 6)
     - 0 (sign-off deck)
     - A2: SIGNOFF PASS with ``--release`` (31 checks, ``record`` 16 of 16) and with ``--record`` (30 checks); worst slew on the first stage's nets 217.4 ps (r24: 591.7 ps); 16 spares, 267 nets routed again; layers from V4 up identical to A1's (32 layers)
   * - r26
     - rob_slice, bluegill_rob
     - A0 at four entries: ``make signoff RECORD=1`` from an empty build, three attempts (attempt 2 found the slice's single-gate leaves unbalanced), ended at A1's trial stage
     - slice +11.6 (sign-off); flat +11.6
     - 0
     - slice +5.7 ps (FF, sign-off); flat -21.7 ps (FF)
     - 0; 0 router violations at both levels
     - 0 (sign-off deck, both levels); top SIGNOFF PASS, setup +10.9 ps, hold +3.6 ps
     - slice 163.242 x 123.660 um, 52.5% routed; die 167.562 x 1,077.030 um; flat skew 90.4 ps at SS against 85 ps
   * - r27
     - bluegill_rob
     - A0's top again from the clock stage to the final stage on r26's placed top and routed slice, with the band's leg on a channel buffer of its own and the band aimed 30 ps early; A1's trial on r26's A0 with the kept-via check changed
     - +9.6 (final stage, slice views); flat +11.6
     - 0
     - +4.7 ps (final stage, slice views); flat -32.2 ps (SS), -12.0 ps (FF)
     - 0 router violations (21 iterations)
     - not run
     - flat skew 91.4 ps at SS against 85 ps; slice pins 26.4 ps apart at SS; band 50.7 ps after the slices at SS
   * - r28
     - bluegill_rob
     - A0's top again from the clock stage to the final stage on r26's placed top and routed slice, with the root's net on twice the spacing, the band's pads in a row and the band matched by threshold swaps on extracted wires in the ECO stage (four attempts, three stopped in the routing stage); the top's sign-off; A1's stages on it, and A2's, whose repair stage stopped on its own check
     - +14.0 (sign-off); flat +11.6
     - 0
     - +4.5 ps (FF, sign-off); flat +15.9 ps (SS), +5.1 ps (FF)
     - 0; 0 router violations (21 iterations)
     - 0 (sign-off deck); top SIGNOFF PASS
     - flat skew 50.4 ps at SS and 35.3 ps at FF; slice pins 9.6 ps apart at SS; band 4.5 ps after the slices at SS, 12.1 ps before them at FF
   * - r29
     - both levels, A1
     - ``make signoff`` from an empty build: A0's layouts (the same as r28's), the sign-off of both levels, A0's own checks with the new flat comparison, and A1's stages; stopped in A2's first stage, since A1's stages leave three shorts
     - slice +11.6, top +14.0 (sign-off); flat +11.6
     - 0
     - slice +5.7 ps, top +4.5 ps (FF, sign-off); flat +15.9 ps (SS), +5.1 ps (FF)
     - 0
     - 0 (both levels' deck); SIGNOFF PASS at both levels; A1: 3 shorts (``lvs`` on r28's A1, the same layout)
     - every own check of A0 passes; flat skew 50.4 ps at SS
   * - r30
     - bluegill_rob A1
     - the A1 repair stage on a copy of r28's build, two trials
     - +10.8 (before the stage)
     - not timed
     - +4.2 ps (FF, before the stage)
     - 0 router violations in trial 2's first pass
     - trial 1: 3 shorts left; trial 2: 1 corner marker after the first pass
     - 127 and 131 nets routed again in the first pass

Records
-------

.. toctree::

   r01_slice_place
   r02_top_place
   r03_bench
   r04_pick_onehot
   r05_top_spares
   r06_pick_registered
   r07_slice_route
   r08_top_cts
   r09_extraction_and_global_route
   r10_return_tag_and_top_views
   r15_slice_six_entries
   r16_top_six_entries
   r18_slice_signoff
   r19_later_decision
   r20_signoff_run
   r20c_handoff
   r20d_a1_routing
   r21_signoff_run
   r22_signoff_run
   r23_a2
   r23b_a2_upper
   r24_signoff_run
   r25_a2_buffer
   r26_four_entries
   r27_top_clock
   r28_band_match
   r29_signoff_run
