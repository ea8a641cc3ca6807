Bluegill-ROB specification
==========================

Bluegill-ROB is the memory-ordering scoreboard and in-order return buffer of
one GPU compute unit, built in ASAP7 for 850 MHz. It accepts one 2,048-bit
load return per cycle from the memory pipeline in any order, stores it by
wave and ring slot, and releases one beat per cycle to the register file in
the program order of each wave. It also keeps the per-wave counters of
outstanding memory and export operations, and wakes a waiting wave when its
counters fall to the posted thresholds. The block is one hard macro made of
eight identical lane-slice partitions (``rob_slice``) and a shared top
(``bluegill_rob``).

The ports, the registers and every outcome that can be seen at them are
defined in *Bluegill-ROB interface*, and the partition's ports and cycle table
in *Lane-slice partition ports*. This specification describes how the block
is built to meet them. Its sizes, areas and budgets are the first estimate.
The first synthesis resizes them, and figures from the layout reports then
replace the estimates. Findings of the design review are cited by their
numbers (R1 to R10, S1 to S3), as listed in *Design review*.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level (module and sign-off configuration)
     - ``bluegill_rob``
   * - Partition (module and sign-off configuration)
     - ``rob_slice``, instances ``u_slice0`` to ``u_slice7``
   * - Main clock
     - ``clk``, 1.176 ns (850 MHz)
   * - Register port clock, asynchronous to ``clk``
     - ``clk_cfg``, 10 ns
   * - Resets, active low
     - ``rst_n`` (``clk`` domain), ``rst_cfg_n`` (``clk_cfg`` domain)
   * - Timing modes
     - ``func``, ``shift``
   * - Sizing parameter, in package ``rob_pkg``
     - ``CB_ENTRIES``, conflict-buffer entries per slice
   * - Throughput figure printed by the workload run
     - ``FIGURE releases_per_kcycle N``

Slice ``s`` holds lanes ``8s`` to ``8s+7``, which are bits ``256s+255:256s``
of ``ret_data`` and ``rel_data`` and bits ``8s+7:8s`` of ``ret_mask`` and
``rel_mask``. The hardened slice is instantiated without parameter
overrides, so ``CB_ENTRIES`` is set in the package that both levels import.

Operation
---------

The sequencer issues vector loads, vector stores, scalar memory operations
and exports. An accepted issue increments its wave's counter (vm, sm or exp),
and a vector load also takes the next slot of its wave's eight-slot ring. The
slot is returned on ``seq_alloc_slot`` one cycle later, with
``seq_alloc_valid``, and travels with the memory request.

Memory returns each load as one beat tagged with its wave and slot. The top
registers the tag at the acceptance edge, and at the next edge checks it and
decides whether the beat is written to its bank two edges later or waits in
the conflict buffer. Once the write is certain, the slot's arrival bit is
set. At every edge the release pick chooses one wave whose oldest unpicked
slot has arrived. Six edges later the eight slices put the corrected and
formatted data of that slot on the release port, and the top puts
``rel_valid`` and the tag beside it. The release frees the slot and
decrements the wave's vm counter.

A wait posts three thresholds for a wave. At every edge the top compares each
waiting wave with its counters after that edge's updates, and the wave's bit
of ``seq_wake`` is registered at the next edge.

The top holds all control state. A slice holds data and the valid bits of its
own pipeline, and acts only on registered commands from the top, so the
eight slices stay in lockstep by construction.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - top
     - ``rob_counters``
     - vm, sm and exp counters of 32 waves (6, 4 and 3 bits), posted
       thresholds, waiting flags and the wake vector
   * - top
     - ``rob_ring``
     - Allocation and release pointers and slot count per wave, 256 arrival
       bits and 256 returned bits, slot allocation, the checks on returns
   * - top
     - ``rob_pick``
     - One-cycle round-robin pick over the waves whose head slot has arrived,
       with the pick-head update and the revision A1 stall gate
   * - top
     - ``rob_bank_sched``
     - Write-or-buffer decision, conflict-buffer entry table, drain choice
       and ``ret_ready``
   * - top
     - ``rob_cmd``
     - Registered command copies for each slice, and the release tag pipeline
       that aligns ``rel_valid`` with the slice data
   * - top
     - ``rob_regs``
     - Register block in the ``clk`` domain, the ``clk`` side of the register
       port crossing
   * - top
     - ``rob_cfg_port``
     - The ``clk_cfg`` side of the register port and its handshake
   * - top
     - ``rob_reset``
     - Reset synchronizers and the registered reset copy for each slice
   * - slice
     - ``slice_in``
     - Input and delay registers and SEC-DED check-bit encoder
   * - slice
     - ``slice_cbuf``
     - ``CB_ENTRIES`` entries of 256 data bits and the 21-bit side word,
       loaded and drained by command
   * - slice
     - ``slice_banks``
     - Four bank wrappers (one 64x256 and one 64x21 macro each), write-source
       mux, read-bank mux
   * - slice
     - ``slice_mask``
     - Lane-mask store, 256 slots of 8 bits in flip-flops
   * - slice
     - ``slice_out``
     - Syndromes, single-bit correction, double-bit detection, byte,
       half-word and sign-extension formatting, output register
   * - both
     - wrappers
     - ``sram_64x256``, ``sram_64x21``, ``clock_gate``, ``sync_cell``,
       ``tie_cell``

The pick and the bank scheduler are the hardest units for function and
one-cycle timing, and the slice datapath is the hardest to route.

Pipeline
--------

Edges are counted from the acceptance edge A, at which ``ret_valid`` and
``ret_ready`` are both high. D is the edge at which the top decides to drain
a buffered beat, and P the edge at which a slot is picked. The top registers
the accepted beat's tag at A with nothing ahead of the register but the
accept gate, and makes every decision about the beat at A+1 from that
register. The bank decisions for an edge use the tag register and the pick
registered two edges earlier, so they are never in series with the pick.

.. list-table:: Cycle table
   :header-rows: 1

   * - Edge
     - Top
     - Slice
   * - A
     - Tag register loads the beat's valid bit, wave, slot and format.
       ``ret_ready`` registered for the next cycle
     - Input register loads ``ret_data`` and ``ret_mask`` (every cycle)
   * - A+1
     - Tag checked against the allocated and returned state. Decision
       register loads the direct write or the entry number, the slot is
       marked returned, the arrival bit is set for a direct write. A dropped
       beat is registered as unexpected or duplicate
     - Delay register loads the data and the mask (every cycle)
   * - A+2
     - Dropped beat registered among the edge's protocol errors
     - Command register loads ``cmd_acc_*``. Encoded register loads the
       data, the mask and both check fields over the data
   * - A+3
     - STATUS and PROTOCOL_ERRORS take a dropped beat
     - Format code joins check field 0, injection bits are inverted. The
       bank writes the word (direct) or the entry loads it (buffered). The
       mask store writes the slot's 8 bits
   * - D (A+2 at the earliest)
     - Drain decision registered in the slice command copies and in the
       drained register
     -
   * - D+1
     - Arrival bit of the drained slot set from the drained register
     - Command register loads ``cmd_drain_*``
   * - D+2
     -
     - The bank writes the entry's word
   * - P (A+2 or D+2 at the earliest)
     - Pick register loads wave and slot, the pick head advances, the
       arrival bit is cleared
     -
   * - P+1
     - First read command register in the band, beside the pick
     -
   * - P+2
     - Read command copies, one for each slice
     -
   * - P+3
     -
     - Command register loads ``cmd_read_*``
   * - P+4
     -
     - Bank read edge. The mask store is read into the mask pipeline
   * - P+5
     -
     - Read register loads the word of the read bank and the syndromes of
       both fields
   * - P+6
     - ``rel_valid``, ``rel_wave`` and ``rel_slot`` registered. The slot is
       freed, its returned bit cleared and vm decremented
     - Output register loads corrected, formatted and masked data, the mask,
       ``rel_error``, ``sts_single`` and ``sts_double``
   * - P+7
     - Band registers the OR of the eight ``sts_single`` and of the eight
       ``sts_double`` flags
     -
   * - P+8
     - ERR_SINGLE and ERR_DOUBLE updated
     -

