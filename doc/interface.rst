Bluegill-ROB interface
======================

Bluegill-ROB sits between the memory pipeline and the register file of one
GPU compute unit. Loads are issued by the sequencer, which receives a ring
slot for each vector load. Memory returns each load as one 2,048-bit beat,
tagged with its wave and slot, in any order. The block stores the beat and
releases it to the register file in the program order of its wave. It also
counts outstanding operations per wave and wakes waves whose wait condition
is met.

This page is the reference for everything that can be seen at the ports and
in the registers. Times are clock edges of ``clk`` unless a row says
otherwise. "Edge n" is the rising edge at which an input is sampled; an
output "at edge n" is the value registered at edge n, which is visible from
just after edge n until edge n+1.

Ports
-----

Every port is synchronous to ``clk`` except the register port (``cfg_``),
which is synchronous to ``clk_cfg``, and the two resets, which are
asserted asynchronously and released synchronously inside the block.

.. list-table:: Clocks, resets and scan
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Main clock, 1.176 ns (850 MHz)
   * - ``clk_cfg``
     - in
     - 1
     - Register port clock, 10 ns or longer, asynchronous to ``clk``. Its
       cycles need not be equal
   * - ``rst_n``
     - in
     - 1
     - Reset of the ``clk`` domain, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - Reset of the ``clk_cfg`` domain, active low
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional operation
   * - ``scan_in``
     - in
     - 35
     - One bit per scan chain
   * - ``scan_out``
     - out
     - 35
     - One bit per scan chain. Low in functional operation before scan
       insertion

.. list-table:: Return channel (AXI4-Stream valid/ready)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``ret_valid``
     - in
     - 1
     - A return beat is offered
   * - ``ret_ready``
     - out
     - 1
     - The block accepts a beat at the next edge
   * - ``ret_wave``
     - in
     - 5
     - Wave of the load
   * - ``ret_slot``
     - in
     - 3
     - Ring slot of the load, as given on ``seq_alloc_slot``
   * - ``ret_format``
     - in
     - 3
     - Formatting applied at release (see Formats)
   * - ``ret_mask``
     - in
     - 64
     - Lane mask, bit ``l`` for lane ``l``
   * - ``ret_data``
     - in
     - 2048
     - 32 bits per lane, lane ``l`` in bits ``32l+31:32l``

.. list-table:: Release channel
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``rel_valid``
     - out
     - 1
     - A release beat is present, for one cycle. There is no ready: the
       register file takes every beat
   * - ``rel_wave``
     - out
     - 5
     - Wave of the released load
   * - ``rel_slot``
     - out
     - 3
     - Ring slot of the released load
   * - ``rel_mask``
     - out
     - 64
     - Lane mask of the return
   * - ``rel_data``
     - out
     - 2048
     - Corrected and formatted data. Lanes whose mask bit is 0 are 0
   * - ``rel_error``
     - out
     - 8
     - Bit ``s``: lanes ``8s`` to ``8s+7`` hold an uncorrectable error

.. list-table:: Sequencer
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``seq_ready``
     - out
     - 1
     - The ``clk`` domain is out of reset and samples sequencer inputs
   * - ``seq_issue_valid``
     - in
     - 1
     - An operation is issued
   * - ``seq_issue_wave``
     - in
     - 5
     - Its wave
   * - ``seq_issue_kind``
     - in
     - 2
     - 0 vector load, 1 vector store, 2 scalar memory, 3 export
   * - ``seq_alloc_valid``
     - out
     - 1
     - A vector load issued at the previous edge was accepted
   * - ``seq_alloc_slot``
     - out
     - 3
     - The ring slot given to that load
   * - ``seq_ring_full``
     - out
     - 32
     - Bit ``w``: wave ``w`` has 7 or 8 slots allocated
   * - ``seq_wait_valid``
     - in
     - 1
     - A wait is posted
   * - ``seq_wait_wave``
     - in
     - 5
     - Its wave
   * - ``seq_wait_vm``
     - in
     - 6
     - Vector-memory threshold
   * - ``seq_wait_sm``
     - in
     - 4
     - Scalar-memory threshold
   * - ``seq_wait_exp``
     - in
     - 3
     - Export threshold
   * - ``seq_vm_done_valid``, ``seq_vm_done_wave``
     - in
     - 1, 5
     - A vector store of that wave has completed
   * - ``seq_sm_done_valid``, ``seq_sm_done_wave``
     - in
     - 1, 5
     - A scalar memory operation of that wave has completed
   * - ``seq_exp_done_valid``, ``seq_exp_done_wave``
     - in
     - 1, 5
     - An export of that wave has completed
   * - ``seq_wake``
     - out
     - 32
     - Bit ``w`` is high for one cycle when wave ``w``'s wait is satisfied

