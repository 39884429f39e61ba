===============================
Templemore-CTE design review
===============================

The plan of Templemore-CTE was reviewed against its requirements before any
design work, from three sides: ordinary operation, limits and mode changes,
and budgets. Each finding below was shown with a concrete case, and the plan
was corrected before the specification was written. The last column names the test, document section or run that covers
the finding. Bench runs are named by their ``+test=`` argument and are
checked against the model.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The state loop was one stage short. Edges 1 to 14 give 13 stages, but
       a property read (2), five products (10), a sum stage and a spare need
       14. With the pressure in the unburned word due at edge 14, the burned
       zone's terms had 10 stages after its property word at edge 4.
     - High
     - At most four products in series from a state word to its write data.
       Pressures are kept in flops per cylinder and written by edge 17.
       Temperature steps use the previous sub-step's pressure increment.
     - Templemore-CTE specification, State-loop stage table.
       ``+test=workload``. Setup slack of the loop paths at the first
       placement, recorded in ``runs/``.
   * - R2
     - A step starting on an odd cycle collides on the state memories. At
       15,000 rpm steps arrive every 130.56 cycles. A step starting at cycle
       131 reads the unburned memory on edges 131, 133 and on while the
       previous step writes it on edges 127 to 141, so six writes per lane
       meet reads on the single port.
     - High
     - Slots issue on a free-running two-cycle phase. Steps, holds and
       restarts begin only on the unburned phase.
     - ``+test=gaps`` (crank words at irregular odd and even gaps) and
       ``+test=backpressure`` (holds).
   * - R3
     - The burned zone's reciprocal mass could not start from zero. With
       r' = r(2 - m r), r = 0 is a fixed point. With a burned mass of d, 2d,
       3d from an exact seed 1/d, m r reaches 2 at the second sub-step and r
       stays 0 for the whole burn.
     - High
     - The masses follow the Wiebe function, so they and their reciprocals
       are computed in the per-step path from the log/exp table. The burned
       zone is born with a kernel mass. The loop has no iterative
       reciprocal.
     - ``+test=burn`` and ``+test=events`` (ignition and whole burns of
       several cylinders). ``model/float_check.py`` (per-step masses and
       reciprocals against floating point).
   * - R4
     - A registered ``result_ready`` breaks the valid and ready rule. The
       output flops load at edge n without knowing of the transfer at edge
       n, so a result is lost or repeated, or valid must drop every other
       cycle.
     - Medium
     - ``result_ready`` drives the output stage's load enable from its pin,
       with 4.86 ns left after the budget and uncertainty. The valid inputs
       drive the load enables of their input registers.
     - ``+test=backpressure`` (``result_ready`` toggled at random and held
       low for long spells, no result lost or repeated).
   * - R5
     - A table write could be repeated or misplaced across a reset of one
       domain. After a host reset the write was repeated and advanced an
       auto-increment index, so every later entry landed one row high. A
       core reset during a pending write carried it out with reset index and
       select registers and overwrote entry 0.
     - Medium
     - The table window addresses each word directly, so a repeated access
       lands in the same place. The table select resets to none, and an
       access with no table selected is refused. After a host reset the
       front end waits until its synchronizer shows the acknowledge level
       low.
     - ``+test=core_reset`` and ``+test=host_reset`` (each reset alone in
       mid-load, and an access in the first cycle after the reset ends).
       ``+test=tables`` (readback of whole tables).
   * - R6
     - A reset asserted in mid-access could corrupt a memory word. The SRAM
       needs address and enable held for up to about 1 ns around its clock
       edge at the slow corner, and an asynchronous reset of the flops that
       drive them can change them inside that window while a lane writes a
       state memory every cycle.
     - Medium
     - Every SRAM input is driven by a flop without reset, fed by logic that
       is idle in reset.
     - Templemore-CTE specification, Memories. ``+test=core_reset`` with the
       core reset asserted in mid-traffic, followed by a table readback.
   * - R7
     - The diesel's four parameters per cylinder were not in the area
       budget. At 32 bits, 4 x 16 x 32 = 2,048 scan flops take about
       130,000 um2, 11 points of utilization on a 1.2 mm2 free core, far
       above the planned 54%.
     - High
     - Parameters are stored at the narrowest width the accuracy allows.
       The second Wiebe function reuses the burn-rate datapath. The diesel
       area is estimated at RTL freeze against the base outline.
     - Templemore-CTE specification, Size and Diesel revision. Placement of
       the ``diesel`` netlist in the ``base`` outline, with its measured
       utilization recorded in ``runs/``.
   * - R8
     - The result FIFO did not fit its free span, and the bands are dense.
       1,024 FIFO flops with their read multiplexer take about 76,000 to
       81,000 um2 against a span of 416 by 191 um (79,700 um2). A lane band
       of 140 by 1,569 um holds the property unit and integrator at 58%
       before pin keep-outs and 69% with the diesel's share.
     - Medium
     - The FIFO is placed in the open west centre, with only the output
       registers in the south span. The area table must show each band at
       no more than about 65% local density, or the arrangement changes.
     - Templemore-CTE specification, Size. Band and span densities at the
       first placement and the congestion map at global route, recorded in
       ``runs/``. The diesel's share of the bands turned out to be nil. In
       the ``diesel`` synthesis the integrator, property and geometry units
       of lane 0 hold 514,056 um2 of cells against 515,272 um2 in ``base``
       (see Diesel revision below).
   * - R9
     - Products were priced too cheaply in cells. The kit has no full-adder,
       XOR3 or majority cells, so a 24 by 18 product needs about 1,400 to
       1,800 cells with its stage flops, and seven products per lane take
       10,000 to 12,000 cells against 7,000 planned for the property unit
       and integrator.
     - Medium
     - Each unit is priced from its stage table, and the first synthesis
       corrects the size table before the outline is set.
     - Templemore-CTE specification, Size. Cells and area per unit at the
       first synthesis, recorded in ``runs/``.
   * - R10
     - The clock pin was drawn over a macro. At x = 1,385 um on the north
       edge it lay on a log/exp table flush with the edge. Metal1 to Metal4
       are blocked over the SRAMs, Metal5 runs east to west and TopMetal1
       carries the grid, so paths between the halves can only pass where
       the centre row has no macro.
     - Low
     - The clock and the north inputs enter over the north free span, and
       the west part of the centre is kept free of macros for all paths
       between the halves.
     - ``scripts/check_floorplan`` in CI (pin sides, macro positions). The
       clock tree report at the first full pass, recorded in ``runs/``.

