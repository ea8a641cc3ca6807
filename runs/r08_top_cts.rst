r08: top clock tree, and global routing that does not finish
============================================================

The top was placed again with the views of the clocked slice (r07 at its
clock-tree stage), given its clock tree and repaired, and then stopped in
global routing. The run is ``make top-route NUM_CORES=6`` on the RTL of r05.
Placement gave the same result as r05 (WNS -7 ps, TNS -48 ps with ideal
clocks).

Clock tree
----------

A first trunk of LVT BUFx12 stages and BUFx4 pads reached the slice pins at
290 to 322 ps at SS, which with the slice's own 264 ps and its 80 ps spread
would break the 595 ps cap. The root, trunk and taps are now SLVT BUFx16f
and BUFx12f. A first padding loop, which compared each tap with a target
that moved as pads were added, padded every leg with 8 to 10 stages; the
target is now taken once, before any padding.

.. code-block:: text

   clock: slice pins at SS from 230.3 to 244.8 ps, spread 14.5 ps
   clock: slice pins at FF from 142.0 to 172.9 ps, spread 30.9 ps
   clock: band registers at SS have a mean of 514.6 ps against 502.5 ps at the slices' registers
   clock: band registers at FF have a mean of 310.4 ps against 316.0 ps at the slices' registers

The inner taps took 1, 2 and 3 pad stages. The eight slice pins meet the
plan's 50 ps at both corners (R10), with wire in every pad stage. The band
sits 12 ps late at SS and 6 ps early at FF against the slices' registers.
These figures use wires estimated from placement, and the slice latency of
its clocked, unrouted view.

Setup repair after the tree left WNS -53.1 ps and TNS -4,431.7 ps, all on
the return tag into the bank decision (``ret_slot`` to
``u_bank_sched.entry_valid`` and ``cmd_drain_*``), whose logic after the
590 ps input delay is about 500 ps deep, against 551 ps. Hold repair added
269 buffers and left no violation in either mode.

In a first version of the functional SDC the scan ports kept the return
tag's 590 ps. The chains of slices 0 and 7 cross about 400 um to the band,
and missed by 119 ps. The chains are used only in shift, so the functional
mode now gives them 100 ps outside, and shift keeps 590 ps.

Global routing
--------------

Global routing ended with congestion after about 25 minutes:

.. code-block:: text

   M3              641220        226165           35.27%             0 /  3 / 127065
   M5              464647         32351            6.96%             0 /  2 / 14620
   M7              315195          2654            0.84%             0 /  0 /  0
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing cell lies over a slice and reports a vertical capacity of
zero. The router runs the nets that cross a slice on M3 and M5, which the
slice abstract blocks, instead of on M7, which is free over the slices and
carries under 1% of the demand. The clock trunk from the buffer in the
channel below slice 5 to the one above it is routed on M5 across the slice,
for example. Removing the top's supply wires, or the implant obstructions of
the slice abstract, before global routing changed nothing. A further run with
M3 and M5 held back by 99% everywhere moved the crossings to M7, which then
carried 29% of its capacity and still overflowed:

.. code-block:: text

   M3               62263         98175          157.68%             0 /  4 / 75392
   M5               62798         65095          103.66%             0 /  3 / 41626
   M7              315195         92433           29.33%             0 /  3 / 35684

The overflow lies in two columns over every slice, x = 30 to 50 um and 90 to
110 um, under the command, status and scan pins of the slices, which sit at
the same x in every slice. The nets to slices 5 to 7 (and 2 to 0) all climb
in those columns, while M7 beside them stays empty. The cause is not
settled yet. The next steps are to route the crossing nets with a minimum
layer of M7, to spread them over the free M7 tracks at the slice's west and
east before they cross, and to check the router's M7 capacity cell by cell
over a slice.

The top therefore has no routed database, GDS, extracted timing or sign-off
run in this revision. Its flow stops at ``build/bluegill_rob/6_cts.odb``.
