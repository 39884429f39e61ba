Run 001: first synthesis of the base revision
=============================================

Synthesis of the full base revision (``LANES`` = 2) by ``make synth
REVISION=base``, with the units kept as hierarchy for the count, ABC mapping
for delay (``ABC_AREA`` = 1) and the clock at 8.51 ns. Cells are counted by
``scripts/cell_count.tcl`` on ``1_synth.odb`` after ABC's buffers are removed,
before scan flops are swapped in. The RTL is commit 0f6c8d8.

Cells per unit
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Unit (each lane alike)
     - Cells
     - Flops
     - Area (um2)
   * - Integrator
     - 31,853
     - 3,293
     - 422,011
   * - Burn-rate unit
     - 18,547
     - 1,718
     - 230,728
   * - Wall-heat unit
     - 8,087
     - 618
     - 95,488
   * - Geometry unit
     - 3,841
     - 293
     - 45,164
   * - Log/exp engine
     - 3,097
     - 341
     - 42,373
   * - Property unit
     - 1,757
     - 176
     - 22,749
   * - Lane 0 in all (with parameters, slot control, SRAM input flops)
     - 71,750
     - 7,987
     - 962,222
   * - Lane 1 in all
     - 72,294
     - 8,052
     - 967,131
   * - Result FIFO
     - 3,706
     - 1,133
     - 78,237
   * - Step sequencer
     - 1,403
     - 620
     - 38,275
   * - Register file
     - 1,715
     - 245
     - 23,990
   * - Host front end
     - 260
     - 84
     - 6,120
   * - Block
     - 151,141
     - 18,125
     - 2,076,261

The scan swap raises the cell area to 2,458,998 um2 (log ``2_0_core_size``).

Diagnosis
---------

The plan's estimate of about 32,000 cells is missed by a factor of 4.7 in
cells and about 2.5 in area. Both lanes are needed for 128 cycles per crank
step, and ``LANES`` stays at 2. The cells come from three sources:

* Flops. A lane holds 8,000 flops, half its area at 64 um2 a scan flop. The
  loop pipeline carries 32-bit temperatures and 24-bit terms through 15
  stages, and the per-step values of every cylinder are held twice (the bank
  in use and the bank being computed), about 2,100 flops a lane.
* Products. The kit has no full-adder cell, and the loop's seven Booth
  multipliers with their carry-save rows and 42-bit adders take about 2,000
  cells each when mapped for delay, as finding R9 of the design review
  expected.
* Mapping for delay. A flat synthesis of one lane with Yosys's own ABC
  mapping (``abc -D 8510``), made while the lane was written, gave about
  50,000 cells and 834,000 um2, against 72,000 cells and 962,000 um2 here.

Corrected planned size
----------------------

The planned size is corrected to about 150,000 cells and 2.5 mm2 of cells
after scan, for the base revision as it stands. The locked ceiling
(``cells`` = 64,000, of which synthesis may hold 1.5 times) is missed, and
``cte:size`` stands in ``signoff/pending``. The operand widths were reviewed
against the accuracy that the model's floating-point check measures: the
widths of *S* (0.2 % of its range used) and *f* (0.4 %) are generous, but
narrowing them saves little next to the flops above. The levers that move the
size are a single bank of per-step values, written per cylinder after its
eighth sub-step, and fewer loop stages for the 32-bit state. Neither has been
tried.
