r06: registered head-arrived bits in the pick
==============================================

This design was not taken into the layout of this revision. It meets the
pick budget, but the return tag, which already fails, fails by 64 ps more,
and the placement needs a maximum delay on the pick that the sign-off
constraints do not carry. The RTL and flow change are kept as
``runs/r06_pick_registered.patch`` (``git apply`` on the RTL of r05) for the
next attempt, which must take the drain choice off the port's slot lookup.
The layouts of r07 and later use the RTL of r05.

r05 left the release pick at 990 ps from the arrival bits and at 1,115 ps
from the drained-slot register, against its 880 ps budget (R7). Both paths
began with the head select: a 256-to-32 select of the arrival bits by the
pick heads, and a compare of the drained slot with every pick head, in
front of the 32-way round robin.

The pick now starts from registers of its own. A head-arrived bit per wave
is computed one edge ahead from the arrival bits, the drain register and the
direct write of the edge, for the slot after the head of a wave granted at
the edge and for the head slot of every other wave. The drain decided at the
same edge is taken in as two candidates (the first and the second drain
choice of the bank scheduler), and the return's slot lookup only selects
between them at the end of the cycle. The round robin works on groups of
four waves, whose request ORs, all waves and those above the last pick, are
registered beside the head-arrived bits. Ports and registers behave as
before, cycle for cycle. The bench passed all runs, and a lockstep
simulation of the old and the new top on random traffic with protocol
errors, drains and resets (900,000 cycles, not kept) showed no difference
at any output.

The first placement of this design, with the slot lookup of the drain choice
cut down to the 64 expected slots of the first choice's bank, put the pick
at 977 ps and the return tag at -103 ps. The smaller lookup loaded the port
tag more than it saved, so it was dropped. Without it the pick reached
897 ps. The pick has 260 ps of slack against the clock, so repair never
touched it: the grant and its encode stayed in x1 cells with 120 to 170 ps
slews. The placement stage therefore now constrains the pick to its budget
with a maximum delay (940 ps, which with the 35 ps uncertainty and the
flop's setup leaves an 880 ps arrival). With it:

.. code-block:: text

   worst slack max -70.8
   tns max -6251.5
   flow: pick path arrives at 821 ps against 880 ps, slack 61 ps, u_pick.upper_below[4]$_SDFF_PN0_/QN to u_pick.ready_group[1]$_SDFF_PN0_/D
   flow: return tag path arrives at 1183 ps against 1141 ps, slack -71 ps, ret_slot[0] to cmd_drain_wave[20]$_DFF_P_/D
   check_top_floorplan: PASS spare share: 4.0% of top cell area, 129.2 of 3196 um2, at least 3%
   check_top_floorplan: PASS spare reach: farthest top cell 23.0 um from a spare (u_cmd.g_slice\[3\].acc_buffer$_DFF_P_ at 41.0 525.6 um), at most 30.0

The pick lines come from the report of the saved database with the stage's
present start set, every register of ``u_pick`` and the arrival and drain
registers. Synthesis names the two request registers of group 0 after an
alias (``u_pick.ready_below[4]``, ``u_pick.upper_below[4]``), which the
stage's first start set missed.

The return tag got worse. Every failing endpoint lies behind the drain
choice, which waits for the slot lookup of the beat at the port: the drain
command copies, the drain register, the entry valid bits, ``ret_ready`` and
now also the 48 head-arrived and group bits of the pick. The lookup itself
ends at 943 ps as in r05 (957 ps), but its fan-out tree is one buffer deeper
and the drain multiplexer sits farther from the command copies in the
taller band, about 65 ps in all. The sequencer issue paths to the counters
also fail now, by up to 22 ps.

.. list-table:: Top before and after
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Pick, worst arrival
     - 1,115 ps (drained-slot register), 990 ps (arrival bits)
     - 821 ps
   * - Return tag to the drain commands
     - 1,118 ps, slack -7 ps
     - 1,183 ps, slack -71 ps
   * - WNS, TNS at SS (ideal clocks)
     - -7 ps, -48 ps
     - -71 ps, -6,251 ps
   * - Failing endpoints, return tag and sequencer
     - 8 and 0
     - 161 and 27
   * - Cells at synthesis
     - 16,477
     - 17,921
   * - Band, die height
     - 103 rows, 1,077.84 um
     - 111 rows, 1,080.00 um
   * - Spare share, farthest cell from a spare
     - 4.0%, 22.8 um
     - 4.0%, 23.0 um
   * - Releases per 1000 cycles, four and two entries
     - 942, 945
     - 942, 945

Two further placements tried to take the drain choice off the pick. The
head-arrived and group bits were registered without the drain of the same
edge, and the drain's candidates went into two registered one-hot vectors
with their group ORs, chosen by a flag copied once for each group. The
slot lookup then reached 8 flops in the pick instead of 48, but the flag and
its fan-out came in front of the round robin:

.. code-block:: text

   worst slack max -23.1
   tns max -1672.6
   flow: pick path arrives at 886 ps against 880 ps, slack -10 ps, u_pick.second_taken[0]$_DFF_P_/QN to u_pick.second_upper_group[0]$_SDFF_PN0_/D
   flow: return tag path arrives at 1126 ps against 1141 ps, slack -23 ps, ret_slot[0] to cmd_drain_wave[16]$_DFF_P_/D

Choosing within each group by the group's own request bit, to take the
``upper_found`` fan-out off the grant, gave 909 ps and -50 ps, worse on
both. Neither variant meets the pick budget, so the design above, which
meets it by 59 ps, was kept, and the return tag stays open at -71 ps. The
way left for the return tag is to select the drain command after each
slice's copy register, from both candidates and the choice, which takes 88
loads off the slot lookup but changes the partition's rule that every
command comes straight from a register. Clock tree, routing and hold were
not run, and the sign-off timing has no maximum delay on the pick yet.
