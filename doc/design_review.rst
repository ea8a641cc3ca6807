Design review
=============

Before design work the plan was checked against concrete cases, with its
budgets recomputed, and only faults that could be shown with a failing case
were kept. Findings R1 to R10 came from the review of the plan, and S1 to S3
from a second review of the interface and reset rules. Each row gives the
case, its severity, the change that was made and the test or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All 32 waves run the same code, each first load takes slot 0, and
       memory returns them in issue order. With bank ``slot[1:0]`` every beat
       meets the read of the beat two before it in bank 0, and the block
       settles at half a beat per cycle.
     - high
     - Bank ``slot[1:0] ^ wave[1:0]``, row ``{wave, slot[2]}``, so beats two
       waves apart use banks two apart.
     - ``workload`` run with in-step phases in issue order, held to 850 per
       kcycle. Two waves in step in ``model/rob_pipeline.m``
   * - R2
     - Wave 3's ring is full. Slot 0 is picked at P and slot 1 at P+1, the
       ring-full bit falls and a new load gets slot 0 at P+3, while the old
       slot 0 leaves only at P+5. For two cycles the ports name two loads
       as (3, 0).
     - medium
     - A slot stays allocated until its release leaves. ``seq_ring_full``
       and the full-ring check count it until then, and the pick keeps its
       own head pointer.
     - ``ring`` run, issuing in the first cycle that ``seq_ring_full``
       allows, with an assertion that ``seq_alloc_slot`` never names an
       unreleased slot
   * - R3
     - Slot (3, 1) conflicts and waits in entry 0 with its arrival bit clear.
       A duplicate sees the bit clear, is written and released. The entry
       drains later and marks the freed slot arrived, so the next load in
       slot 1 leaves with stale data and its own return is dropped.
     - high
     - A returned bit per slot, set at acceptance and cleared at release, is
       what the duplicate check reads.
     - ``conflict`` run with a duplicate sent while the first copy is
       buffered, checked to be dropped, counted and flagged. Duplicate return
       in ``model/rob_pipeline.m``
   * - R4
     - ``rst_n`` falls and the synchronized reset takes the top at edge 102,
       but ``ret_ready`` was loaded high at edge 101. A beat completes its
       handshake at edge 102 and is lost.
     - medium
     - ``ret_ready`` is gated by the synchronized reset, so it is low in any
       cycle at whose end the ``clk`` domain is in reset.
     - ``reset_clk`` and ``reset_both`` in mid-traffic with ``ret_valid``
       held high, with an assertion that no handshake completes at a reset
       edge
   * - R5
     - ``rst_n`` rises and the top works from edge 202, but a wait or vector
       load sampled at edge 200 is ignored. The wave never wakes, or its
       return is dropped as unexpected.
     - medium
     - A registered ``seq_ready`` output, high once the ``clk`` domain is
       out of reset. The sequencer drives no valid before it sees it.
     - ``reset_clk``, with an access in the cycle in which ``seq_ready``
       rises and one in the cycle before
   * - R6
     - The revision is a constant that synthesis folds into the read mux.
       A1 then reads as A0, or the A1 patch leaves no net to rewire and fails
       equivalence.
     - medium
     - The revision field is driven by kept tie cells beside the read-data
       logic, connected through V1 and above, which the A1 script rewires.
     - ``regs`` run on the A1 netlist reading the identifier, and the A1
       equivalence run
   * - R7
     - After uncertainty, SDFH setup and clock-to-output and the 5% derate,
       about 949 ps remain, not 1,000. A 940 ps pick keeps 9 ps, and a spare
       gate reached over 30 um adds about 70 ps that a metal-only change
       cannot recover.
     - high
     - The stall gate is in the A0 pick path with its input tied inactive,
       and the pick, gate included, is held to 880 ps.
     - Placement report of the pick path at the slow corner, and A1 sign-off.
       Open: 990 and 1,115 ps in r05; 821 ps with registered head bits in
       r06, not taken because the return tag then failed by 71 ps
   * - R8
     - The slice was sized at (6,471 + 3,140) / (154 x 118) = 52.9% before
       taps, hold buffers on 1,172 SRAM inputs, scan hold buffers and growth
       in layout, which take it to 55 to 57%.
     - medium
     - The slice is sized for about 3,800 um2 of routed cells, 165 by
       118 um, and the die about 169 by 1,034 um.
     - Utilization script on the routed slice, at 53%. Met: 53.5% (r07)
   * - R9
     - Channels are 128 um apart, so a port buffer in the 2 um strips near a
       slice's mid-height is up to 59 um from the nearest top spare. About
       2,100 top cells are out of reach.
     - medium
     - Clusters of combinational spares in both strips at each slice's
       mid-height, and 39 um above and below it.
     - Spare-reach script at the top. Met at the clock tree: 22.7 um (r08)
   * - R10
     - Slice 7's trunk leg is 208 ps at SS and 143 ps at FF, with 67 ps of
       wire that hardly scales. Inner taps padded with buffers to match at SS
       arrive 31 ps early at FF, half the 100 ps skew before the slice trees
       count.
     - medium
     - Inner taps are padded partly with wire, the eight slice pins match
       within 50 ps at SS and FF, and each slice tree is held to 35 ps.
     - Clock insertion and skew script over every sink of both levels, at
       SS and FF. Slice pins within 14.5 ps at SS and 30.9 ps at FF with
       estimated wires (r08); the slice tree spreads about 80 ps (r07), over
       its 35 ps; the script waits for a routed top
   * - S1
     - After a reset of ``clk`` alone, a return issued before the reset
       arrives for wave 0, slot 0, which a new load has taken. Its data is
       released as the new load's.
     - high
     - Returns and completions in flight must be discarded outside the block
       before ``rst_n`` is released (*Bluegill-ROB interface*, Resets). The
       testbench's memory model obeys the rule.
     - ``reset_clk``
   * - S2
     - A load refused at a full ring still received a slot number, so its
       return could replace the data of a later load in that slot.
     - high
     - The ``seq_alloc_valid`` output is low for a refused load, and the
       sequencer sends no memory request without it.
     - ``ring`` run
   * - S3
     - Resetting ``clk`` alone during a register read could return cleared
       or mixed data with a normal acknowledge.
     - medium
     - The crossing data registers, and the acknowledge flop that guards
       them, are kept out of reset, and the minimum ``rst_n`` of 64 ``clk``
       cycles outlasts an acknowledge already in the ``clk_cfg``
       synchronizer.
     - ``reset_clk``, with a read in each cycle of the crossing