.. list-table:: Register port (``clk_cfg``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``cfg_req``
     - in
     - 1
     - Request, four-phase handshake
   * - ``cfg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 6
     - Word address
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - Acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid while ``cfg_ack`` is high after a read

Ring slots and counters
-----------------------

Each of the 32 waves owns a ring of eight slots. A vector load takes the
slot after the one taken by the wave's previous vector load (slot 0 first
after reset). A slot is allocated from the edge at which its load is
accepted until the edge at which its release is registered on
``rel_valid``. Slots are always released in allocation order within a wave.

Each wave has three counters of outstanding operations.

.. list-table:: Counters of one wave
   :header-rows: 1

   * - Counter
     - Range
     - Incremented by an accepted issue of
     - Decremented by
   * - vm
     - 0 to 63
     - vector load, vector store
     - the release of a vector load; ``seq_vm_done_valid``
   * - sm
     - 0 to 15
     - scalar memory operation
     - ``seq_sm_done_valid``
   * - exp
     - 0 to 7
     - export
     - ``seq_exp_done_valid``

Issue
~~~~~

An issue sampled at edge n is accepted unless its counter is already at the
top of its range before the updates of edge n or, for a vector load, the
wave already has eight slots allocated before edge n. A release or a
completion at the same edge does not make room for it. An accepted issue updates the counter at edge n. An accepted
vector load also allocates the slot, and ``seq_alloc_valid`` is high at edge
n+1 with the slot on ``seq_alloc_slot``. A refused issue changes nothing,
sets STATUS.REFUSED and is counted in PROTOCOL_ERRORS, and
``seq_alloc_valid`` stays low, so the sequencer must not send a memory
request for that load and may issue it again later. ``seq_alloc_slot``
holds its value in every cycle in which ``seq_alloc_valid`` is low.

``seq_ring_full[w]`` at edge n is 1 when wave ``w`` has 7 or 8 slots
allocated after the updates of edge n. A sequencer that decides whether to
issue a vector load at edge m from the bit registered at edge m-1, or from
the bit registered at edge m-2, therefore never has a load refused for a
full ring.

Completions and releases
~~~~~~~~~~~~~~~~~~~~~~~~

A completion sampled at edge n decrements its counter at edge n. A
completion that finds its counter at 0 changes nothing, sets
STATUS.UNDERFLOW and is counted in PROTOCOL_ERRORS. The release of a
vector load decrements vm at the edge at which ``rel_valid`` is registered.
When several events meet on one counter at one edge, they all apply: an
issue and a completion of one wave at one edge leave vm unchanged, and an
issue, a completion and a release leave it one lower. The release's decrement is applied before a
completion's. A completion is refused when its counter is 0 after the
release's decrement, even when an issue of that counter is accepted at the
same edge. A release that finds vm at 0, which can happen only after a
spurious completion, leaves it at 0 and is not flagged.

Wait and wake
~~~~~~~~~~~~~