A beat accepted at A without a conflict, for a wave whose older slots have
left and with no other wave ready, is picked at A+2 and released at A+8,
against the 9 cycles allowed. A buffered beat is contended, so that bound
does not apply to it. Drained at D, it is picked at D+2 and released at D+8
at the earliest, and the workload's release rate measures the cost. Because
the pick head moves at the pick, a wave can be picked at consecutive edges.
A wait satisfied by a release wakes at P+7, and one satisfied by a
completion one edge after the completion, both within the 4 cycles allowed.

A slot stays allocated until P+6, so ``rel_wave`` and ``rel_slot`` never
name two loads at once. ``seq_ring_full`` and the full-ring check count a
slot until then, while the pick works from its own head pointer (R2).

Bank map
--------

Slot ``(w, s)`` is stored in bank ``s[1:0] ^ w[1:0]`` at row ``{w, s[2]}``,
in the same bank and row of every slice. The four slots of a ring half sit
in four different banks, and 32 waves of 8 slots fill the 4 banks of 64
rows.

The wave term is there for waves that run in step (R1). When all 32 waves
run the same code, their first loads all take slot 0, and memory may return
them in issue order, one wave per cycle. The beat of wave ``w`` is then
written at A+3, at the edge at which the read of wave ``w-3`` (picked at A-1)
uses its bank. With bank ``s[1:0]`` alone both are in bank 0, every beat
conflicts, the buffer fills within a few cycles and the block settles at
about half a beat per cycle. With the wave term the two banks differ by one,
and the beats are written directly.

Bank decisions and the conflict buffer
--------------------------------------

The rules seen at the ports are given in *Bluegill-ROB interface*, section
Bank conflicts and ``ret_ready``. ``rob_bank_sched`` applies them with an
entry table that holds a valid bit, the wave and the slot of each entry. At
edge n it makes the decisions for bank edge n+2 from the tag register, which
holds the beat accepted at n-1, in this order of priority:

#. The read of the slot picked at edge n-2 takes its bank. A register loaded
   from the pick register at n-1 holds that read's bank.
#. A stored beat whose bank differs from the read's is written directly.
   Otherwise it is loaded into the lowest-numbered free entry.
#. The lowest-numbered valid entry that was loaded at n-1 or earlier, and
   whose bank is neither the read's nor the direct write's, is drained.

The decisions are registered as the ``cmd_acc_*`` and ``cmd_drain_*``
copies for every slice. A direct write sets the slot's arrival bit at n. A
drain is also registered at n in a drained register of ``rob_ring``, which
sets the slot's arrival bit at n+1, so a drained slot can be picked from
n+2. Either way the earliest read of the slot, at P+4, comes after its write
at n+2. The drained register reaches the pick only through an arrival bit.

``ret_ready`` is the AND of a register and ``seq_ready`` (see Resets). The
register is loaded at edge n with 1 when, after the decisions of edge n, at
least one entry is free, and two when the beat accepted at n is in the bank
of the read picked at n-1. That beat is decided at n+1 against the same
read, whose bank edge n+3 is the beat's own, so the compare needs only the
port's tag and the pick register, and the beat's entry is reserved before
it is decided. A beat accepted at n+1 is decided at n+2 against the table as
it stands after n+1, which then has at least one free entry. At most one
beat is therefore in flight without a reserved entry, and it always finds
one. The compare counts a beat that will be dropped as if it were stored,
because the slot lookup is not known at n, so ``ret_ready`` can be low for a
cycle after a dropped beat while an entry is free. The rule holds no entry
back as a reserve, so all ``CB_ENTRIES`` entries are usable. ``ret_ready``
never depends on ``ret_valid``.

A beat is stored only when its slot is allocated and not yet returned.
``rob_ring`` keeps one expected bit per slot, which means allocated and not
returned. The bit is set at the edge after the allocation, from a registered
copy of the allocation (valid, wave and slot), and cleared when a beat is
stored. A beat accepted at the edge at which its slot is allocated is
decided at the next edge, and it finds the bit still clear, which keeps the
interface rule that such a beat finds the slot not allocated. The returned
state lasts until the release, so a duplicate is dropped while the first
copy waits in the buffer, in its bank or in the release pipeline (R3). A
dropped beat gets no ``cmd_acc_valid``, so no slice stores it.

A dropped beat is classified at A+1 from the tag register, the ring's
pointers and slot count after A and the registered allocation of A. It is
unexpected when the slot is not allocated after the updates of A, or was
allocated at A itself, and a duplicate otherwise.
The result is registered at A+1 beside the decision, so the flags and
PROTOCOL_ERRORS take it at A+3.

Release pick
------------

``rob_pick`` keeps a pick head per wave, apart from the release pointer that
frees slots at P+6. A wave requests a pick when the arrival bit of its
pick-head slot is set. A round-robin arbiter grants the first requesting
wave at or after wave ``(last + 1) mod 32`` (``last`` is 31 after reset).
The pick is enabled by CONTROL.RELEASE_ENABLE through the A1 stall gate. At
P the winner's wave and slot are registered, its pick head advances and the
arrival bit of the slot is cleared.

The whole path from the arrival bits through the head select and the
arbiter to the updated pick head and arrival bits is one cycle, timed as any
register path. The stall gate sits on the enable after the grant, so the A1
wiring from a spare flop adds no gate in series with the grant (R7,
revised).

Counters and sequencer inputs
-----------------------------

``rob_ring`` keeps an allocation pointer and a count of allocated slots (0
to 8) per wave, which the release at P+6 decrements. A vector load is
refused when its wave has eight slots allocated before the updates of its
edge, so a slot freed by a release at that edge is given out from the next
edge on. An accepted load sampled at edge n sets ``seq_alloc_valid`` at n+1
with the slot on ``seq_alloc_slot``. A refused load leaves
``seq_alloc_valid`` low, so the sequencer sends no memory request for it and
no stray return can replace a later load's data (S2). ``seq_ring_full[w]`` is
registered from the count after the updates of each edge and is 1 at 7 or 8
slots, which leaves one slot for a sequencer that reacts a cycle late.

``rob_counters`` refuses an issue when its counter is at the top of its range
before the updates of its edge, and a completion when its counter is 0 after
the decrement of a release at the same edge. Accepted events of one counter
at one edge are all applied. This is the rule of the interface reference
(Issue, Completions and releases) as the logic evaluates it. The wait
comparison uses the registered counters after each edge's updates, and its
result is registered as ``seq_wake`` at the next edge.