R7, R8 and R9 are closed only by measured figures. The estimate in
Templemore-CTE specification, Size, already prices the products as R9 asks,
and it puts both lane bands above the 65% limit of R8 in the 2,770 by 790 um
example outline and in an outline sized to 50% from the estimate. The first
synthesis and placement decide whether the operand widths, the sharing of
multipliers or the arrangement of the bands changes, and such a change gets
the same review.

Second review
=============

A second reading of the plan, with the design as it then stood, gave four
more cases. Each was first shown by the test in the last column on the
design as it was, then fixed. The part of R12 about spacing was already
handled: a step's per-step values come from the previous crank word with its
angle advanced, and from events applied at the previous step start, so the
``gaps`` run matches the model at any spacing.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - A reset edge can move a good write. The core is halted and the host
       writes memory 7 (select code 0111). ``rst_n`` falls just before a
       ``clk`` edge, and the select flops clear at slightly different times,
       passing 0011. The reset-less input flops of memory 3 capture a write
       enable, and a word of a loaded table is overwritten. RTL simulation
       clears every bit at once, and static timing does not time a reset
       pin through Q to the next D, so neither shows it.
     - High
     - The command and low-half holding registers have no reset. The
       register port registers its request per memory in flops that a reset
       clears, and the register file steps with one flop per state, so a
       partly cleared reset can only cancel an access. The lanes already
       kept their slot fields free of reset.
     - ``scripts/reset_skew.sh``, which gives every reset flop its own
       reset delay, scenarios a (window writes) and b (running).
   * - R12
     - The first step of a run has no per-step values. P(0) was zero, so
       the first step ran with no zone masses and a mean temperature of the
       unburned zone alone: its mean temperature was 3.7 % low against a
       run passing the same angle.
     - Medium
     - A priming step, which writes nothing back, computes P(0) from the
       first crank word before the first step.
     - ``model/float_check.py``, first steps of a run (0.1 % bound).
       ``+test=workload`` and every bench run against the model.
   * - R13
     - A reset of one domain can change a crossing bus while the other
       domain samples it. The core's synchronizer has captured a request
       when ``host_rst_n`` falls, the host's command holding register
       clears, and the core writes a mixed address or data word.
     - High
     - The host's command holding register has no reset and changes only
       through its handshake. The core's read-data register already had no
       reset, and the core already ignored requests for 16 cycles after its
       reset. The register file now holds the read data a cycle before it
       raises the acknowledge.
     - ``scripts/reset_skew.sh``, scenarios c (host reset during a write)
       and d (core reset during reads). ``+test=host_reset``,
       ``+test=core_reset``.
   * - R14
     - The zone masses advanced once per crank step. A burned zone of 0.1 %
       of the charge that burns another 0.1 % in one step should hold about
       0.19 % in its eighth sub-step, but every sub-step divided its heat by
       0.1 %, and the step's heat release came out 44 % high. A model
       written from the same rules had the same error.
     - High
     - The loop moves both zone masses every sub-step by an increment from
       the per-step path, and the burned zone's heat per unit mass is taken
       at the mass of the middle of the step, which sums to within 3.8 % of
       the exact logarithmic release at this ratio and 0.08 % at a tenth of
       it. Results weigh the zones by the mass at the end of the step.
     - ``model/float_check.py``, growing zone (5 % bound) and a whole cycle
       with a 0.1 % kernel against floating point with per-sub-step masses.
       ``+test=burn``.

Diesel revision
===============