A wait sampled at edge n stores the wave's three thresholds and marks the
wave waiting. A wait posted for a wave that is already waiting replaces its
thresholds. A waiting wave is satisfied at edge n when, after the updates of
edge n, vm is at most its vm threshold, sm at most its sm threshold and exp
at most its exp threshold. Then ``seq_wake[w]`` is 1 at edge n+1, for one
cycle, and the wave is no longer waiting from edge n+1. A wait posted at
edge n is compared with the counters after the updates of edge n, so a
wait that is already satisfied wakes at edge n+1. A wait posted at the same
edge as the wake of an earlier wait of that wave starts a new wait.

A completion sampled at edge n therefore wakes a satisfied wave at edge n+1,
and the release of the last outstanding vector load wakes it one edge after
``rel_valid``. Both are within the limit of 4 cycles.

Return channel
--------------

A beat is accepted at an edge at which ``ret_valid`` and ``ret_ready`` are
both high, following the AXI4-Stream convention: while ``ret_valid`` is high
and ``ret_ready`` is low, the beat and its tag must be held. ``ret_ready``
never depends combinationally on ``ret_valid``.

An accepted beat is checked against its slot.

.. list-table:: Outcome of an accepted beat
   :header-rows: 1

   * - Slot state at the acceptance edge
     - Outcome
   * - allocated, no beat received yet
     - Stored. The slot is marked returned
   * - not allocated
     - Dropped. STATUS.UNEXPECTED, PROTOCOL_ERRORS incremented
   * - allocated and already returned
     - Dropped (duplicate). STATUS.DUPLICATE, PROTOCOL_ERRORS incremented

Memory must return each load once. A copy that arrives after its slot has
been allocated again is stored as the new load's data.

The check is made at the edge after the acceptance edge, but its outcome is
that of the slot state after the updates of the acceptance edge, not
counting an allocation made at that edge. A slot stays returned until
its release is registered, so a duplicate is caught while the first copy
waits in the conflict buffer, waits in its bank or is on its way to the
release port. A dropped beat is written nowhere and changes no slot or
counter, but it takes part in ``ret_ready`` (see Bank conflicts and
``ret_ready``).

.. list-table:: A beat and a change of its slot at one edge
   :header-rows: 1

   * - Beat accepted at edge A, and at the same edge
     - Outcome
   * - its slot is allocated to a load
     - Dropped as not allocated (UNEXPECTED). A beat of that load is stored
       from edge A+1 on
   * - the release of its slot is registered on ``rel_valid``
     - Dropped as not allocated (UNEXPECTED)
   * - the release of its slot is registered at a later edge
     - Dropped as a duplicate (DUPLICATE), because the first beat is still
       on its way to the release port
   * - an earlier beat of the slot was accepted at edge A-1
     - Dropped as a duplicate (DUPLICATE), if that beat was stored

Bank conflicts and ``ret_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every slice stores slot ``(w, s)`` in bank ``s[1:0] ^ w[1:0]`` at row
``{w, s[2]}``. Each bank is single-ported. At every bank edge the order of
priority is: a release read, then the write of a beat accepted three edges
earlier, then the drain of one conflict-buffer entry. A beat whose bank is
being read at its write edge is put in a conflict-buffer entry, and is
written later at an edge at which its bank is free. Each slice has
``CB_ENTRIES`` entries (4 in this revision); all slices keep the same
entries in lockstep.

The decisions for bank edge n+2 are made at edge n, from the tag of the
beat accepted at edge n-1 and the release read picked at edge n-2. A stored
beat whose bank equals the bank of that read is buffered in the
lowest-numbered free entry. Otherwise it is written directly. At the same
edge the lowest-numbered valid entry whose bank is neither the read's nor
the direct write's is drained, so at most one entry drains per edge. A
dropped beat neither takes an entry nor keeps an entry from draining. An
entry loaded by the decision of edge n can drain from the decision of edge
n+1 on, and an entry drained at edge n is free for the decisions of edge
n+1. The slot of a direct write counts as arrived from edge n, and the slot
of an entry drained at edge n from edge n+1, so a read never reaches a bank
before the write of its beat.

