r26: A0 laid out again with four conflict-buffer entries
=========================================================

r26 builds revision A0 with ``CB_ENTRIES`` at 4, the planned size, in place
of 6. The slice core narrows from 3,014 to 2,983 sites (161.082 um), which
holds the four-entry slice's routed cells at 53%, and the top's die follows
from the slice abstract: 167.562 by 1,077.030 um. Each attempt is
``make signoff`` from an empty ``build/`` in a fresh clone with an empty
home folder, so the command's ``lock`` check is not applicable in it.

Attempt 1 started at commit ``48daa52`` and was stopped during the slice's
detailed routing, to give ``make signoff`` a ``RECORD=1`` option: the
figures of every level move with the entry count, so a plain run fails
``record`` against release 1.2's rows of ``runs/signoff.csv``. Nothing of
attempt 1 is used.

Attempt 2: the slice's clock tree
---------------------------------

Attempt 2 ran ``make signoff RECORD=1`` at commit ``f4d302d`` from 04:10. The
slice signed off, and the top routed clean, although its detailed router
needed 21 iterations (3,529 violations after the twelfth, none after the
twentieth). Flat timing failed:

.. code-block:: text

   SIGNOFF PASS rob_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   flat_timing: PASS SS setup_wns 21.1 ps
   flat_timing: FAIL SS hold_wns -7.5 ps
   flat_timing: PASS SS insertion_max 540.1 ps (limit 580)
   flat_timing: FAIL SS skew 219.2 ps (limit 85)
   flat_timing: FIGURE SS slice_pin_spread 48.3 ps
   flat_timing: FIGURE SS slice_tree_spread 169.8 ps
   flat_timing: FAIL TT skew 169.0 ps (limit 85)
   flat_timing: FAIL FF hold_wns -22.6 ps
   flat_timing: FAIL FF skew 139.6 ps (limit 85)

The slice's registers, timed with its own SPEF at SS, lay from 151.9 to
330.4 ps. The 16 earliest were the registers of two mask-store slots
(``u_mask.slots[142]`` at 152 ps and ``u_mask.slots[46]`` at 181 ps); every
other register was at 286 ps or later. A slot gate drives its eight
registers directly, and the leaf balancing delays a gate's group ahead of
the gate, grouped by the leaf net that feeds the gate. Here each of the two
gates sat alone on its leaf, and the balancing skipped every group of one
pin, because ``insert_buffer`` ignores a net with a single load. In the
six-entry slice no gate was alone on a leaf, so the gap did not show.

The balancing now makes the buffer in the database, between the leaf net
and the clock pin, for a group of one gate or one register (commit
``7bc5f71``). Only an SRAM clock pin on its own buffer is left to the macro
balancing. Run on attempt 2's placed slice, the stage leaves the registers
from 305.2 to 336.0 ps at SS with the placement's parasitics, against 164.3
to 335.8 ps before. Attempt 2 was stopped during the top's sign-off run,
since its layout was to be built again.

Attempt 3
---------

Attempt 3 runs ``make signoff RECORD=1`` at commit ``ed38023`` from 06:42.
The slice signed off, the top routed clean (the same 21 iterations as in
attempt 2), and every own check of A0 passed but flat timing:

.. code-block:: text

   SIGNOFF PASS rob_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   scan_shift: PASS 35 chains
   check_layout: PASS rob_slice utilization: 52.5% (routed), target 53.0% +/- 2.0
   check_layout: PASS rob_slice outline: 163.242 x 123.660 um, 20187 um2
   check_layout: PASS bluegill_rob channels: 6 channels of 9.97 to 10.04 um between slices
   check_layout: PASS rob_slice spare share: 3.38% ...; bluegill_rob spare share: 3.34%
   flat_timing: PASS SS setup_wns 11.6 ps
   flat_timing: FAIL SS hold_wns -7.0 ps
   flat_timing: PASS SS insertion_max 539.3 ps (limit 580)
   flat_timing: FAIL SS skew 90.4 ps (limit 85)
   flat_timing: FIGURE SS slice_pin_spread 48.3 ps
   flat_timing: FIGURE SS slice_tree_spread 39.7 ps
   flat_timing: PASS TT skew 75.8 ps (limit 85)
   flat_timing: FAIL FF hold_wns -21.7 ps
   flat_timing: PASS FF skew 68.6 ps (limit 85)
   fourstate: PASS
   entries4: 946 releases per 1000 cycles with 4 entries (at least 850)
   entries2: 926 releases per 1000 cycles with 2 entries (at least 800)

.. list-table:: Slice and flat figures, release 1.2 (six entries, r22) and r26
   :header-rows: 1

   * - Figure
     - Six entries (r22)
     - Four entries (r26, attempt 3)
   * - Slice setup at SS, sign-off
     - +38.6 ps
     - +11.6 ps
   * - Slice hold at FF, sign-off
     - +6.4 ps
     - +5.7 ps
   * - Slice utilization, routed
     - 53.6%
     - 52.5%
   * - Slice power, IR drop
     - 40.73 mW, 0.89%
     - 40.43 mW, 1.16%
   * - Cells at synthesis, slice and top
     - 18,459 and 16,313
     - 17,569 and 16,134
   * - Flat skew at SS (pins plus trees)
     - 78.5 ps (38.6 + 40.2)
     - 90.4 ps (48.3 + 39.7)
   * - Flat hold at FF
     - +3.6 ps
     - -21.7 ps

The slice tree is back to its six-entry spread. Two faults remain at the
top. The pin of ``u_slice4`` lies 36.7 ps after that of ``u_slice3`` at
SS (+30.4 against -6.3 ps from the top's mean), where the legs of the two
slices nearest the band were within a few ps at six entries, so the pin
spread grows from 38.6 to 48.3 ps. And the 121 hold misses at FF run from
the top's input ports (``ret_valid``, ``ret_slot``, ``seq_wait_*``,
``seq_issue_kind``) to band registers, worst -21.7 ps from ``ret_valid`` to
``beat_valid``. Neither cause has been traced yet. The top's clock stage
gave each leg 269.5 um, with a 69.1 um run out and back on the legs of
``u_slice3`` and ``u_slice4``, and put the slice pins within 8.1 ps at SS
on estimated wires, so the two legs part after routing. The same stage
put the band registers' mean at 523.5 ps at SS against 513.1 ps at the
slices' registers, 10.4 ps late, which takes hold margin from the ports
into the band. Both are listed in
``signoff/pending`` under ``flat_timing`` and in review row X5.

The top's sign-off run passed (setup +10.9 ps, hold +3.6 ps, 333.17 mW, IR
drop 0.46%), so the sign-off's hold, which counts the ports from the mean
clock, passes where flat hold does not. The rows of both levels in
``runs/signoff.csv`` are attempt 3's record.

.. code-block:: text

   SIGNOFF PASS bluegill_rob: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The run then went on to A1, whose trial stage stopped on its own check:

.. code-block:: text

   Error: a1_trial.tcl, 37 eco: the A0 via of _23689_/A2 on _08047_, kept since its M1 enclosure leaves the pin, comes too near _08007_ at 41827 530190 41855 530208

The run ended at 09:07 with make's status 2, and no A1 or A2 stage ran
after the trial. The check guards the rule that a kept A0 pin via whose M1
enclosure leaves its pin must not come near another net; the four-entry
layout is the first to meet it, and the stage is yet to be mended. The layout pictures of both levels in ``runs/pictures/`` are
attempt 3's.
