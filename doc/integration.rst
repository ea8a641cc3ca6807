Integration notes
=================

Bluegill-ROB is delivered as one hard macro for each compute unit. It sits
between the memory pipeline on its west side and the register file on its
east side, with the sequencer and the register host reaching it at the
middle of the east edge. The figures here are from the first floorplan
estimate. The LEF and Liberty views of the hand-off are binding.

Outline and pins
----------------

The macro is 167.562 um wide and 1,077.030 um tall. Its eight lane slices are
stacked in one column with the top's logic in a band across the middle, so
the bits of slice ``s`` (lanes ``8s`` to ``8s+7``) leave the west and east
edges beside that slice. Slice 0 is at the south end and slice 7 at the north
end. The north and south edges carry no pins, and the LEF gives the layer
and position of every pin.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - ``ret_data``, ``ret_mask``
     - west
     - Beside the slice that holds the lanes
   * - ``ret_valid``, ``ret_ready``, ``ret_wave``, ``ret_slot``,
       ``ret_format``
     - west
     - Band
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - Band
   * - ``rel_data``, ``rel_mask``, ``rel_error``
     - east
     - Beside the slice that holds the lanes (bit ``s`` of ``rel_error``
       beside slice ``s``)
   * - ``rel_valid``, ``rel_wave``, ``rel_slot``
     - east
     - Band
   * - ``seq_*``, ``cfg_*``
     - east
     - Band
   * - ``clk``, ``clk_cfg``, ``rst_n``, ``rst_cfg_n``
     - east
     - Band

The return and release buses have 2,112 and 2,120 pins. The block's
budgets assume that each slice's bits reach it beside that slice, within
the 590 ps input delay on returns and the 470 ps output delay on releases.
The sequencer ports have 530 ps each way.

Clocks
------

``clk`` is the 850 MHz main clock (1.176 ns) and ``clk_cfg`` the 100 MHz
register port clock, asynchronous to it. The insertion delay of ``clk`` from
the macro pin to every sink is at most 595 ps at every corner, with at most
100 ps of skew, to match the neighbouring register file and sequencer, which
are built to the same target. Balance your clock to the macro's ``clk`` pin
with the same insertion as to those blocks. The block's own insertion delay
is part of the timing arcs of its Liberty views. In ``shift`` mode both
clocks run at 10 ns.

.. list-table:: Measured ``clk`` insertion and skew over every sink (run r20, flat timing on the extracted wires of both levels)
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Skew
   * - SS
     - 566.0 ps
     - 78.5 ps
   * - TT
     - 450.1 ps
     - 70.5 ps
   * - FF
     - 387.1 ps
     - 66.1 ps

The SRAM clock pins are among the sinks, and their loads come from
typical-only views, so these figures are estimates.

Resets
------

Both resets are active low and asserted asynchronously, and they are
released synchronously inside the block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 64 ``clk`` cycles, with ``clk`` running
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles, with ``clk_cfg`` running

At power-up assert both resets, each for its minimum length with its clock
running, because the ``clk`` side of the register port takes its state from
the ``clk_cfg`` side. After that, each reset clears only its own domain and
can be used alone. After ``rst_n`` every ring is empty and the next load of
each wave gets slot 0 again, so a return tag from before the reset cannot be
told from a new one. The memory pipeline and the
sequencer must discard every return, completion and wait that was in flight
when ``rst_n`` was asserted, before ``rst_n`` is released.

While the ``clk`` domain is in reset, ``ret_ready`` and ``seq_ready`` are
low. ``seq_ready`` and ``ret_ready`` rise at the last edge at which the
``clk`` domain is in reset. From the next edge, the first out of reset, the
block samples the sequencer and return inputs and executes register
requests.

Sequencer
---------

The sequencer must follow these rules:

* Drive no valid before ``seq_ready`` is high.
* Send no memory request for a vector load sampled at edge n unless
  ``seq_alloc_valid`` is high at edge n+1, and put ``seq_alloc_slot`` of
  that edge on the request. A refused load may be issued again later.