``ret_ready`` is 1 at edge n when the ``clk`` domain is not in reset at
edge n+1 and, after the decisions of edge n, at least one entry is free, or
at least two when a beat is accepted at edge n in the bank of the release
read picked at edge n-1. That beat is decided at edge n+1 against the same
read, so its entry is reserved one edge ahead. A beat accepted at edge n in
the read's bank counts for this rule whether it is stored or dropped, so
after a dropped beat ``ret_ready`` can be low for one cycle while an entry is
free. At most one beat can arrive for which no entry is reserved, and that
beat always finds one. ``ret_ready`` is low while the ``clk`` domain is in
reset, so no beat is accepted at an edge at which the logic is reset.

Release
~~~~~~~

A wave can release when the oldest slot that it has not yet picked has
arrived. At every edge at which at least one wave can release, one is
picked: the first such wave at or after wave ``(last + 1) mod 32``, where
``last`` is the wave picked most recently (31 after reset, so wave 0 comes
first). A wave's pick-side head moves on at its pick, so the wave can be
picked again at the next edge. The release of a pick at edge P is
registered on ``rel_valid`` at edge P+6, and a slot that has arrived at edge
n can be picked from edge n+1. A register file that is written by wave must
rely only on each wave's own order, since the interleave of waves depends on
arrival times. Picking stops while CONTROL.RELEASE_ENABLE is 0; picks
already made still leave.

A beat accepted at edge A without a conflict, for a wave whose older slots
have all been released and with no other wave able to release, is on
``rel_valid`` at edge A+8, within the limit of 9 cycles. A wave can release
in consecutive cycles. A buffered beat whose entry is drained at edge D,
which is A+2 at the earliest, can be picked from edge D+2, so it is on
``rel_valid`` at edge D+8 at the earliest. The limit of 9 cycles does not
apply to a buffered beat, which met a release read.

While ``rel_valid`` is low, ``rel_wave``, ``rel_slot``, ``rel_mask``,
``rel_data`` and ``rel_error`` hold the values of the last release.
``rel_mask`` and ``rel_data`` are undefined after reset until the first
release; ``rel_valid``, ``rel_wave``, ``rel_slot`` and ``rel_error`` reset
to 0.

Formats
~~~~~~~

``ret_format`` is stored with the beat and applied to every lane at release,
after correction. Lanes whose mask bit is 0 are released as 0.

.. list-table:: Formats
   :header-rows: 1

   * - Code
     - Lane result
   * - 0
     - The 32-bit word as returned
   * - 1
     - Bits 7:0, zero-extended
   * - 2
     - Bits 7:0, sign-extended
   * - 3
     - Bits 15:0, zero-extended
   * - 4
     - Bits 15:0, sign-extended
   * - 5 to 7
     - As code 0

Error correction
~~~~~~~~~~~~~~~~

Each slice stores its 256 data bits with two SEC-DED check fields of 9
bits, field 0 over data bits 127:0 and the format code, field 1 over data
bits 255:128. At release a single-bit error in a field is corrected when
CONTROL.CORRECT_ENABLE is 1, and released as stored when it is 0. A double
error in a field sets ``rel_error[s]`` for that slice, and its lanes are
released as stored. ERR_SINGLE counts releases with a single-bit error in
any field of any slice, and ERR_DOUBLE releases with any ``rel_error`` bit
set, whether or not correction is enabled.

Registers
---------

The register port uses a four-phase handshake on ``clk_cfg``. The host
raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
stable, and holds them until it sees ``cfg_ack`` high. For a read,
``cfg_rdata`` is valid while ``cfg_ack`` is high. The host then lowers
``cfg_req``, and the block lowers ``cfg_ack``. The host raises ``cfg_req``
again only after it has seen ``cfg_ack`` low. A request is carried into the
``clk`` domain and executed there at one ``clk`` edge. From ``cfg_req``
rising to ``cfg_ack`` rising takes about 3 to 5 ``clk_cfg`` cycles.

