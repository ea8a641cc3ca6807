r20c: hand-off constraints for each corner
==========================================

r20c generates and times the hand-off constraints of r20's build. Nothing
was rebuilt: the netlists, SPEF, Liberty views and sign-off runs are those
of r20 (revision A1 is r20's A1 database with its sign-off run
``build/signoff/bluegill_rob_a1``). The scripts wrote their SDCs and logs
to a scratch folder instead of r20's ``build/handoff``, with the recipes of
``handoff-a0`` and ``handoff-a1`` run on a copy of the checkout whose build
folders link to r20's.

Cause and fix
-------------

r20's hand-off copied the flow's two SDCs of each level. They place the
port budgets with the sign-off command's own procedure, so they read a file
of its installation and cannot be read anywhere else, and one file cannot
carry a mean clock arrival that moves by 187 ps between SS and FF at the
top.

``scripts/handoff_sdc.tcl`` now loads a level's final netlist and SPEF in
OpenROAD, reads the functional SDC, asks the sign-off procedure for the
mean arrival of every clock that a budget counts from, and writes the SDC
of one mode and corner with that number added to each input delay and
taken from each output delay. ``scripts/handoff_sta.py`` runs it for every
mode and corner (SS, TT and FF, as sign-off times them), times each SDC in
plain OpenSTA with the hand-off netlist, SPEF and Liberty, and compares the
worst input and output port setup and hold with the sign-off run of the
same database. ``make handoff`` runs it for each level.

Three things came out of the comparison.

* The written mean equals sign-off's ``clock_arrival`` figure to 0.001 ps
  at every level, mode and corner.
* Every port figure differs from sign-off by 2.7 to 34.3 ps. Sign-off
  counts each budget from the register nearest the mean, and OpenSTA takes
  that register's late arrival for a maximum delay and its early arrival
  for a minimum delay. Timed again with the port delays moved from the mean
  to those two arrivals, the hand-off gives every sign-off figure within
  0.001 ps, so the script accepts a difference over 1 ps only where that
  second timing lands within 1 ps of sign-off. Inputs come out better and
  outputs worse than signed off, by about half the reference register's
  early-to-late spread.
* The kit's ICG views carry a conditional CLK-to-GCLK arc with the falling
  edge only, and with ``scan_en`` held at 1 OpenSTA turns off the gate's
  unconditional arc. In ``shift`` plain OpenSTA leaves 3,974 ``rob_slice``
  registers without a rising clock. A shift session measured a mean of
  289.716 ps at SS against sign-off's 286.880 ps, so the arrival is now
  measured under the functional constraints in both modes. The slice's
  output checks in shift are compared without the paths of those
  registers, which sign-off times and plain OpenSTA cannot.

.. code-block:: text

   handoff_sdc: bluegill_rob func FF mean arrival of clk 356.027 ps
   handoff_sta: PASS bluegill_rob func FF clk mean arrival 356.027 ps in the SDC, 356.027 ps at sign-off; reference register u_regs.status[0]$_SDFF_PN0_/CLK 334.082 to 377.970 ps (measured)
   handoff_sta: bluegill_rob    func  FF     output hold      +4.648    +26.593    -21.945       +26.593  explained, reference register OCV
   handoff_sta: rob_slice shift SS 3974 registers have no rising clock in plain OpenSTA (rel_data[0]$_SDFF_PN0_, ...)
   handoff_sta: rob_slice       shift SS     output hold    +107.159    +81.214    +25.945      +130.491  explained, reference register OCV; sign-off without the unclocked registers +130.490

Results
-------

.. list-table:: Hand-off SDCs, r20 against r20c
   :header-rows: 1

   * - Figure
     - r20
     - r20c
   * - SDCs of each level
     - 2 (one for each mode)
     - 6 (one for each mode and corner)
   * - Files of the sign-off installation read
     - 1
     - 0
   * - Timed in plain OpenSTA
     - no
     - 18 sessions, every one read without error
   * - Port checks compared with sign-off
     - none
     - 72, all within 1 ps or explained

Each cell of the two tables below gives the hand-off figure, then
sign-off's (r20), in ps.

.. list-table:: Worst port slack in ``func``, hand-off against sign-off (r20c)
   :header-rows: 1

   * - Level
     - Corner
     - Mean ``clk``
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ``rob_slice``
     - SS
     - 286.880
     - +61.9 / +38.6
     - +49.6 / +26.2
     - +233.6 / +257.0
     - +57.9 / +81.2
   * - ``rob_slice``
     - TT
     - 209.896
     - +209.5 / +194.4
     - +34.2 / +19.1
     - +309.9 / +325.0
     - +35.8 / +50.9
   * - ``rob_slice``
     - FF
     - 166.203
     - +290.2 / +278.7
     - +24.0 / +12.4
     - +353.8 / +365.4
     - +22.4 / +34.0
   * - ``bluegill_rob``
     - SS
     - 543.032
     - +46.8 / +12.7
     - +36.1 / +26.0
     - +52.1 / +86.2
     - +37.9 / +72.1
   * - ``bluegill_rob``
     - TT
     - 422.256
     - +198.7 / +172.5
     - +21.7 / +13.8
     - +213.0 / +239.1
     - +17.2 / +43.4
   * - ``bluegill_rob``
     - FF
     - 356.027
     - +278.1 / +256.1
     - +10.8 / +5.5
     - +305.7 / +327.7
     - +4.6 / +26.6
   * - ``bluegill_rob`` A1
     - SS
     - 547.842
     - +51.8 / +17.5
     - +35.9 / +27.5
     - +54.7 / +89.0
     - +35.5 / +69.8
   * - ``bluegill_rob`` A1
     - TT
     - 425.874
     - +203.3 / +176.8
     - +21.6 / +14.4
     - +214.7 / +241.2
     - +15.9 / +42.3
   * - ``bluegill_rob`` A1
     - FF
     - 359.094
     - +282.0 / +260.0
     - +10.8 / +5.6
     - +307.2 / +329.2
     - +3.8 / +25.8

