Run 002: first placement of the base revision
=============================================

``make detail-place REVISION=base NUM_CORES=4``, with the RTL of commit 0f6c8d8
and the flow of commit 43bac06, on the synthesis of run 001: a core sized to 50 %
utilization at 3.5:1 from the measured cell area after the scan swap, the ten
SRAMs in their three rows, pins on their edges, the power grid, global
placement without timing drive (scan on this kit), buffering by
``repair_design`` and detailed placement. The floorplan check passed, and
``signoff run --early`` on ``3_place.odb`` gave PARTIAL with lock, sdc,
constrained and exceptions passed (82,378 timed endpoints, 10 exceptions).
CI's own run of the flow (``make place``, through global placement at
``NUM_CORES`` = 8) reached the same synthesis, 151,141 cells, and passed the
same checks in 17 minutes.

.. image:: img/base-place-1.png

Colours: SRAMs orange, integrators dark blue, property units mid blue,
geometry units light blue, burn-rate units green, wall-heat units
yellow-green, log/exp engines dark green, result FIFO red, sequencer purple,
register port pink.

From the flow's reports (``3_5_place_dp_summary.txt``)::

    worst setup slack slow   -8.868 ns
    worst hold slack  slow   -0.689 ns
    worst setup slack fast    0.914 ns
    worst hold slack  fast   -0.286 ns
    core 4547.04 x 1300.32 um, cells 2621803 um2, SRAMs 988727 um2
    lane 0 band   2393.8 x  384.5 um, cells 454057 um2, density  51.6 %
    lane 1 band   2393.8 x  384.5 um, cells 446252 um2, density  50.7 %
    west part     2153.3 x 1300.3 um, cells 1602090 um2, density  57.3 %

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Step
     - WNS (ns)
     - TNS (ns)
   * - Global placement, before buffering
     - -788.4
     -
   * - After ``repair_design`` (``func``, test controls held)
     - -9.08
     - -16,234
   * - After detailed placement (flow SDC, test controls free)
     - -8.87
     -
   * - After a setup repair probe (``scripts/placed_timing.tcl``)
     - -5.26
     - -10,931

Diagnosis
---------

The core is 2.6 times the plan's, because the cell area is (run 001), and the
west part alone is 2,150 um wide. Global placement without timing drive puts
the burn-rate units at the west edge, 1,500 um from the log/exp tables that
they read, and spreads each integrator over 2,000 um. ``repair_design`` then
builds fanout trees of ``sg13g2_buf_1``, at 0.5 to 1.2 ns a stage. The worst
endpoints before the probe are the log/exp table address flops
(``u_log_exp_table.addr_q``, -9.08 ns: burn-rate request tag, operand
selection, leading-one detection and table index), the integrator's
``gas_product`` carry-save rows (-8.92 ns: the per-cylinder selection of
*mRu* and *mRb* by ``stage_cylinder`` fans out to several thousand loads) and
the unburned state write data (-8.81 ns).

The repair probe upsizes and rebuffers these nets and stops at -5.26 ns on
``u_integrator/mean_product``: ``stage_cylinder`` selects the cylinder's
weight *wb* and the selection alone takes 4 ns through its fanout tree ahead
of the Booth rows. The burn-rate operand and the register file's read data
follow at -4.9 ns. Hold is not repaired before the clock tree and is left to
that stage.

Next
----

* RTL: register the per-cylinder selections of the per-step values one stage
  earlier, from a one-hot cylinder select duplicated per unit, so that no
  select net drives thousands of loads in the cycle of a product; split the
  log/exp address (operand selection, then normalization and index) over two
  stages, which the per-step schedule allows (its values are ready 103 of 128
  cycles into a step).
* Floorplan: bound the burn-rate and wall-heat units to a region beside the
  log/exp tables at the west end of the macro rows, and the integrators to
  their bands; then try timing-driven global placement with the chains
  stitched after it.
* Size: run 001's levers (one bank of per-step values, fewer 32-bit loop
  stages) shrink the core and the wires with it.