Addresses are word addresses. An address that is not listed reads 0 and
ignores writes. Fields that are not listed read 0.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0xB10B04A0
     - [31:16] part number 0xB10B, [15:8] conflict-buffer entries, [7:0]
       revision (0xA0 for revision A0, 0xA1 for A1, 0xA2 for A2)
   * - 0x01
     - CONTROL
     - RW
     - 0x3
     - [0] RELEASE_ENABLE, [1] CORRECT_ENABLE, [2] STALL_DISABLE (revision
       A2; reads 0 and ignores writes in A0 and A1)
   * - 0x02
     - STATUS
     - W1C
     - 0
     - [0] UNEXPECTED, [1] DUPLICATE, [2] REFUSED, [3] UNDERFLOW,
       [8] UNCORRECTABLE (revision A1; reads 0 in A0)
   * - 0x03
     - PROTOCOL_ERRORS
     - RO, write clears
     - 0
     - [15:0] dropped returns, refused issues and refused completions,
       saturating at 0xFFFF
   * - 0x04
     - ERR_SINGLE
     - RO, write clears
     - 0
     - [15:0] releases with a single-bit error, saturating
   * - 0x05
     - ERR_DOUBLE
     - RO, write clears
     - 0
     - [15:0] releases with an uncorrectable error, saturating
   * - 0x06
     - INJECT
     - RW
     - 0
     - [8:0] BIT_A, [17:9] BIT_B, [25:18] SLICES, [30] TWO, [31] ARM
   * - 0x07
     - RELEASES
     - RO, write clears
     - 0
     - [31:0] releases, wrapping
   * - 0x08
     - FULL_CYCLES
     - RO, write clears
     - 0
     - [31:0] cycles with ``ret_ready`` low out of reset, wrapping
   * - 0x09
     - WAITING
     - RO
     - 0
     - [31:0] bit ``w``: wave ``w`` is waiting

STATUS and PROTOCOL_ERRORS take a dropped beat three edges after its
acceptance edge. STATUS, PROTOCOL_ERRORS, ERR_SINGLE and ERR_DOUBLE take
every other event two edges after the edge at which it is seen at the ports
(for an error in a release, the edge of ``rel_valid``). RELEASES takes a
release at the edge at which ``rel_valid`` is registered. FULL_CYCLES takes
a cycle with ``ret_ready`` low one edge after the edge at which
``ret_ready`` is registered low.

PROTOCOL_ERRORS adds every refused event that it takes at an edge: a
dropped beat, a refused issue and each refused completion count one each. A
beat dropped at edge A is therefore added together with the refusals of
edge A+1.

INJECT flips stored bits so that correction and detection can be tested.
While ARM is 1, the next beat that is accepted and stored has bit BIT_A, and
also BIT_B when TWO is 1, inverted in every slice whose bit in SLICES is 1.
ARM is read at the edge after the acceptance edge, at which the beat is
checked: a beat accepted at edge A is the one armed when ARM is 1 before the
updates of edge A+1, and ARM is cleared at edge A+1. A write that sets ARM
at edge A therefore arms a beat accepted at edge A. The beat takes BIT_A,
BIT_B, TWO and SLICES as they stand with ARM before the updates of edge
A+1. Bit positions count
within one slice's stored word: 0 to 255 are data bits, 256 to 264 check
field 0, 265 to 273 check field 1, 274 to 276 the format code, and 277 to
511 flip nothing. When TWO is 1 and BIT_B equals BIT_A, the bit is inverted
once. The flip is made as the beat is stored, so it is seen at release like
a fault in the memory.