.. list-table:: Worst port slack in ``shift``, hand-off against sign-off (r20c)
   :header-rows: 1

   * - Level
     - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ``rob_slice``
     - SS
     - +8885.9 / +8862.6
     - +49.6 / +26.2
     - +9062.4 / +9081.0 (+9085.7)
     - +107.2 / +81.2 (+130.5)
   * - ``rob_slice``
     - TT
     - +9033.5 / +9018.4
     - +34.2 / +19.1
     - +9139.2 / +9149.0 (+9154.2)
     - +75.0 / +50.9 (+90.1)
   * - ``rob_slice``
     - FF
     - +9114.2 / +9102.7
     - +25.6 / +14.1
     - +9184.0 / +9189.4 (+9195.6)
     - +56.1 / +34.0 (+67.7)
   * - ``bluegill_rob``
     - SS
     - +587.9 / +553.8
     - +36.1 / +26.0
     - +4811.5 / +4816.5
     - +37.9 / +72.1
   * - ``bluegill_rob``
     - TT
     - +722.4 / +696.2
     - +21.7 / +13.8
     - +4860.9 / +4864.4
     - +17.2 / +43.4
   * - ``bluegill_rob``
     - FF
     - +795.2 / +773.3
     - +10.8 / +5.5
     - +4888.2 / +4890.9
     - +4.6 / +26.6
   * - ``bluegill_rob`` A1
     - SS
     - +583.1 / +548.8
     - +35.9 / +27.5
     - +4811.5 / +4816.5
     - +35.5 / +69.8
   * - ``bluegill_rob`` A1
     - TT
     - +718.7 / +692.3
     - +21.6 / +14.4
     - +4860.9 / +4864.4
     - +15.9 / +42.3
   * - ``bluegill_rob`` A1
     - FF
     - +792.2 / +770.2
     - +10.8 / +5.6
     - +4888.2 / +4890.8
     - +3.8 / +25.8

In parentheses is sign-off's figure without the paths of the 3,974 slice
registers that plain OpenSTA leaves unclocked in ``shift``.

A port slack here is the worst slack over the endpoints whose worst path
starts at an input port or ends at an output port, since sign-off records
one path for each endpoint. The top's input hold moves less than its other
figures because its worst input hold is on the sequencer ports (``clk``)
on one side and on the register port (``clk_cfg``) on the other, and the
two clocks' reference registers have different spreads.

Bad input
---------

The comparison was run with the top's SS functional SDC in place of its
FF one, which is what a single hand-off SDC would give at FF. It
failed, with exit status 1:

.. code-block:: text

   handoff_sta: FAIL bluegill_rob func FF clk mean arrival 543.032 ps in the SDC, 356.027 ps at sign-off; reference register u_regs.status[0]$_SDFF_PN0_/CLK 334.082 to 377.970 ps (measured)
   handoff_sta: bluegill_rob    func  FF     input setup     +91.073   +256.134   -165.061       +69.130  FAIL, unexplained
   handoff_sta: bluegill_rob    func  FF     input hold      +38.122     +5.526    +32.596       +35.464  FAIL, unexplained
   handoff_sta: bluegill_rob    func  FF     output setup   +492.746   +327.684   +165.062      +514.689  FAIL, unexplained
   handoff_sta: bluegill_rob    func  FF     output hold    -182.357    +26.593   -208.950      -160.412  FAIL, unexplained
   handoff_sta: FAIL bluegill_rob

With the comment left right and only the ``clk`` port delays of that FF
SDC moved by 2 ps (the arrival taken as 358.027 ps), the mean check passed
and all four port checks failed, each 2.0 ps away from sign-off after the
second timing:

.. code-block:: text

   handoff_sta: bluegill_rob    func  FF     input setup    +276.078   +256.134    +19.944      +254.135  FAIL, unexplained
   handoff_sta: bluegill_rob    func  FF     output hold      +2.648    +26.593    -23.945       +24.593  FAIL, unexplained

Pointed at a missing sign-off folder, or at A1's sign-off run for the A0
top (whose extracted parasitics differ from the hand-off SPEF), it timed the
set, printed ``NOT COMPARED`` on every line and ended with exit status 2.

Not run or not checked
----------------------

``make handoff`` itself was not run on r20's build. Its two recipes were
run on a copy of the checkout and gave the same figures. In ``make
signoff`` the hand-off targets run before or beside the sign-off runs that
they compare with, so there they find no current sign-off figures and end
with ``NOT COMPARED`` without failing the target. The comparison with
sign-off comes from a ``make handoff`` after ``make signoff``. No tool
other than OpenSTA 3.1.0 and OpenROAD 26Q2 has read the SDCs, and the
slice's ``shift`` mode in plain OpenSTA still leaves the registers behind
clock gates untimed.