* Stop issuing vector loads to wave ``w`` when ``seq_ring_full[w]`` is high.
  The bit rises with 7 slots allocated, so a sequencer that acts on it one
  cycle late still finds the eighth slot free. An issue two cycles late is
  refused unless a release has freed a slot.
* Issue no operation that would take its counter beyond its range (vm 63,
  sm 15, exp 7), and send no completion for an operation that is not
  outstanding. A refused event sets a STATUS flag and counts in
  PROTOCOL_ERRORS.

``seq_wake[w]`` is high for one cycle when wave ``w``'s wait is satisfied.

Register port
-------------

The register port is a four-phase handshake on ``clk_cfg``. Raise
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and
hold them until ``cfg_ack`` is high. For a read, take ``cfg_rdata`` while
``cfg_ack`` is high. Then lower ``cfg_req`` and wait for ``cfg_ack`` to fall
before the next request. A request takes about 3 to 5 ``clk_cfg`` cycles
from ``cfg_req`` to ``cfg_ack``. After a reset of ``clk_cfg`` alone, repeat
the request that was in flight. The port's input and output delays are
5 ns.

Scan
----

The block has 35 scan chains, each with its own bit of ``scan_in`` and
``scan_out``. Bits ``4s`` to ``4s+3`` are the chains of slice ``s``, bits 32
and 33 those of the top's ``clk`` domain and bit 34 that of its ``clk_cfg``
domain. In ``shift`` mode both clocks run at 10 ns and ``scan_en`` is held
high. Hold ``scan_en`` low in functional operation. The scan report of the
layout gives the length and polarity of every chain.

Power
-----

The block is fed over its 17 pairs of M7 straps, which run north and south
over the whole macro. Connect the chip grid to every M7 strap of both
supplies. The
static IR-drop budget of the block is 3% of the supply per rail, measured
from its M7 straps, of which 1.5% is used in the top and 1.5% in each slice.
Your grid's drop to the straps comes on top of this. The block's IR figures
count 1.8 mW for each of its 32 64x256 macros and 0.2 mW for each of its 32
64x21 macros, and are estimates because the SRAM views are typical only.

Hand-off views
--------------

``make handoff`` builds the views of revision A0 into ``build/handoff/``,
those of revision A1 into ``build/handoff/a1/`` and those of revision A2
into ``build/handoff/a2/``. The slices are the same in every revision, so A1
and A2 have views of the top only. Their streams place the A0 slice layout
(``build/rob_slice/8_final.gds``) in each copy, and the XOR of each top
layout with A0's finds every placement equal, so their slices are the A0
GDS that the ``rob_slice`` sign-off covers.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Layout of the macro, with the routed slice's layout in each copy
   * - LEF
     - Abstract with pins, obstructions and the M7 supply straps
   * - Liberty
     - Timing model at SS, TT and FF, each written in an OpenROAD session
       of its own
   * - Netlist
     - Gate-level Verilog of the block, without filler cells
   * - SPEF
     - Parasitics extracted with the platform's one set of RC rules, which
       serves every corner
   * - SDC
     - Constraints for each mode and corner, with that corner's mean clock
       arrival written in (see below)
   * - Spare-cell map
     - Cell, place and cluster of every spare cell of A0
       (``rob_slice_spares.csv``, ``bluegill_rob_spares.csv``), the
       spares that each A1 change uses (``bluegill_rob_a1_spares.csv``),
       and those of A1's changes and A2's (``bluegill_rob_a2_spares.csv``)

Timing that passes through an SRAM rests on the typical-only macro view with
a 10% derate, so treat those arcs of the Liberty views as estimates.

Constraints at each corner
--------------------------