Registers that meet the hardware
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: A write and a hardware update at one edge
   :header-rows: 1

   * - Register
     - Outcome
   * - STATUS
     - A flag set by the hardware at the edge of a write-one-to-clear stays
       set
   * - PROTOCOL_ERRORS, ERR_SINGLE, ERR_DOUBLE, RELEASES, FULL_CYCLES
     - The write clears the counter, and events at that edge are not counted
   * - INJECT
     - A write that sets ARM at the edge at which ARM is consumed leaves ARM
       set for the next beat
   * - CONTROL
     - RELEASE_ENABLE written 0 at edge n stops picks from edge n+1 on, and
       a pick at edge n still releases. CORRECT_ENABLE written at edge W
       applies to the releases registered at W+3 and later, not to those at
       W+1 and W+2

A read at edge n returns the register's value before the updates of edge n.

Resets
------

Each reset clears its own domain and leaves the other running. Both are
sampled through two-stage synchronizers, and every flip-flop has a
synchronous reset or none.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Ports while in reset
   * - ``rst_n``
     - 64 ``clk`` cycles, with ``clk`` running
     - rings, counters, waits, conflict buffer, arrival and returned bits,
       registers, the release pipeline
     - ``ret_ready``, ``seq_ready``, ``rel_valid`` and ``seq_wake`` low;
       sequencer inputs ignored; no register request executed
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles, with ``clk_cfg`` running
     - the register port's handshake
     - ``cfg_ack`` low; requests ignored

The 64 cycles cover the synchronizer and the registered reset copies of the
slices. The read-data register has no reset, so a reset of the ``clk``
domain never changes held read data before it is sampled.

``ret_ready`` and ``seq_ready`` are gated by the synchronized reset, so
they are low in every cycle at whose end the ``clk`` domain is in reset.
``seq_ready`` and ``ret_ready`` rise at the last edge at which the domain
is in reset, so the sequencer inputs and ``ret_valid`` are sampled from the
first edge out of reset on. The ``clk`` domain enters and leaves reset three
edges after ``rst_n`` is sampled, through its synchronizer and the
registered copies. ``seq_alloc_slot`` resets to 0. After ``rst_n`` alone, every ring is empty, and slot 0 is the next slot
of every wave.

A beat accepted at the last edge before the ``clk`` domain enters reset is
discarded with the rest of the domain's state.

Returns, completions and waits that were in flight outside the block when
``rst_n`` was asserted must be discarded outside the block before ``rst_n``
is released. The tag of a return cannot tell an old load from a new one
that gets the same slot after the reset, so a stale return would be taken as
the new load's data.

A register request in flight at a reset of the ``clk`` domain alone is
completed. If the ``clk`` domain had executed it before the reset, the
acknowledge carries the result from before the reset. Otherwise it is
executed after the reset, on the reset register values. A write in flight
can therefore be applied after the reset. A reset of the ``clk_cfg`` domain
alone abandons the request in flight: it may or may not have been executed,
``cfg_ack`` stays low, and the host must repeat it after the reset. A request
that the host still holds high when ``rst_cfg_n`` is released is taken as a
new request. The
register port starts a new request only after the ``clk`` domain has
finished the abandoned one.

Scan
----

In ``shift`` mode both clocks run at 10 ns and ``scan_en`` is high.
Bits ``4s`` to ``4s+3`` of ``scan_in`` and ``scan_out`` are the four chains
of slice ``s``, bits 32 and 33 the two chains of the top's ``clk`` domain,
and bit 34 the chain of its ``clk_cfg`` domain. The chain inverts: the flops
have only an inverted output, so the bit that leaves ``scan_out`` is the
complement of the bit that entered ``scan_in``, for an odd number of scan
flops in the chain. The length and polarity of each chain are given in the
scan report of the layout.

Revision A1
-----------

Revision A1 is a metal-only change of A0. It stalls the release pick while
the conflict buffer stays occupied, and it adds a sticky STATUS flag for
uncorrectable releases. Everything else on this page holds for both
revisions.