The ``diesel`` revision evaluates its second Wiebe function on the burn-rate
unit's own datapath and combines both functions into the single mass
fraction *xb_next* within the combining round R2. From *dxb* on, the
per-step path is that of ``base``, so the combined burn reaches the energy
balance only through the per-step values *f*, *fqL*, *mRu*, *mRb*, *dmR*,
*wbs* and *wbe*. The integrator takes them from its bank at sub-step 0 as in
``base``. The state loop and its stage table are therefore unchanged, and
the sum costs per-step time instead of loop stages. All diesel logic is
placed behind the define ``CTE_DIESEL``, and the ``base`` netlist is
unchanged by it: its synthesis before and after the diesel RTL differs only
in the source attributes.

The three pilot rounds run ahead of the seven of ``base``. P0 is issued six
cycles after the step start, while the bookkeeping still updates cylinders
4 to 7, and the pilot rounds write only the working register until P1
writes *wbs* from cycle 26. The integrator has then taken its last bank, at
cycle 16, and an assertion in the burn-rate unit checks this order on every
step. In simulation the burn-rate unit's last value is written 113 cycles
after the step start (95 in ``base``) and the wall-heat unit's last value
122 cycles after it (108 in ``base``), which leaves six cycles of the
128-cycle step.

Combining round
---------------

Each round runs through the burn-rate unit in ten cycles, from the
cylinder's request to the request of its next round. The table counts from
the request of R2 and shows what the ``diesel`` round adds to each stage.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Cycle
     - Burn-rate unit
     - Combining round R2 in ``diesel``
   * - 0
     - request to the log/exp engine
     - exp2(-(*y* << 1), 23, 24), which returns *z*
   * - 5
     - operands of the cylinder selected
     - *xp* from the working register, burn state of the main function
   * - 6
     - factors chosen and registered
     - multiplier *xp*, or zero while the main function does not burn,
       addend *xp* << 23
   * - 7
     - result in, partial products in carry-save form
     - multiplicand -*x1* taken from *z* with its top bit inverted, and
       zero for *z* of 2^23 and above. *x1* = 2^23 - *z* is formed beside
       it.
   * - 8
     - carry-propagate add and post-processing
     - *x1* << 17 enters the add as a third row, so bits 40 to 17 are
       *xb_next*. *dxb* = max(*xb_next* - *xb_cur*, 0).
   * - 9
     - results registered and written at the end of the cycle
     - *xb_next* to *xb_cur*, *dxb* to the operand register, *dxb* >> 6 to
       the mass-step register
   * - 10
     - request of the next round
     - log2(*dxb*) in R3

The path from the engine's result into the product was among the worst
endpoints of the ``base`` placement (0.70 ns of setup slack), so no
subtraction was added to it. -*x1* needs only an inverter and a gate per bit. The pilot's
product in P2 takes the complement of *z* >> 6, which is -(*z* >> 6) - 1,
with ``WIEBE_SHARE2`` << 17 in its addend and ``WIEBE_SHARE2`` once more
while the low six bits of *z* are zero. That gives ``WIEBE_SHARE2`` x
(*x2* >> 6) exactly for *z* up to 2^23. A larger *z* gives a negative
product, which is clamped to an *xp* of zero, as the specification's *x2* of
zero gives. P1 takes *k17* from *mb*, which the operand register holds from
the bookkeeping until R0 moves it.

Measured size
-------------

Synthesis of both revisions with the same settings, cells without the
synthesis buffers and area before the scan swap, both lanes together:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 10 10 10

   * - Unit
     - ``base`` cells, flops, um2
     - ``diesel`` cells, flops, um2
     - Added flops
     - Added um2
     - Estimate (um2, scan flops)
   * - Burn-rate units
     - 35,501, 5,374, 527,820
     - 44,295, 6,500, 651,663
     - 1,126
     - 123,843
     - 120,000
   * - Parameter banks and lane logic
     - 9,373, 3,351, 218,290
     - 12,393, 4,279, 282,083
     - 928
     - 63,793
     - 59,000
   * - Step sequencer
     - 1,503, 635, 39,583
     - 1,999, 1,051, 61,018
     - 416
     - 21,435
     - 27,000
   * - Integrators, property and geometry units
     - 75,072, 8,498, 1,027,971
     - 74,522, 8,498, 1,028,713
     - 0
     - 742
     - 0
   * - Block
     - 150,328, 21,380, 2,209,685
     - 161,906, 23,850, 2,417,995
     - 2,470
     - 208,310
     - 206,000

The flop count matches the specification's estimate of 2,468, and the
added area before the scan swap already reaches the estimate, which priced
every flop as a scan flop.
At the floorplan, after the scan swap, the cells cover 2,663,561 um2 in
``base`` and 2,915,764 um2 in ``diesel``, which gives 50.1 % and 54.8 % of
the 5,320,350 um2 beside the SRAMs in the ``base`` outline, against the
estimated 53.9 %. The addition of 252,203 um2 exceeds the estimate by
46,000 um2, most of it in the burn-rate units and the parameter banks, whose flops carry their clock gates, resets and
read-back multiplexer. The lane bands gain nothing, so R8 holds for both
revisions. The placement of the ``diesel`` netlist in the ``base`` outline,
which closes R7, has not been run.
