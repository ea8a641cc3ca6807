r29: make signoff from an empty build, stopped after A1's stages
================================================================

r29 is ``make signoff RECORD=1`` from an empty ``build/`` in a fresh clone
with an empty home folder, started at commit ``7a797d3`` at 22:34, with
eight threads a stage. Before the own checks of A0 began, the clone took
the flat timing script of commit ``6340dbe``, the A2 repair stage and A2's
``[frozen]`` table of commit ``26ca678``. No stage that ran reads those
files, apart from the own checks, which ran with the new flat timing script.
The run was stopped at 01:59, in A2's first stage, because A1's stages,
built by then, leave three shorts that the sign-off command found on the
same A1 layout in r28 (below). A1's and A2's sign-off and own checks did
not run.

The clone lies in a folder with no locked limits beside it, so ``lock`` is
not applicable, and with ``RECORD=1`` the command writes its figures to
``runs/signoff.csv`` in place of comparing them, so ``record`` is not
applicable either. The rows written equal those already in the table.

Every product equals r28's, which was built from r26's placed top and
routed slice: the slice's DEF and netlist, the top's DEF and netlist, and
A1's final DEF and netlist are byte for byte the same.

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
     - SIGNOFF PASS, 27 checks
     - +11.6 ps
     - +5.7 ps
     - 40.43 mW, 17,561 cells at synthesis
   * - ``bluegill_rob``
     - SIGNOFF PASS, 28 checks
     - +14.0 ps
     - +4.5 ps
     - 333.16 mW, 16,126 cells of its own at synthesis

.. code-block:: text

   SIGNOFF PASS rob_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bluegill_rob: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every own check of A0 passed:

.. code-block:: text

   scan_shift: PASS 35 chains
   check_layout: PASS rob_slice utilization: 52.5% (routed), target 53.0% +/- 2.0
   check_layout: PASS bluegill_rob channels: 6 channels of 9.97 to 10.04 um between slices, at most 12.0 um
   check_layout: PASS rob_slice spare share: 3.38% ... at least 3%
   check_layout: PASS bluegill_rob spare share: 3.34% ... at least 3%
   check_layout: PASS bluegill_rob spare reach: farthest of 22331 logic cells is 22.6 um from a spare cell
   flat_timing: PASS SS setup_wns 11.6 ps
   flat_timing: PASS SS hold_wns 15.9 ps
   flat_timing: PASS SS insertion_max 492.8 ps (limit 580)
   flat_timing: PASS SS skew 50.4 ps (limit 85)
   flat_timing: PASS TT skew 40.2 ps (limit 85)
   flat_timing: PASS FF hold_wns 5.1 ps
   flat_timing: PASS FF skew 35.3 ps (limit 85)
   flat_timing: PASS
   FOURSTATE PASS
   entries4: 946 releases per 1000 cycles with 4 entries (at least 850)
   entries2: 926 releases per 1000 cycles with 2 entries (at least 800)

Flat timing's latency in context
--------------------------------

r26 to r28 failed one flat item: the latency in context of ``u_slice1``
and ``u_slice6`` read -5.0 ps against the view at SS, limit 5 ps. The
script took the first clocked cell inside a slice as its pin, since
OpenSTA keeps no arrival at a hierarchical pin, while the view counts from
the pin. Each corner now first times the slice alone as its views were
written (its netlist and extraction, the view's clock slew and derates),
and compares the slice's latency in context with its latency alone, both
from that first cell. The first cell lies 3.9 ps after the pin at SS. A new
item requires the slice alone to give the view's mean register latency
within 0.5 ps.

.. list-table::
   :header-rows: 1

   * - Item at SS (r28's build)
     - Before
     - After
   * - ``u_slice1_view_latency``
     - -5.0 ps, FAIL
     - -1.1 ps, PASS
   * - ``u_slice6_view_latency``
     - -5.0 ps, FAIL
     - -1.1 ps, PASS
   * - other slices
     - -3.9 to -4.8 ps
     - -0.1 to -0.9 ps
   * - ``slice_alone_matches_view``
     - (no item)
     - 263.6 ps alone, 263.6 ps in the view

With the TT corner's timing alone given to the SS session, the new items
fail as they must (9 items, +65.8 to +66.8 ps and 196.9 against 263.6 ps).

A1's shorts
-----------

The sign-off command on r28's A1 (the same layout as r29's), without
``--record``, on four cores, reported before it was ended by the kernel
for memory beside r29's A2 stage:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 541 s
           fail shorts: 3 shorts: _07969_ to net5995, _08013_ to _08015_, _15012_ to _15017_

Its ``frozen`` check failed too, because that clone still held A1's older
except list; the committed list was written from this layout. The routing
check's reports named the same spots with spacing and line-end markers
beside them. The change stages' routers had reported them as markers
against held shapes (8 in A1's stall stage, 13 in its flag stage), which
the stages left to sign-off. Two of the shorts are such markers
(``_08015_`` and ``_15017_`` against a held net). The third is a pin via
placed after routing: the stage found no clear side to lengthen the M2 of
``_07969_`` to the minimum area, and that pad touches ``net5995``.

A1 repair stage
---------------

A repair stage, ``eco/a1_repair.tcl``, runs after both changes and before
A1's final stage. It checks the routing rules over the routed nets' extent
on the written database (``drt::check_drc``, in an OpenROAD session of its
own, since a check in the routing session left the detailed router with a
stale pin list: ``[ERROR DRT-0104] Terminal eco_pin594 not found``), and
routes again the nets at each marker between two nets or of a routed net's
minimum area or width. A spacing or line-end marker of one net alone is left
out, since the same check finds 379 markers on A0's database, almost all of
that kind, where sign-off finds none.

r30 ran the stage on a copy of r28's build, eight threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets routed again
     - Router at the end
     - Markers left by the rule check
   * - 1: the changed nets within 1 um of the 14 markers
     - 127
     - 62 violations (30 iterations, 1,495 s)
     - 7: the three shorts (one moved from ``_07969_`` to ``_08018_``) and
       ``_11539_`` against ``_11571_``; the corner, width, area and supply
       markers were gone
   * - 2: as 1, with the held signal nets that a marker names
       (``_11571_``, ``net5995``, ``_08013_``, ``_15012_``)
     - 131
     - 0 violations (610 s)
     - 1: corner spacing ``_07944_`` and ``_07946_`` on M2, taken by the
       second pass (80 nets within 2.5 um)

The second pass of trial 2 stopped before routing on the router's own
check of one of its 80 nets, a net of A1's stall stage that the first pass
had not touched:

.. code-block:: text

   [WARNING DRT-0216] Pin PIN/eco_pin379 not covered by guide.
   [ERROR DRT-0218] Guide is not connected to design for net _01523_
   Error: a1_repair.tcl, 171 DRT-0218

So the stage fails on r28's A1, and ``make a1-layout`` stops there. The
first pass's database (three shorts and every other marker cleared, one
corner marker left) was not taken further: A1's final stage, the sign-off
command and the except list were not run on it. The cause of DRT-0218 on
that net, whose guides the stage kept from A1's stall stage, was not
traced.
