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

On r13's own layout the pins were 48.2 ps apart at SS before the swaps and
38.8 ps after them (44.5 ps at FF). The two end legs have no pad stage, and
the south one (slice 0) arrives 40 ps after the north one (slice 7), whose
single tap buffer could not make up the gap.

r13: routing and sign-off
-------------------------

r13 was built from the floorplan on the routed slice's views, with the RTL
of r10, the strip supplies of r11 and the band balance of r12. Detailed
routing started from 6,780 violations instead of r09's 9,473, with almost
none left on M5 and M6, and ended after 64 iterations with 6:

.. code-block:: text

   6780 1226 1004 40 18 18 11 ... 8 7 7 6 6 6 6 6
   violation type: Short   srcs: inst:u_slice0 net:net9193   on Layer M6
   violation type: Short   srcs: net:VSS net:net9193         on Layer M6

All six lie where three top nets reach drain-command pins of slice 0 with an
M6 pad about 4 um inside the slice, on the slice's own M6 supply straps.

The top's whole sign-off run (``signoff run signoff/bluegill_rob.toml
--record``) passed 25 checks, the deck among them (0 violations beyond the
rules that stock blocks break), failed the IR drop, which had no pending row
yet, and left three open:

.. code-block:: text

   OPEN  slack     fail setup/func/SS: -0.029488 ns (at least 0), ret_slot[0] to u_cmd.g_slice[4].acc_inject$_SDFF_PN0_/D; 118 of 7930 endpoints miss
                   fail hold/func/FF: -0.001975 ns (at least 0), ret_data[177] to u_slice0/ret_data[177]
   OPEN  routing   fail rules/Short/M6: 6 ... VDD and net9181 at 77.008 119.888 um
   OPEN  lvs       fail shorts: 2 shorts: VDD to net9181, VSS to net8940 to net9193
   FAIL  ir        fail drop/VDD: 14.56 % (at most 1.5), 102 mV at output7867 (163.323, 1075.14)

With the IR row added, a second whole run (``make signoff-top``) ended:

.. code-block:: text

   SIGNOFF OPEN bluegill_rob (not signed off): 26 passed; open: routing, ir, lvs, slack; not applicable: frozen, antenna, rebuilt, faults

The drop sits at the north end of the east strip beside slice 7. Each
strip's M3 pair (two 0.09 um straps) is fed only at its ends, by the channel
and band rails, and the rows above slice 7 and below slice 0 are cut, so the
end strips are fed from one end only, over 124 um, while the port buffers
along them draw their current. r09's M7 pairs in the strips dropped 0.37%.
The grid has to feed the strips more often without pads on M4 to M6 in the
rows where the port bits cross.

The project's own checks on r13 (``make own-checks``):

.. code-block:: text

   scan_shift: PASS 35 chains
   check_layout: PASS   (SLVT 1.52% of the block, slice 53.5%, channels 9.97 to 10.04 um, spares 3.44% and 3.27%, reach 22.8 and 22.7 um)
   flat_timing: FAIL SS setup_wns -51.5 ps
   flat_timing: PASS SS insertion_max 584.8 ps (limit 595)
   flat_timing: FAIL SS skew 115.5 ps (limit 100)
   flat_timing: FAIL FF hold_wns -26.9 ps
   flat_timing: PASS FF skew 85.2 ps (limit 100)
   fourstate: PASS

Flat timing sees the slices' own registers. Its setup miss is the return
tag again, and its hold misses are the return data ports into the slices'
input registers, which sit late in the slice tree. The skew over every sink
is the slice tree's 76.5 ps at SS plus the 38.8 ps between slice pins.

.. list-table:: Top, r09 against r13
   :header-rows: 1

   * - Figure
     - r09
     - r13
   * - Setup at SS (sign-off)
     - -62.6 ps, 128 endpoints
     - -29.5 ps, 118 endpoints
   * - Hold (sign-off)
     - -25.1 ps, status and release ports
     - -2.0 ps, two return ports
   * - Router violations
     - 6
     - 6
   * - Static IR drop
     - 0.37%
     - 14.6%
   * - Slice pins at SS (extracted)
     - 41.6 ps apart
     - 38.8 ps apart
   * - Skew over every sink at SS (flat)
     - 118.3 ps
     - 115.5 ps
   * - Insertion at SS (flat)
     - 561.8 ps
     - 584.8 ps

r14: the M7 pairs back in the strips
------------------------------------

r14 is r13 with r09's strip supplies: an M7 pair in the middle of each
strip, with its via stack onto every rail. The router started from 9,564
violations, stayed near 2,550 from its 4th to its 15th iteration as in
r09, and ended with one:

.. code-block:: text

   9564 4270 3905 2839 2754 ... 2535 2523 2080 1908 1941 1830 1797 17 14 ... 4 4 2 2 2 4 4 4 2 1 1 1
   violation type: Short   srcs: inst:u_slice0 net:net9181   on Layer M6

The ECO moved 8 drivers to SLVT for slew and 27 clock buffers to slower
threshold voltages, which brought the slice pins from 45.0 to 20.1 ps apart
at SS (60.0 to 42.7 ps at FF). Flat timing then met the skew over every
sink at every corner, and the insertion delay with 0.5 ps to spare:

.. code-block:: text

   flat_timing: PASS SS insertion_max 594.5 ps (limit 595)
   flat_timing: PASS SS skew 96.8 ps (limit 100)
   flat_timing: PASS TT skew 85.0 ps (limit 100)
   flat_timing: PASS FF skew 86.2 ps (limit 100)
   flat_timing: FAIL SS setup_wns -68.3 ps
   flat_timing: FAIL FF hold_wns -22.2 ps

The later slice pins cost the return data ports hold: the top's sign-off
run reads 8.7 ps of hold at FF on 296 of them, against 2.0 ps on two in
r13. The first whole run still carried the IR and LVS rows of r13, which
passed (drop 0.40% on VDD, 0.35% on VSS), so the run was stopped before its
deck and started again with them removed:

.. code-block:: text

   OPEN  slack     fail setup/func/SS: -0.029301 ns (at least 0), ret_slot[0] to u_cmd.g_slice[4].acc_inject$_SDFF_PN0_/D; 118 of 7930 endpoints miss
                   fail hold/func/FF: -0.00873 ns (at least 0), ret_data[177] to u_slice0/ret_data[177]; 296 of 7926 endpoints miss
   OPEN  routing   fail rules/Short/M6: 1 ... inst:u_slice0 and net9181 at 77.008 114.000 um
   SIGNOFF OPEN bluegill_rob (not signed off): 28 passed; open: routing, slack; not applicable: frozen, antenna, rebuilt, faults

The layout of this revision is r14. Its figures lie within the record's
tolerance of r13's, which ``runs/signoff.csv`` holds.

Flat timing also shows why its setup miss is larger than the top's own. In
context the slice sinks average 544.2 ps at SS and the band's registers
508.2 ps. The slice pins average about 276 ps, so the slices' trees take
about 268 ps in context against the 215.9 ps that their view records. The
port budgets count from the block's mean, 34 ps after the band, which the
top's own run cannot see, since it times the slices by their views.

.. code-block:: text

   flat latency at SS:  top 2608 sinks, mean 508.2 ps (503.1 to 513.8)
                        slices 35832 sinks, mean 544.2 ps (497.7 to 594.5)