Memories
--------

Each slice has four banks. A bank is one ``fakeram7_64x256`` (33.25 by
46.8 um) for the 256 data bits and one ``fakeram7_64x21`` (5.51 by 11.2 um)
for the side word, which share address, write enable and chip enable in the
bank wrapper. Both are single-ported with their pins on one edge on M4. The
block has 64 macros, eight per slice.

.. list-table:: Side word
   :header-rows: 1

   * - Bits
     - Content
   * - 8:0
     - Check field 0, over data bits 127:0 and the format code
   * - 17:9
     - Check field 1, over data bits 255:128
   * - 20:18
     - Format code

The word is stored as ``{format, check1, check0}``. In the stored word of 277
bits that error injection counts, the data bits come first (0 to 255) and the
side word follows (256 to 276).

The kit gives both macros a typical timing view only, and for the 64x256 a
black-box simulation view. The project writes its own simulation model for
both, behind the ``sram_64x256`` and ``sram_64x21`` wrappers. The timing views
are derated by 10% at the slow and fast corners, which turns the typical
218 ps clock-to-output into 240 ps and the 50 ps setup and hold into 55 ps.
Timing, power and IR figures that rest on these views are estimates, and the
reports mark them so.

Error correction
----------------

Both check fields use an extended Hamming code of 9 check bits, eight
Hamming bits and an overall parity bit over the field and its Hamming bits.
Field 0 protects 131 bits (data 127:0 and the format code) and field 1
protects 128. The Hamming column of the i-th covered bit is the i-th integer
from 3 up that is not a power of two, and Hamming bit k has column 2^k, so
the syndrome of a single error names its bit.

``slice_in`` computes both fields over the data for the encoded register at
A+2, and the format code's columns are added to field 0 at A+3, which the
linear code allows. ``slice_out`` computes the syndromes into the read
register at P+5. At P+6 a field whose overall parity fails has a single-bit
error, at the bit that its Hamming syndrome names (the parity bit when the
syndrome is 0). It is corrected when ``cmd_correct_enable`` is 1. A field
whose parity holds with a nonzero Hamming syndrome, or whose syndrome names
no stored bit, is uncorrectable and sets ``rel_error`` and ``sts_double``
for the slice. The lanes of such a release leave uncorrected but still
formatted and masked. ``sts_single`` is 1 when any field has a single-bit
error, whatever the other field holds.

Error injection is made as the word is stored. The top sends
``cmd_acc_inject`` with the beat that consumes INJECT.ARM, and the bit
positions as static commands. At A+3 the slice inverts bit BIT_A of the
277-bit stored word, and also BIT_B when TWO is 1, after the check fields
are formed. The flip mask is the OR of two decoders, so equal positions
invert the bit once, and positions 277 to 511 match no bit. A buffered beat
carries the flip into its entry, and from there into the bank.

Clocks
------

``clk`` (1.176 ns) clocks every register of the block except the ``clk_cfg``
side of the register port. ``clk_cfg`` (10 ns) is asynchronous to ``clk`` and
stays in the band. In ``shift`` both clocks run at 10 ns.

``clk`` enters at the middle of the east edge and runs to a root buffer at
the centre of the band. From there every slice pin is reached through a leg
of its own with the same buffers and the same length of wire, so that the
eight pins track at every corner. Each half of the die has a channel buffer
in the channel next to the band, fed by the root. It drives the four legs of
its half, each of which has a second buffer and a tap buffer at the slice
pin. The leg to the end slice runs straight up the centre line on M7, about
270 um from the channel buffer. A leg to a nearer pin takes the missing
length as a horizontal run out and back, with its second buffer placed west
of the pin in a channel or at the band's edge. The tree builder's script
then lengthens the run of any leg whose pin is more than 3 ps early at SS,
4 um of wire each way a step. The legs then differ only in wire, which
changes little between corners, and their buffers are alike, so a match at
SS holds at FF. The root, channel, leg and tap buffers are SLVT (BUFx16f and
BUFx12f). The tap sits at the pin and drives only the slice's clock pin, so
that the pin sees a sharp edge. The root's net is routed with twice the
minimum spacing on M4 to M7. Without it the north trunk ran beside a
command bus wire on M7 and took 15.6 fF of coupling, which put the north
channel buffer 15 ps after the south one (r27). The legs keep the default
rule. With the wider rule on them the global router gave the north channel
buffer's net another shape, which its estimate put about 60 ps later than
the south one's, and the routing stage's hold repair then found 1,134
misses into slice inputs (r28).

Inside a slice the tree builder builds trees from LVT buffers, with leaf
clusters of at most 16 sinks within 30 um, on the clock net and behind the
clock gates of the conflict-buffer entries and the output register. The 256
slot gates of the mask store get no tree: each drives its eight registers
directly, where a tree of its own added two buffer levels and made the mask
store the latest group. The SRAM clock pins are taken off the clock net
while the tree is built, because the builder would otherwise give them a
macro tree of their own, clocked well ahead of the registers. Each SRAM
clock pin then gets a BUFx4 beside the pin, driven from the net that feeds
the nearest leaf buffer of the register tree.

The tree builder leaves the gated groups at different latencies. The flow
therefore delays every leaf net whose latest sink is more than 20 ps before
the latest leaf at SS, one BUFx4 stage a pass, and a slot gate is delayed
ahead of the gate. A gate or register alone on its leaf gets its buffer
ahead of its clock pin. The latest leaves, those of the entries and the
output register, are left as they are, so the slice's insertion delay does
not grow. In the four-entry slice the registers then lie from 305.2 ps to
336.0 ps at SS at placement (r26).

The band's registers hang on a tree of their own below a band root buffer.
A ninth leg, with the same buffers as the slice legs, feeds the band root
from a third channel buffer beside the root, so that the band's registers
follow the slices' across the corners and the band's wire loads neither
half. The root's whole load is in place before the legs are matched.

The band's registers are matched to the slices' registers, whose mean is the
mean slice pin arrival plus the slice's own mean register latency. The
slice's timing view of each corner records that latency, measured with the
15 ps (SS), 12 ps (TT) and 10 ps (FF) edge that a tap gives at the slice pin
and with the 5% derates that the top times its tree with. The match is made
in two steps, because the clock stage's wire estimate does not hold after
routing. In r27 the extracted slice pins came about 26 ps earlier on average
than their M7 estimate, and the band, with its pad wires routed on M4 and
M6, 38 ps later. First, the clock stage adds LVT pad stages (BUFx4) in a row
beside the band root, with short wires that estimate well, until the band
comes 15 ps before the slices at SS. The last pad takes the size and
threshold that bring it nearest. The lead is small on purpose. The global
router's wires estimate the legs about 45 ps slower than extraction, so the
routing stage's hold repair sees the band that much earlier than it ends and
pads the paths from band registers into the slices for it. Second, the ECO
stage reads the extracted wires and moves the cells of the band's common
path, from its channel buffer to the first buffer of its own tree, one
threshold step at a time (SLVT, LVT, RVT). A swap keeps the cell's layout,
so no wire changes. The band must end at most 5 ps after the slices at SS
and 0 ps at FF. While it is later, each swap is the faster one that cuts the
larger excess most. Then each is the slower one that brings the band latest
within both limits. The limits come from the ports. The input ports' budgets
count from the mean clock arrival, so a late band takes the hold of the
paths from the input ports into band registers. A swap moves the band about
three times as much at SS as at FF. The top is built with the views of the
routed slice from its floorplan on.
``clk_cfg`` gets a tree of its own in the band.