The port budgets above count from the mean arrival of the clock at the
block's registers, not from the clock pin. That arrival is the insertion
delay of the block's own tree, so it changes with the corner, and the
hand-off has one SDC for each level, mode and corner with the mean arrival
written in as a number. Each input delay is its budget plus the mean
arrival and each output delay its budget less it, so the delays count from
the clock edge at the port. Time each SDC with the netlist, the SPEF and
the Liberty of its own corner. It propagates the clocks itself and reads
no other file.

.. list-table:: Hand-off SDCs of the macro
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - ``func``
     - ``bluegill_rob_func_SS.sdc``
     - ``bluegill_rob_func_TT.sdc``
     - ``bluegill_rob_func_FF.sdc``
   * - ``shift``
     - ``bluegill_rob_shift_SS.sdc``
     - ``bluegill_rob_shift_TT.sdc``
     - ``bluegill_rob_shift_FF.sdc``

``rob_slice`` has the same six files (``rob_slice_func_SS.sdc`` and so on),
and revisions A1 and A2 have their own six for the top in
``build/handoff/a1/`` and ``build/handoff/a2/``. Each
file says on its second line that ``scripts/handoff_sdc.tcl`` generated it.
``make handoff`` writes them from the final netlist and SPEF, so they are
never edited by hand.

.. list-table:: Mean clock arrival at the registers (``make handoff`` on r24's build for A0 and A1, r25 for A2)
   :header-rows: 1

   * - Level and clock
     - SS
     - TT
     - FF
   * - ``rob_slice``, ``clk``
     - 286.880 ps
     - 209.896 ps
     - 166.203 ps
   * - ``bluegill_rob``, ``clk``
     - 543.032 ps
     - 422.256 ps
     - 356.027 ps
   * - ``bluegill_rob``, ``clk_cfg``
     - 64.037 ps
     - 46.505 ps
     - 36.699 ps
   * - ``bluegill_rob`` revision A1, ``clk``
     - 541.982 ps
     - 421.567 ps
     - 355.570 ps
   * - ``bluegill_rob`` revision A1, ``clk_cfg``
     - 64.038 ps
     - 46.507 ps
     - 36.700 ps
   * - ``bluegill_rob`` revision A2, ``clk``
     - 541.889 ps
     - 421.476 ps
     - 355.482 ps
   * - ``bluegill_rob`` revision A2, ``clk_cfg``
     - 64.038 ps
     - 46.507 ps
     - 36.700 ps

The buffers of the tree are faster at FF, so the top's registers are
clocked 187 ps earlier there than at SS. An SDC that kept the SS number at
FF would place the outside registers 187 ps late. In run r20c that made the
top's FF output hold -182.4 ps and its input setup 165 ps worse than signed
off, so never time one corner with another corner's SDC.

The number is the mean that sign-off measures. Sign-off itself counts
each budget from the register nearest the mean, and OpenSTA takes that
register's late arrival for a maximum delay and its early arrival for a
minimum delay, each with the 5% derate. Against sign-off's figures the
hand-off SDC therefore gives input slacks that are better, and output
slacks that are worse, by about half that register's early-to-late spread
(34 ps at SS and 22 ps at FF on the top). The largest effect is on output
hold at FF. In run r20c the top's FF output hold is +4.6 ps with the
hand-off SDC against +26.6 ps signed off in r20, and in revision A1 it
is +3.8 ps against +25.8 ps. ``make handoff`` prints both figures for every
port check and fails on a difference over 1 ps that the reference
register's spread does not account for.

Note that the kit's clock gate views (``ICGx*``) carry a conditional
CLK-to-GCLK arc with the falling edge only. With ``scan_en`` held at 1 the
condition is true, and OpenSTA then turns off the gate's unconditional
arc. In ``shift`` mode plain OpenSTA therefore clocks none of the
``rob_slice`` registers behind a clock gate (3,974 in run r20c), and the
paths at those registers are not timed, although sign-off times them. If
you time ``rob_slice`` in ``shift`` with OpenSTA, use clock gate views in
which that arc has no condition. The top has no clock gates, and the
slice's Liberty views hold no case analysis, so they are unaffected.