Stall on an occupied conflict buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The conflict buffer is occupied at edge n when at least one entry is valid
after the decisions of edge n. An entry loaded by the decision of edge n
counts at edge n, and an entry drained at edge n does not. In A1 no wave is
picked at edge m when the buffer was occupied at each of the eight edges
m-9 to m-2. At every other edge the pick follows the rules of Release. A
stall therefore delays picks but never changes their order.

The table gives the edges of one stall. Edge n is the eighth edge in a row
at which the buffer is occupied, and edge e is the first edge after n at
which it is free. A buffer that is occupied for seven edges in a row stalls
nothing.

.. list-table:: Edges of a stall
   :header-rows: 1

   * - Event
     - Edge
   * - Last edge that can pick before the stall
     - n+1
   * - First edge whose pick is withheld
     - n+2
   * - Last edge whose pick is withheld
     - e+1
   * - First edge that can pick again
     - e+2
   * - ``rel_valid`` low from, and high again at the earliest
     - n+8 and e+8

Picks made before the stall still leave six edges after their pick, and
their reads still take their banks. Once they have read, no bank is read.
No beat is then buffered, and each entry drains at the first edge at which
no direct write goes to its bank. Direct writes to the bank of an entry at
every edge keep the buffer occupied and extend the stall. A wave is picked
only while CONTROL.RELEASE_ENABLE is 1 and no stall is in effect, and
occupied edges are counted whatever the value of RELEASE_ENABLE. A stall
delays the picks of every wave, so in A1 the eight edges from acceptance to
``rel_valid`` of an uncontended beat hold only while no stall is in
effect.

The buffer is empty at every edge at which the ``clk`` domain is in reset,
and those edges count as free. No stall continues over a reset of the
``clk`` domain, and the count of occupied edges starts again at the first
edge out of reset. A reset of the ``clk_cfg`` domain alone does not change
the stall.

Uncorrectable flag
~~~~~~~~~~~~~~~~~~

STATUS[8] (UNCORRECTABLE) is set by every release with any bit of
``rel_error`` set. Like ERR_DOUBLE, it takes the event two edges after the
edge of ``rel_valid``. A release registered at edge R sets it at edge R+2
(P+8 for a pick at P), and a read executed at edge R+3 or later returns it.
A single-bit error, corrected or not, does not set it, whatever the value of
CONTROL.CORRECT_ENABLE.

.. list-table:: STATUS in revision A1
   :header-rows: 1

   * - Bit
     - Name
     - Set by
     - Cleared by
   * - [0]
     - UNEXPECTED
     - a beat dropped for a slot that is not allocated
     - a write with the bit at 1, ``rst_n``
   * - [1]
     - DUPLICATE
     - a beat dropped as a duplicate
     - a write with the bit at 1, ``rst_n``
   * - [2]
     - REFUSED
     - a refused issue
     - a write with the bit at 1, ``rst_n``
   * - [3]
     - UNDERFLOW
     - a refused completion
     - a write with the bit at 1, ``rst_n``
   * - [8]
     - UNCORRECTABLE
     - a release with any ``rel_error`` bit, at R+2
     - a write with the bit at 1, ``rst_n``

A write clears only the flags whose bits it writes as 1, and writes to
other registers leave every flag. A reset of the ``clk_cfg`` domain alone
leaves UNCORRECTABLE as it is.

.. list-table:: A write of one to bit 8 and an uncorrectable release at edge R
   :header-rows: 1

   * - Edge at which the write is executed
     - UNCORRECTABLE
   * - R+1 or earlier
     - set, by the release after the write
   * - R+2
     - set. The flag set by the hardware at the edge of the write stays set,
       as for the other STATUS flags
   * - R+3 or later
     - set until the write, clear after it

Identifier
~~~~~~~~~~

.. list-table:: ID in each revision
   :header-rows: 1

   * - Field
     - A0
     - A1
     - A2
   * - [31:16] part number
     - 0xB10B
     - 0xB10B
     - 0xB10B
   * - [15:8] conflict-buffer entries
     - ``CB_ENTRIES``
     - ``CB_ENTRIES``
     - ``CB_ENTRIES``
   * - [7:0] revision
     - 0xA0
     - 0xA1
     - 0xA2

