r10 to r13: return tag, strip supplies, and the routed slice's views
=====================================================================

These runs took the top from the RTL change that the return tag asked for
to a layout built entirely on the routed slice. r10 to r12 were stopped
once they had answered their question; r13 is the layout of this revision.
They run ``make top-gds`` on the RTL of this revision.

Return tag (r10)
----------------

After global routing in r09 the return tag failed by 61.8 ps. Its path was
19 stages, of which the last seven follow the slot lookup (``stored``):
the drain choice, the entry-valid update, ``ret_ready`` and the drain
command copies.

.. code-block:: text

   -61.78  ret_slot[0] (input port clocked by clk) -> u_bank_sched.entry_valid[2]$_SDFFE_PN0P_
   -57.62  ret_slot[0] (input port clocked by clk) -> cmd_drain_slot[2]$_DFF_P_

The bank scheduler now forms the drain choice, the entry-valid bits and
``ret_ready`` for both outcomes of the lookup from the port tag and its
registers, and selects with ``stored`` last. A Yosys equivalence run
(``equiv_make``, ``equiv_simple -seq 5``, ``equiv_induct -seq 5``) proved
the old and new module equal (97 of 97 cells), and failed on a copy with
one changed compare. The bench, coverage and mutant checks passed on it.

.. list-table:: Return tag before and after
   :header-rows: 1

   * - Stage
     - r08/r09 (RTL of r05)
     - r10
   * - Clock tree, WNS / TNS at SS
     - -53.1 / -4,432 ps
     - -29.2 / -1,772 ps
   * - Global route after repair
     - -61.8 / -4,785 ps
     - -35.0 / -2,606 ps

Strip supplies (r11)
--------------------

r11 moved the top's M7 pairs off the strips and gave each strip an M3 pair
along the die edge (r09). Its first placement failed: a pair in the middle
of the strip left no run of sites long enough for a strip spare flop.

.. code-block:: text

   [INFO DPL-0035]  spare_strip24_10
   [ERROR DPL-0036] Detailed placement failed.

With the pair at the row ends, the placement passed, no supply pad stays on
M4 to M6 in a strip, and global routing ended without overflow.

Band latency (r12)
------------------

r09's top, timed with the routed slice's views, missed hold by 23 ps from
the slice status pins into the band and by 17 to 22 ps on the release ports.
The band's tree had been balanced to the clocked slice's register latency
(263.7 ps at SS), while the routed slice's views give 215.9 ps, so the band
sat about 60 ps after the slice registers. The clock tree now balances the
band to the routed slice's own latency. The band's tree cannot come earlier
than its unpadded root, so it still sits 25 ps after the slices:

.. code-block:: text

   clock: band registers at SS have a mean of 475.4 ps against 450.3 ps at the slices' registers
   clock: band registers at FF have a mean of 286.8 ps against 282.8 ps at the slices' registers

The top's sign-off also compares the slice abstract in the layout with the
hand-off LEF. The clocked slice's abstract stops its obstructions at
122.724 um, the routed slice's at 122.963 um, so every top built on the
clocked views failed that comparison. The top is now built on the routed
slice's views from its floorplan on (r13).

Slice clock pins (r13)
----------------------

r09's flat timing measured the slice clock pins 41.7 ps apart at SS, where
the clock-tree stage had estimated 14.5 ps, and the skew over every sink at
118.3 ps against 100. The top ECO now matches the pins on the extracted
wires by threshold swaps in each slice's own tap and pad buffers (SLVT to
LVT to RVT), which keep every wire. On r09's layout this took 18 swaps:

.. code-block:: text

   eco: slice pins before at SS from 213.7 to 255.3 ps, spread 41.6 ps
   eco: slice pins before at FF from 133.3 to 180.2 ps, spread 46.9 ps
   eco: 18 clock buffers slowed
   eco: slice pins after at SS from 249.4 to 259.3 ps, spread 9.9 ps
   eco: slice pins after at FF from 145.9 to 180.2 ps, spread 34.3 ps
