r15: the slice with six conflict-buffer entries
===============================================

r15 rebuilds ``rob_slice`` from synthesis with ``CB_ENTRIES`` at 6, the
value in the accepted range nearest the planned size. It also changes three
things that the first full pass left open: the slice tree's spread, the
hold budget of the slice's inputs, and the place of the command pins under
the top's M7 tracks. It runs ``make slice-gds`` and the slice's views on the
flow of this revision.

Size and outline
----------------

Synthesis gives 17,915 cells (9,069.7 um2 with the macros) against 17,049
with four entries. The two added entries of 277 bits add 205 um2 of
synthesized cells. At the routed growth of r07 that needs a core of 3,014
sites by 450 rows, and the die is 164.92 by 123.66 um (20,393 um2), inside
the 20,600 um2 goal. The routed slice holds 10,451 um2 of cells and macros,
53% of its core.

Command pins
------------

In r14 the top reached slice 0's ``cmd_drain_wave[0]`` with an M6 jog
inside the slice. The slice's M5 tracks lie at 12 nm plus 48 nm steps, and
the top's M7 tracks at 16 nm plus 64 nm steps, with the slice 2.16 um from
the die edge. Those two grids never meet, so every drop from an M7 track to
a command pin needs a short M6 jog, and inside the slice M6 is blocked. The
top's M7 tracks now start at 12 nm, which puts every fourth M5 track of the
slice under one, and the slice places its 71 south-edge pins on those tracks
only (all 71 checked on the floorplan).

Hold budget of the inputs
-------------------------

The return, command and reset inputs may now change 35 ps before the mean
clock (derived in the specification, Timing budgets). The clock-tree stage
then found 2,883 endpoints with hold misses, and its repair stopped at the
default cap of 20% of the cells:

.. code-block:: text

   [INFO RSZ-0046] Found 2883 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4688 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

With the cap at 30% the repair inserted 5,318 buffers and left no miss.
After routing, two return-data inputs still missed hold at FF by 5.5 and
0.7 ps. The ECO stage moved their input buffers to RVT, which mended one.
The other has no slower cell left on its path, so the stage buffered the 17
endpoints under 4 ps and routed the slice again (16.5 minutes, 63
violations to none).

Slice tree
----------

The stock tree builder gave every clock gate a tree of its own. The 256
slot gates of the mask store drive eight registers each, and their trees
added two buffer levels, which made the mask store and the SRAMs the
latest groups. Trials on the placed slice, each timed at SS with estimated
wires:

.. list-table:: Slice tree trials at placement, SS
   :header-rows: 1

   * - Trial
     - Sinks, earliest to latest
     - Spread
     - Clock buffers
   * - Stock (as r14)
     - 278.8 to 369.0 ps
     - 90.2 ps
     - 1,225
   * - ``-balance_levels``
     - 278.8 to 369.0 ps
     - 90.2 ps
     - 1,225
   * - Trees only behind the large gates
     - 209.9 to 329.6 ps
     - 119.7 ps
     - 453
   * - Same, leaf clusters of 16 within 30 um
     - 197.5 to 315.2 ps
     - 117.7 ps
     - 314
   * - Same, early leaves delayed (taken)
     - 259.2 to 314.5 ps
     - 55.3 ps (33.5 ps at FF)
     - 694
   * - Same, SRAM clocks one level lower
     - up to 350.8 ps
     - not measured
     - 903

``-balance_levels`` changed nothing. Leaving the slot gates without trees
made the mask store early, and delaying every leaf whose latest sink is
more than 20 ps before the latest, one BUFx4 a pass, closed the gap while
the latest sink came 55 ps earlier than the stock tree's. Hanging the SRAM
clocks one level lower made them the latest sinks, and the delayed leaves
followed them, so that trial was stopped.

Clock slew of the slot gates
----------------------------

The first whole sign-off run of r15 failed its clocks check:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 110.27 ps (at most 60), u_mask.mask_store[607]$_DFF_P_/CLK; 1808 of 5041 pins over

An ICGx1 that drives its eight registers without a tree gives them 110 ps
of clock slew at TT. The slot gates are now ICGx4, and the slice was routed
again from its clock tree. The clocks check then passed. The stronger gates
load the tree more, so the delayed leaves met at 333.5 ps instead of
320.9 ps at placement. On the new routing the ECO mended one hold miss at a
scan input by moving the launching register to RVT (+7.6 ps).

Two misses remain in the final sign-off run, which the flow's own
extraction does not show:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 29 pins over; worst _16005_/A 0.3463 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail hold/func/FF: -0.001203 ns (at least 0), ret_data[217] to u_in.input_data[217]$_DFF_P_/D

The 29 pins are the loads of one repair buffer (BUFx10, already SLVT) with
77 loads. An ECO that split the net with ``repair_design``, kept hold to
3 ps and routed again stopped in detailed routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_mask.mask_store\[1655\]$_DFF_P_/SE does not have access point

That ECO was taken out of the flow again, so that the flow rebuilds the
slice that was signed off. Both misses stand in ``signoff/pending``.

Results
-------

.. list-table:: r15 against r09 (four entries)
   :header-rows: 1

   * - Figure
     - r09
     - r15
   * - Cells at synthesis
     - 17,049
     - 17,915
   * - Die
     - 159.30 x 123.66 um
     - 164.92 x 123.66 um
   * - Utilization, routed
     - 53.5%
     - 53%
   * - Setup at SS, final (flow; sign-off)
     - +131.3 ps; +131.3 ps
     - +54.5 ps; +74.1 ps
   * - Hold, final (flow; sign-off)
     - +4.3 ps; +4.3 ps
     - +3.6 ps; -1.2 ps
   * - Hold buffers
     - 4,056
     - 5,210
   * - Power at the workload
     - 38.3 mW
     - 39.4 mW
   * - Sign-off verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 27 passed, slack and electrical open
   * - Router violations
     - 0
     - 0
   * - Slice tree, every sink (SRAMs included), SS
     - 76.5 ps in context (r14)
     - 59.6 ps alone with ICGx1 slot gates; 95.5 ps in context (flat timing of r16)
   * - Same at FF
     - not measured
     - 38.9 ps alone with ICGx1 slot gates; 63.1 ps in context

The slice tree still spreads far more than the plan's 35 ps, and more in
context than alone. The delay is added a whole leaf net at a time, so the
registers of a slot gate that shares its leaf with later ones stay early,
and the SRAM clock pins are the earliest sinks. The figures alone are timed
with the standard driver on the slice's clock port; flat timing drives it
from the top's tap.