No threshold swap or pad is added to a slice leg after routing, because each
one would move the hold of that slice's ports.

Revision A1 freezes the tree, so insertion and skew close with 15 ps of
margin on the limits that the neighbouring register file and sequencer set.
Both are measured flat, over every sink of both levels at SS, TT and FF,
since that is the clock that the register file and sequencer see.

.. list-table:: Clock targets
   :header-rows: 1

   * - Quantity
     - Target
     - Derivation
   * - Insertion delay, block pin to any sink, SS, TT and FF
     - 580 ps
     - 595 ps less 15 ps
   * - Skew over every sink of both levels, SS, TT and FF
     - 85 ps
     - 100 ps less 15 ps
   * - Slice view latency against flat timing, every corner
     - 5 ps
     - The band is balanced to the view's figure

The eight slices are one layout, so every slice has the same early and late
leaves. The latest sink of the block is the late leaf of the slice with the
latest pin, and the earliest sink is the early leaf of the slice with the
earliest pin. The skew over every sink is therefore the spread of the slice
pins plus the spread of one slice tree, and the two share the 85 ps as one
budget. How it is split between them is free. Neither spread is a limit of
its own, and flat timing reports both as figures. The tree spread below is
that of the slices with the latest and the earliest pin (``u_slice5`` and
``u_slice3``). The other slices are within 0.2 ps of it, and flat timing
reports the largest of the eight.

.. list-table:: Split of the skew, run r20
   :header-rows: 1

   * - Revision
     - Corner
     - Slice pins
     - Slice tree
     - Sum
     - Flat skew
   * - A0
     - SS
     - 38.6 ps
     - 40.2 ps
     - 78.8 ps
     - 78.5 ps
   * - A0
     - TT
     - 35.9 ps
     - 34.8 ps
     - 70.7 ps
     - 70.5 ps
   * - A0
     - FF
     - 34.6 ps
     - 31.6 ps
     - 66.2 ps
     - 66.1 ps
   * - A1
     - SS
     - 36.0 ps
     - 40.2 ps
     - 76.2 ps
     - 75.7 ps
   * - A1
     - TT
     - 33.4 ps
     - 34.8 ps
     - 68.2 ps
     - 67.9 ps
   * - A1
     - FF
     - 32.2 ps
     - 31.6 ps
     - 63.8 ps
     - 63.6 ps

A0 leaves 6.5 ps of the budget at SS. Revision A1 cannot retune the tree,
because a metal-only change keeps every buffer in place and routes no clock
net again. The runs of the early legs already reach the die's west edge and
early sinks are never delayed, so any growth of either spread in A1 goes
straight into the flat skew. The A1 wiring still couples to the legs. In
r20 the leg to ``u_slice3`` gained 1.1 fF from neighbouring signal wires
with its resistance unchanged, and its pin moved 2.6 ps later at SS. That
leg holds the earliest pin, so the pin spread narrowed. The same change on
a late leg would have widened the flat skew by as much.

Resets
------

The port view of both resets, their minimum lengths and the effect of a
reset of one domain alone are given in *Bluegill-ROB interface*, section
Resets. Inside the block the resets are built as follows:

* ``rst_n`` goes only into a two-stage synchronizer (``sync_cell``) in the
  band. At the next edge its output is registered into several copies: one
  for the top's ``clk`` logic, one that drives ``seq_ready``, and one for
  each slice, placed beside the slice's centre-facing edge. The copies are
  timed as data paths, and the top and the slices enter and leave reset at
  the same edge.
* ``seq_ready`` is the copy register itself, loaded at the same edge as the
  copy for the top's logic. The first sequencer input that the top acts on
  is therefore sampled at the edge after ``seq_ready`` rises (R5).
* ``ret_ready`` is the AND of the bank scheduler's register and
  ``seq_ready``. It is low in every cycle at whose end the ``clk`` domain is
  in reset, so no beat is accepted at a reset edge (R4).
* ``rst_cfg_n`` goes only into its own two-stage synchronizer in the
  ``clk_cfg`` domain, whose output resets the control flops of
  ``rob_cfg_port``.
* Every flip-flop has a synchronous reset or none, because the SDFH scan
  flop has no asynchronous one. The flops without reset are the data
  registers of the slice pipeline (data, mask, check bits, the entry words
  and the mask store), the crossing registers of the register port and the
  synchronizers of its handshake.

The logic takes the reset at the fourth edge after ``rst_n`` falls and
leaves it at the fourth edge after it rises, one edge later when the
synchronizer resolves late. The minimum length of 64 ``clk`` cycles (75 ns)
covers this with a wide margin. The read-data register has no reset, so a
reset of the ``clk`` domain never changes held read data before it is
sampled. The 4 ``clk_cfg`` cycles of ``rst_cfg_n`` cover its synchronizer and one edge of
reset.

Returns, completions and waits still in flight outside the block when
``rst_n`` is asserted cannot be told from those of operations issued after
the reset, whose loads reuse slot 0 first. The memory pipeline and the
sequencer must discard them before ``rst_n`` is released (S1).

Register port crossing
----------------------

The register block lives in the ``clk`` domain. A request crosses with a
four-phase handshake between a request flop in ``rob_cfg_port`` and an
acknowledge flop in ``rob_regs``, each seen by the other side through a
two-stage synchronizer. The steps are:

#. At a ``clk_cfg`` edge at which ``cfg_req`` is high and the request flop,
   ``cfg_ack`` and the synchronized acknowledge are low, ``rob_cfg_port``
   loads ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` into its request
   registers and raises the request flop.
#. At the first ``clk`` edge out of reset at which the synchronized request
   is high and the acknowledge flop is low, ``rob_regs`` executes the
   request. A read loads the read-data register, and the acknowledge flop
   rises at the same edge.
#. At the first ``clk_cfg`` edge at which the synchronized acknowledge is
   high, ``rob_cfg_port`` loads ``cfg_rdata`` from the read-data register,
   raises ``cfg_ack`` and lowers the request flop.
#. The acknowledge flop falls at the first ``clk`` edge at which the
   synchronized request is low, and ``cfg_ack`` at the first ``clk_cfg``
   edge at which ``cfg_req`` is low.

The request registers are stable for the two ``clk`` cycles of the request
synchronizer before they are used, and the read-data register for the two
``clk_cfg`` cycles of the acknowledge synchronizer. Both crossings are
constrained to one ``clk`` period, datapath only, and the constraint file
gives that reason.

The request registers, the read-data register, the acknowledge flop and both
synchronizers have no reset (S3). The acknowledge flop follows the
synchronized request, so it is defined three ``clk`` edges after the request
flop has been reset, which the power-up rule of *Integration notes*
ensures. During a reset of the ``clk`` domain alone no request is executed
and the read data keeps its state. The acknowledge flop still falls when the
synchronized request falls. A request
executed before the reset therefore completes its handshake with the result
from before the reset, and one not yet executed waits and is executed after
the reset on the reset register values. A reset of ``clk_cfg`` alone clears
the request flop, ``cfg_ack`` and ``cfg_rdata``. The ``clk`` side then lowers
its acknowledge, and since a new request starts only while the synchronized
acknowledge is low, it waits until the ``clk`` domain has finished the
abandoned one.

Scan
----

Synthesis maps every flip-flop to a plain DFFHQN cell, and the scan step
swaps in SDFH cells of the same drive. The chains are stitched by location
after placement, four per slice with about 1,100 flops each, two in the top's
``clk`` domain and one in its ``clk_cfg`` domain, 35 in all. No chain mixes
the two clocks, so no lockup latches are needed. In ``shift`` both clocks
run at 10 ns and ``scan_en`` is high. The bit order of ``scan_in`` and
``scan_out`` and the inversion through the chains are given in the interface
reference, section Scan.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, used on register
groups that load only on command, such as the conflict-buffer entries and
the rows of the mask store. Their test enable is ``scan_en``, so every gated
flop shifts. Spare flops are in the
chains as well.

Spare cells
-----------

Spare cells take at least 3% of the standard-cell area at each level, in
clusters placed so that no cell is farther than 30 um from one. Their inputs
are tied through V1 and above to a tie cell of their cluster, and their
outputs are left open, so that a metal-only change can rewire them. Spare
flops sit on clock leaves and in scan chains from the start, which keeps the
clock tree and the chains unchanged by a metal-only change.

.. list-table:: Spare set
   :header-rows: 1

   * - Cell
     - Count in one set
     - Area (um2)
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 0.088
   * - ``INVx1``, ``BUFx2``
     - 2 each
     - 0.044, 0.073
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 0.146
   * - ``XOR2x1``
     - 1
     - 0.175
   * - ``AO22x1``, a two-input select with an inverter, since the library
       has no MUX2
     - 1
     - 0.131
   * - ``SDFHx1``, on a clock leaf and in a scan chain
     - 2
     - 0.365

One set is 1.9 um2. Every cluster also has one ``TIELOx1`` for the inputs.
The spares are added at global placement for 4% of the logic area then
placed, as many sets per cluster as that needs, so that 3% still holds after
the clock tree and hold repair have grown the logic. In a slice that is
about 125 um2, 3.3% of its final 3,800 um2 of cells.

Cluster centres lie on the coarsest grid over each region that leaves no
point farther than 26 um from a centre, which keeps 4 um of the 30 um for
the spread of a cluster's own cells.

.. list-table:: Spare cluster sites
   :header-rows: 1

   * - Site
     - Clusters
   * - Slice logic column (about 90 by 116 um)
     - 3 by 3, 25 um from the farthest corner
   * - Slice pockets behind the 64x21 macros (about 28 by 22 um)
     - 1 in each
   * - Band (168 by 27 um)
     - 4 in a row, 25 um from the farthest corner
   * - Channels (168 by 10 um)
     - 4 in each, 22 um from the farthest corner
   * - West and east strips (2 by 118 um beside each slice)
     - 3 beside each slice in each strip, at its mid-height and 39 um above
       and below it, 20 um from the farthest point

The band clusters hold the full set. The channel and strip clusters hold
only the combinational cells, to keep spare flops off the trunk of the clock.
The strip clusters reach the port buffers beside each slice (R9). Without
them a strip cell near a slice's mid-height is 59 um from the nearest
channel cluster. The spare-reach script measures every placed logic cell at
both levels.

Power
-----

Each slice has M1 and M2 rails on every row, M5 straps over its macros and
logic that join the rails to the macros' M4 supply stripes, and M6 straps
that are its supply pins. The top has the same low grid in the band, the
channels and the strips, and M7 straps over the whole die that join the
slices' M6 straps. One M7 pair runs in the middle of each strip, because
the strip rows have no other way up. Its via stack onto every rail takes
some of the M6 tracks on which the return and release bits cross the strip,
and the router works around them. The block is fed over its M7 straps, so
each level stops at the routing layer that the floorplan gives it.

The static IR drop of each rail is limited to 3% of the supply. The drops of
the two levels add, so the budget is split 1.5% for the top, from the M7
straps to the slices' M6 pins and through the top's own grid, and 1.5% for a
slice, from its M6 pins to every cell and macro. At the slow corner's
0.63 V, 1.5% is 9.5 mV.

.. list-table:: Macro power used for IR
   :header-rows: 1

   * - Macro
     - Power each
     - Per slice
   * - ``fakeram7_64x256``
     - 1.8 mW
     - 7.2 mW
   * - ``fakeram7_64x21``
     - 0.2 mW
     - 0.8 mW

The 64 macros draw 64 mW in all. Standard-cell power comes from the activity
of the workload run. Because the macro figures are given rather than
characterized, the IR results are estimates.

Floorplan
---------

The die is a column of eight slices with the top's logic in a central band,
167.6 by 1,077.0 um (6.4 to 1), as the outline below gives it. Slices 0 to 3 sit below the band and are
placed MX, slices 4 to 7 above it and are placed R0, so that every slice's
command, status, clock and scan edge faces the band while returns stay on the
west and releases on the east. Partitions route M2 to M6 and the top M2 to
M7. The top crosses the slices only on M7, which runs north and south.

Slice
~~~~~

The slice height is set by its macro columns. Each column holds two banks,
stacked as a 64x256, its 64x21, the other bank's 64x21 and the other 64x256,
which is 46.8 + 11.2 + 11.2 + 46.8 = 116.0 um. With 1 um at the north and
south edges the slice is 118 um tall. The west column (banks 0 and 1) is
placed MY and the east column (banks 2 and 3) R0, so that all pin edges face
the logic column between them. The 64x21 macros sit against the pin edge,
and the pocket behind them (about 28 by 22 um) takes rows of cells like the
logic column.

The width follows from the area at 53% utilization with the macros counted.

.. list-table:: Slice area, first estimate
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Four 64x256 macros, 4 x 33.25 x 46.8
     - 6,224
   * - Four 64x21 macros, 4 x 5.51 x 11.2
     - 247
   * - About 4,300 SDFH flip-flops at 0.365 um2 (input, encoded, read and
       output registers, four entries of 277 bits, 2,048 mask bits,
       commands)
     - 1,570
   * - About 15,700 other cells at an average of 0.10 um2
     - 1,570
   * - Subtotal after synthesis, 20,000 cells at an average of 0.157 um2
     - 3,140
   * - Tap and end-cap cells, about 2,200 at 0.029 um2
     - 65
   * - Hold delay cells on the 1,172 SRAM inputs (293 per bank), for the
       55 ps derated hold
     - 120
   * - Hold delay cells on short scan paths
     - 40
   * - Growth in placement and routing (resizing, repeaters, timing repair),
       about 10% of the synthesized area
     - 310
   * - Spare cells, 4% of the logic area at placement
     - 125
   * - Standard cells in all
     - 3,800
   * - Macros and cells
     - 10,271

At 53%, 10,271 um2 needs 19,380 um2 of outline, which is 164.2 um at 118 um
tall. The slice is 165 by 118 um (19,470 um2), for 52.8%. Between the two
macro columns 165 - 2 x 33.25 = 98.5 um remain, and after a 4 um pin-access
keep-out beside each pin edge the logic column is about 90 um wide.

Return data enters on the west edge and crosses the west macro column on M6
to the input registers and encoder at the west side of the logic column. It
fans out to the four banks and the conflict buffer, returns from the banks
into the read mux and decoder, and leaves over the east macro column on M6.
Commands, status, clock and scan pins sit on the centre-facing edge.

Die
~~~

The band holds the top's logic. The top's 12,000 cells at the slices'
average of 0.157 um2 are about 1,880 um2, and with growth and spares about
2,150 um2, which fills a 26 um band across the 165 um slice width to about
50%. With the port buffers of the 4,232 data pins (about 310 um2), the
repeaters and the clock buffers, the top has about 2,600 um2 of cells. The
channels between slices are 10 um (37 rows, within the 12 um
allowed) and hold repeaters for the command buses, the clock trunk buffers,
the reset copies and spares. The strips on the four sides are about 2 um. The
west and east strips hold the port buffers of the data buses, and the north
and south strips hold no logic. The first estimate of the die was then
8 x 118 + 26 + 6 x 10 + 2 x 2 = 1,034 um tall and 165 + 2 x 2 = 169 um wide.
The outline at RTL freeze below replaces it, and the floorplan script rounds
every edge to the placement grid.

.. list-table:: Slice positions (lower-left corner, die coordinates)
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Orientation
   * - Slice 0
     - 2
     - 2
     - MX
   * - Slice 1
     - 2
     - 130
     - MX
   * - Slice 2
     - 2
     - 258
     - MX
   * - Slice 3
     - 2
     - 386
     - MX
   * - Band
     - 0
     - 504 to 530
     -
   * - Slice 4
     - 2
     - 530
     - R0
   * - Slice 5
     - 2
     - 658
     - R0
   * - Slice 6
     - 2
     - 786
     - R0
   * - Slice 7
     - 2
     - 914
     - R0

The band's centre is at y = 517, and the clock pins and command edges of
slices 0 and 7 are 397 um from it. A command from a band register to the end
slice's command register runs about 470 um, under 300 ps with repeaters in
the channels at the slow corner.

Returns enter on the west edge and releases leave on the east, each slice's
data and mask bits beside it. The return tag and handshake and the scan pins
sit on the west edge of the band, and the release tag, the sequencer and
register ports, the clocks and the resets on its east edge.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

With four entries a slice synthesizes to 17,569 cells and the top to
16,134 cells of its own, 156,686 in all, against the requirements' estimates
of 20,000 a slice and 12,000 at the top (172,000). Each entry adds about
420 cells to a slice (277 scan flops, the drain select and a clock gate).

The slice's core is set by the macro columns and the 53% target. The
height stacks two banks and their 64x21 macros with three gaps of about
1.8 um, 450 rows (121.5 um). A four-entry slice without the delay register
of the bank decision routed to 3,744 um2 of standard cells with taps, hold
buffers and spares (r07), and the delay register added 159 um2 to the
routed six-entry slice (r15 to r19), so the four-entry slice needs about
3,900 um2. With the 6,471 um2 of macros that is 19,570 um2 of core at 53%.
The core is therefore 2,983 sites (161.08 um) wide, with 1.08 um from the
core to each edge.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Slice
     - 163.242
     - 123.660
     - 20,187
   * - Die
     - 167.562
     - 1,077.030
     - 180,469

The die stacks eight slices, six 37-row channels (9.99 um), a band of 100
rows (27.00 um) for the top's 2,254 um2 of cells at half density, and one
row at the south and two at the north. It is one slice wide plus a 2.16 um
strip on each side. The floorplan script sizes the band from the
synthesized top at each build. Both areas lie inside the goals of 20,600
and 184,500 um2, the ceilings for a slice of up to six entries at 53%.

Timing budgets
--------------

At the slow corner a register-to-register path has about 950 ps for logic
and wire. From the 1,176 ps period, 35 ps of uncertainty and 45 ps of SDFH
setup come off, the 5% derate applies to the rest of the path, and 95 ps of
SDFH clock-to-output remain in it, so (1,176 - 35 - 45) / 1.05 - 95 = 949 ps.
A port path has the period less the port's external delay and the
uncertainty.

.. list-table:: Path budgets at SS
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - Register to register
     - 950 ps
     - As above
   * - Pick, from the arrival bits to the updated pick head
     - 950 ps
     - Any register path. The stall gate sits on the enable after the grant
       (R7, revised)
   * - Tag register through the slot lookup to the decision copies, the
       entry table, the drained register and the ``ret_ready`` register
     - 950 ps
     - Any register path
   * - A1 stall path, spare flop through the stall gate and the enable tree
       to the head pointers and arrival bits
     - 900 ps
     - 50 ps of slack at SS, shown on the A0 database (R7, revised)
   * - Return port to slice input register and tag register, port tag to
       the ``ret_ready`` register, ``ret_ready`` to its port
     - 551 ps
     - 1,176 - 590 - 35
   * - Band command register to end-slice command register
     - 600 ps
     - About 470 um of repeated wire, under 300 ps
   * - SRAM clock to read register, through bank mux and syndrome
     - 950 ps
     - 240 ps derated macro clock-to-output, 710 ps for the rest
   * - Encoded register or entry to SRAM inputs
     - 940 ps
     - 55 ps derated macro setup in place of the flop's
   * - Slice output register to release port
     - 671 ps
     - 1,176 - 470 - 35
   * - Sequencer ports, each way
     - 611 ps
     - 1,176 - 530 - 35
   * - Register port, each way
     - 5 ns
     - 10 ns - 5 ns
   * - Register port crossing data
     - 1,176 ps
     - One ``clk`` period, datapath only

Hold is checked at FF with 8 ps of uncertainty. SLVT cells are kept to at
most 32% of the cells of each level.

The slice is timed on its own. Its constraints give each port the part of
these budgets that the top uses (the strip buffer and wire of a data bit,
the band register and repeated wire of a command or status bit), with the
reason beside each delay.

For hold, the return, command and reset inputs of the slice may change
35 ps before the slice's mean clock at FF, the budget with which the slice
was signed off. In the top, a port's minimum delay counts from the top's
mean clock, derated early, while the slice's registers are clocked through
the slice pin, derated late, and no common path is credited between the two.
That costs 5% of about 360 ps and 190 ps at FF, or 28 ps. A slice's mean
clock lies its view latency after its pin, so a pin's offset from the top's
mean is the pin arrival plus the view latency less the top's mean, which
flat timing reports for every slice at SS and FF. At FF the late slices'
pins lie up to 16.8 ps after the top's mean (r20), not the 10 ps that the
slice's budget assumed, and the strip buffer gives back at least 8 ps. With
5 ps of margin the budget derives to about 42 ps (28 + 17 - 8 + 5), against
the 35 ps that the slices were signed off with.

.. list-table:: Slice pin offset from the top's mean clock, run r20
   :header-rows: 1

   * - Slice
     - A0, SS
     - A0, FF
     - A1, SS
     - A1, FF
   * - ``u_slice0``
     - +15.1 ps
     - +15.4 ps
     - +14.5 ps
     - +14.9 ps
   * - ``u_slice1``
     - -10.8 ps
     - -6.0 ps
     - -11.5 ps
     - -6.4 ps
   * - ``u_slice2``
     - +16.4 ps
     - +16.5 ps
     - +15.7 ps
     - +16.1 ps
   * - ``u_slice3``
     - -20.4 ps
     - -17.8 ps
     - -18.4 ps
     - -15.9 ps
   * - ``u_slice4``
     - -6.7 ps
     - -6.9 ps
     - -7.3 ps
     - -7.4 ps
   * - ``u_slice5``
     - +18.2 ps
     - +16.8 ps
     - +17.6 ps
     - +16.3 ps
   * - ``u_slice6``
     - -8.6 ps
     - -5.4 ps
     - -9.2 ps
     - -5.9 ps
   * - ``u_slice7``
     - +17.8 ps
     - +16.3 ps
     - +17.2 ps
     - +15.9 ps

The slices keep the 35 ps budget. Flat hold at SS and FF over
both levels is the check that covers their inputs, since it times the
assembled block with the real clock at every slice pin. In r20 the worst
flat hold slack is +8.0 ps at SS and +3.6 ps at FF for A0, and +4.7 ps and
+0.4 ps for A1. A1 must keep flat hold positive at FF.

Sizing parameter
----------------

``CB_ENTRIES`` sets the conflict-buffer entries of every slice. It is 4,
the planned size, and any value from 2 to 6 must build and pass.
``ENTRY_BITS`` follows from it in ``rob_pkg`` and is 2 with four entries.
ID[15:8] reports the value.

The sustained workload run must release at least 850 beats per 1,000 cycles
with four entries, and a build with two entries must reach 800. The run
sends 32 waves in step, returned in issue order at 48 cycles, then 32 waves
with full rings, returned in random order at 16 to 160 cycles. It fails
below 850 with four or more entries and below 800 with fewer. Other traffic
can release less. With two entries, eight waves in step whose numbers share
bits 1:0, returned in issue order, can settle near two thirds of a beat per
cycle. With banks spread evenly, a beat meets the read of its bank at about
one edge in four, and a buffered entry finds its bank free of both the read
and the direct write at about 9 edges in 16. An entry is then held for about
2.8 decision edges, one edge before it can drain and about 1.8 waiting, which
keeps the mean occupancy near 0.7 entries. Four entries leave a wide margin.
Two are the fewest that let the buffer take a new beat while an older one
waits for its bank. The release rate also depends on how often no wave's
oldest slot has returned, which the workload's memory latencies decide.

The minimum figures are measured on copies of the RTL with ``CB_ENTRIES`` set
to the size under test. Each copy runs every testbench test and the workload
with ``+entries_copy``. Without it, the ``regs`` run expects the delivered
identifier, 0xB10B04A0 in A0, and the ``workload`` run fails unless the build
has the delivered four entries.

.. list-table:: Make targets for the sizing parameter
   :header-rows: 1

   * - Target
     - Sizes built
     - Workload minimum
   * - ``make entries4``
     - 4
     - 850
   * - ``make entries2``
     - 2
     - 800
   * - ``make entries``
     - 2, 3, 4, 5 and 6
     - 850 at four entries and 800 at two

Continuous integration runs ``make entries``, and ``make own-checks`` runs
the four- and two-entry builds.

Protocol models
---------------

The ordering rules are model-checked in Murphi before the RTL is written, at
the smallest size at which requests collide. ``make model`` runs the models
outside CI.

``model/rob_messages.m`` models the port messages (issue, allocation,
return, release, completion, wait and wake) of two waves with two slots,
with the counters cut to small ranges. The sequencer may break its rules,
and memory may return late, duplicate or unexpected beats in any order. A
message that a state does not expect is an error, and invariants hold the
counters, the ring count and the status flags to the operations
outstanding. A late return is offered only while its slot is free, since the
rule of S1 keeps a return from before a reset off the port.

``model/rob_pipeline.m`` models the cycle table above with two banks and one
or two entries, with the tag register, the registered allocation, the
decision, drain and pick tables and the arrival and returned bits, including
two waves in step. It checks that no read comes before its write, that no
write lands on a buffered or unread beat, that ``ret_ready`` never accepts a
beat without an entry, that a beat accepted at its slot's allocation edge is
never stored, and that every arrived slot is released while picks are
enabled. To stay within five minutes it runs with three slots a ring, which
never fills both of two entries, so ``ret_ready`` falls there only through
the entry reserved for the beat in flight.

Both models reduce data to a tag per load and leave out formats, error
correction beyond its flags, and the register port. A counterexample from
either model becomes a bench case.

Revision A1
-----------

Revision A0 tapes out. Revision A1 adds two changes of up to 30 gates each,
both in the top, so the slices do not change. A0 already contains every hook
that they need.

.. list-table:: A1 changes and their A0 hooks
   :header-rows: 1

   * - Change
     - A1 behaviour
     - In A0
   * - 1, stall on a busy buffer
     - A counter counts consecutive edges at which the registered entry
       bits show some entry valid. The stall flag is set one edge after the
       eighth such edge and cleared one edge after the first edge at which
       every entry is free, because it reads the registered entry bits and
       so stays off the return tag's path. No wave is picked while the flag
       is set. Picks already made still leave. The edges are given in
       *Bluegill-ROB interface*, Revision A1
     - The stall gate is on the pick's enable after the grant, with its
       input on a kept tie cell, connected through V1 and above. No
       buffer-nonempty net reaches the pick, so A1 builds the OR of the
       entry-valid bits from spares. The band clusters beside the pick hold
       the flops of the counter and flag
   * - 2, sticky uncorrectable flag
     - STATUS[8] (UNCORRECTABLE) is set at P+8 by a release with any
       ``rel_error`` bit, from the band's registered OR, and cleared by
       writing one
     - The band's registered OR of ``sts_double`` already feeds ERR_DOUBLE.
       STATUS[8] reads 0 through a kept tie cell at its read-mux input, so
       that its read path exists in A0
   * - Revision field
     - ID[7:0] reads 0xA1
     - ID[7:0] is driven by eight kept tie cells beside the read-data logic,
       connected through V1 and above. A1 moves bit 0 onto the net of one of
       the TIEHI cells of bits 5 and 7 (R6)

A1 is made as follows:

#. The RTL and test changes are a patch in ``eco/``, which ``make`` applies
   to a copy of the A0 sources.
#. A script on the routed A0 database makes the change with spare cells
   only. No placement and no layer below V1 changes, and the clock tree is
   frozen.
#. The A1 netlist is proved equivalent to the patched RTL.
#. A1 is signed off again with its own configuration, which has the same
   limits as A0 and a ``[frozen]`` table.
#. A KLayout XOR of the A0 and A1 layouts shows every layer below V1
   identical.

The change scripts route only the nets that a change creates or reconnects
and the neighbouring signal nets within 0.5 um of a changed cell that must
make room for them. No clock or supply net is routed again, and every other
net keeps its A0 wires and vias. The router moves any routed net whatever
its wire type, so the other nets are held as special wiring while the
changed nets route. The router applies only the plain spacing against
special wiring, so each held shape within 0.5 um of a changed net's global
route, wire patches included, is held as a routing blockage of its own size
instead, against which the router applies the technology LEF's end-of-line
and corner rules. A held clock wire on M4 and above, where the tree's upper
levels run, also blocks the track on each side of it, so that no changed net
runs beside it and loads the frozen tree. A new connection to a cell pin is a V1 via whose M1
enclosure lies inside the pin's M1, placed by the script at a site that
keeps the LEF's end-to-end and corner spacing to every other net's M2. The
router sees the via's M2 as a pin, so a bare end of it that still comes
within the corner spacing of a line end on an adjacent track is lengthened
along its track past that end. Each stage writes the nets that it routes to
a list, and A1's configuration caps the sign-off command's ``nets_rerouted``
at their number.

The change stages' routers judge held shapes as blockages, and the pin
vias are placed after routing, so a conflict with a held net can remain at
a stage's end. A repair stage after both changes checks the routing rules
over the routed nets' extent on the written database, with every net's
wires, in an OpenROAD session of its own. Each marker between two nets, or
of one routed net's minimum area or width, is mended by routing again the
routed nets within 1 um of it and the other signal nets that the marker
names, on guides widened by 1 um, with the remaining nets' shapes at the
spot held as blockages. A second pass takes the markers left, with the
routed nets within 2.5 um. The stage fails when a marker of either kind
remains. A marker of one net's spacing or line end alone is left out,
since the same check finds such markers on the A0 database, which the
sign-off command passes.

The command's frozen check counts each new V1 via as an M1 object, since its
M1 enclosure is an M1 shape. A1's ``[frozen]`` table names the nets of
those vias as exceptions, each with its place, and the base-layer XOR is the
check of the M1 mask.

Revision A2
-----------

Revision A2 is a second metal-only change, made on A1's final database. It
adds CONTROL[2] (STALL_DISABLE), with which software turns A1's stall off.
The bit resets to 0, so A2 behaves as A1 until software sets it, and as A0
while it is 1. Its edges are given in *Bluegill-ROB interface*, Revision A2.
A0's RTL and scripts and A1's patches and stages stay as they are, and one
``make signoff`` builds A0, A1 and A2 in turn.

.. list-table:: A2 change and the cells that it uses
   :header-rows: 1

   * - Part
     - A2 behaviour
     - Built from
   * - The bit
     - Loaded from ``cfg_wdata[2]`` by a CONTROL write and cleared by the
       ``clk`` domain's reset, like RELEASE_ENABLE
     - A spare scan flop of the register cluster in the band's east, already
       on a clock leaf and in a scan chain of the ``clk`` domain, and its
       next-state gates. The write strobe is built from the executed-write
       and CONTROL address-decode nets that A1's logic already carries, and
       the data bit is taken from an inverter that already carries its true
       value
   * - Read-back
     - CONTROL[2] returns the bit
     - A1 reads 0 there, so the read register's next state is ORed with the
       bit on a read of CONTROL, by two gates on that register's D pin
   * - Stall and count clear
     - While the bit is 1, the next values of the three count flops are
       forced to 0 and that of the stall flag to clear
     - An AND gate before the D pin of each count flop and an OR gate before
       the stall flop, which holds the flag's complement, at the pick
       cluster and the band cluster beside it. A1's path from the stall flop
       through the stall gate and the pick's enable tree is not touched
   * - Band crossing
     - Carries the bit's complement from the register cluster to the pick
       cluster
     - A spare BUFx2 of the band cluster a third of the way along, which
       drives the four gates at the pick cluster
   * - Revision field
     - ID[7:0] reads 0xA2
     - Bit 0 moves back onto its own TIELO cell and bit 1 onto a TIEHI cell
       of the field

The bit is held in the register cluster and crosses the band to the pick
cluster, about 130 um. The flop's output drives its gates in the register
cluster, the next flop of its scan chain and a spare BUFx2 of the band
cluster nearest the point a third of the way along, and the buffer drives
the rest of the crossing to the four gates at the pick cluster. The QN pin
of the flop (an SDFHx1) has about twice the output resistance of a BUFx2
(11.4 and 5.8 ps of output slew per fF at SS in the kit's tables), so the
flop drives the shorter part. Without the buffer the flop drove the whole
crossing, and its far loads saw 0.60 ns of slew at SS against the kit's
0.32 ns limit (r24). The first stage fails when a pin on a net that it built
or routed again has more than 320 ps of slew at SS or FF, and the final
stage fails when any pin is over its slew, capacitance or fanout limit.
The stage proves each new
next-state function over every value of its inputs before routing, and the
sign-off command proves the A2 netlist equivalent to the A2-patched RTL.

A2 is routed on M2 to M4, so that the masks from V4 up can be those of A1.
The change's nets are routed again with the neighbouring signal nets within
0.5 um of a changed cell that draw nothing above M4 and have every pin
within 10 um of a changed cell. The other nets are held as for A1. The
global router keeps A1's layers, since the slices' pins lie on M5, and the
guides that it draws above M4 are moved to M3 or M4 and widened by 1 um.
The stage prefers spares whose tie nets and scan connections draw nothing
above M4, so that freeing their inputs leaves the upper masks alone, and
spares that no supply via stack covers, since the stacks under the M7
straps leave no room on M3 beside a pin.

A second stage, in an OpenROAD session of its own, finishes the route on M2
to M4:

- A net that A2 must connect and that A1 drew above M4 keeps A1's shapes
  from V4 up, read from A1's DEF, with every lower shape that still leads to
  one of its pins. The router routes a touched net whole, so the stage holds
  the kept shapes and kept pins on a net of their own while it routes. Each
  V4 via left with nothing below it stands in as a pin on its M4 landing,
  and the router joins it to the net's new pins on M2 to M4. Where every V4
  via of such a net leads to kept lower shapes, the lower group nearest the
  new pins is routed again as well, a group without pins before one with
  pins, so that its V4 vias become those pins. The kept shapes then join
  the routed ones on the net again. In A2 this is count 0's next
  state, which A1 carries across the band on M5 to M7 and which now ends on
  the count clear's gate instead of the count flop. A net that only lost
  pins, such as the tie net of the buffer's spare, whose branch to the
  buffer's input A1 drew through M5, takes A1's shapes less the branches to
  the pins it lost, when those reach every pin left in one piece, and is not
  routed again.
- Where the first stage's router left a routed net touching another net or
  a supply shape, that net is routed again with every first-stage net within
  1 um of the spot, on guides widened by 1 um, with the other nets' shapes at
  the spot held as routing blockages. The spots lie at the pick's band
  cluster, where the supply's via stacks under the M7 straps leave little
  room on M3.

The stage keeps the first stage's guides, because a second incremental global
route in one session rips up the held nets' routes. The detailed router is
given M2 to M4 alone: given M5 and M6 as well, it took them for 22 of 67 such
nets although their guides lay on M2 to M4. It runs apart from the first
stage because the detailed router keeps the layers of its first call in a
session. The stage fails unless every net that either stage routed has the
same shapes from V4 up as in A1, read from both DEFs.

The command's ``[frozen]`` table for A2 compares with A1's final database. It
keeps placement, the base layers, the clock tree, the pins and the outline,
and the layers M1 and V4 to M7. The nets whose V1 vias A2 adds or removes
are named as exceptions with A1's reason, and the base-layer XOR against A0
is the check of the M1 mask. A second XOR compares every layer from V4 up
with A1's, so that A1's masks from M5 up, with the V4 cut mask, are used
again.