Revision A2
-----------

Revision A2 is a metal-only change of A1. It adds CONTROL[2],
STALL_DISABLE, with which software turns A1's stall off. The bit resets to
0, so A2 behaves as A1 until software sets it, and as A0 while it is 1.
Everything on this page that holds for A1 holds for A2, except where this
section says otherwise. In A0 and A1 the bit reads 0 and writes to it are
ignored.

Stall disable
~~~~~~~~~~~~~

In A2 an edge counts for the stall when the conflict buffer is occupied at
it (as defined for A1) and STALL_DISABLE is 0 after the updates of that
edge. No wave is picked at edge m when each of the eight edges m-9 to m-2
counted. At every other edge the pick follows the rules of Release. A CONTROL
write executed at edge W changes STALL_DISABLE at W, so the bit first
decides whether edge W counts:

* From the edge after a write that sets the bit, no stall is in effect, and
  none begins while the bit stays 1. A stall in effect when the write is
  executed still withholds the pick at W+1, one edge past the write; the
  pick at W+2 follows the rules of Release.
* After a write that clears the bit, the count of counted edges starts
  from zero: edge W is the first that can count, edges before it never
  do, and the first pick that a stall can withhold is at W+9.

A CONTROL write writes RELEASE_ENABLE and CORRECT_ENABLE too, so software
that sets or clears STALL_DISABLE writes them with the values that it
wants kept. The table gives the edges of each case. Edge n is, as for A1,
the eighth edge in a row at which the buffer is occupied with the bit at 0,
so that A1 would withhold the picks from n+2.

.. list-table:: Edges of the stall disable, for a CONTROL write executed at edge W
   :header-rows: 1

   * - Case
     - Picks withheld
     - First edge that can pick, and ``rel_valid``
   * - The write sets the bit at W = n+1 or later, the buffer occupied at
       every edge from n-7 to W-1 (a stall is in effect)
     - every edge from n+2 to W+1; at W = n+1 the pick at n+2 alone
     - W+2; ``rel_valid`` high again at W+8 at the earliest
   * - The write sets the bit at W = n, the edge at which the eighth edge
       in a row is occupied
     - none: edge n does not count, so only seven edges in a row counted
     - the picks follow the rules of Release throughout
   * - The write clears the bit at W, the buffer occupied at W and at
       every edge after it
     - from W+9 on, until the edge after the first free edge, as for A1
       with n = W+7
     - the picks at W+1 to W+8 follow the rules of Release
   * - The write meets a pick at W
     - the picks at W and W+1 follow the stall as it stood before the
       write
     - from W+2 on, the new value of the bit rules the pick
   * - ``rst_n`` alone: a reset of the ``clk`` domain
     - the reset clears STALL_DISABLE to 0 with the other registers; no
       stall continues over the reset, and the count starts again at the
       first edge out of reset, as for A1
     - a write in flight that is executed after the reset sets the bit
       on the reset values, as for any register
   * - ``rst_cfg_n`` alone: a reset of the ``clk_cfg`` domain
     - STALL_DISABLE, the count and the stall keep their values
     - a request abandoned by the reset is repeated by the host, as for any
       register
   * - A register request executed at the first edge out of a reset of the
       ``clk`` domain
     - a read returns STALL_DISABLE = 0; a write that sets the bit makes
       the first edge out of reset not count
     - no stall is possible before the ninth edge out of reset, as for A1
   * - The first register request after a reset of the ``clk_cfg`` domain
       alone
     - a read returns STALL_DISABLE as it was before the reset; a write
       takes effect at the edge at which it is executed
     - as for a request made at any other time

While STALL_DISABLE is 1, the eight edges from acceptance to ``rel_valid``
of an uncontended beat hold again, as in A0.
