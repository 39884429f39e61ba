Run 003: per-cylinder operands selected a stage ahead
=====================================================

``make detail-place REVISION=base NUM_CORES=8`` at commit 251717a, which
acts on run 002's diagnosis in the RTL: every per-step value and pressure
that a product uses is selected for its cylinder into a register one edge
before the product's first stage, and the log/exp engine registers its
request before the leading-one detection (its latency goes from 8 to 9
cycles, each per-step round gets one idle cycle, and the per-step values are
ready by cycle 109 of 128). The bench passes all nine runs unchanged, and
the mutant check catches 27 of 30 and 18 of 20. The floorplan check passed,
and ``signoff run --early`` on ``3_3_place_gp.odb`` passed lock, sdc,
constrained and exceptions.

.. image:: img/base-place-3.png

From ``1_4_cell_count`` and ``3_5_place_dp_summary.txt``::

    total                                      147783   18639     2076044
    worst setup slack slow   -7.774 ns
    worst hold slack  slow   -0.701 ns
    worst setup slack fast    1.452 ns
    worst hold slack  fast   -0.291 ns
    core 4555.20 x 1300.32 um, cells 2632148 um2, SRAMs 988727 um2
    lane 0 band   2393.8 x  384.5 um, cells 453696 um2, density  51.6 %
    lane 1 band   2393.8 x  384.5 um, cells 439528 um2, density  50.0 %
    west part     2161.4 x 1300.3 um, cells 1620207 um2, density  57.7 %

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - After ``repair_design``, ``func`` with the test controls held
     - Run 002
     - Run 003
   * - WNS (ns)
     - -9.08
     - -8.25
   * - TNS (ns)
     - -16,234
     - -9,456
   * - Worst endpoint
     - ``u_log_exp_table.addr_q``
     - ``u_burn_rate/charge_heat``

The selections added 514 flops and took 3,358 cells off the block (ABC maps
the narrower muxes more tightly), with the same cell area.

Diagnosis
---------

TNS fell by 42 %, and the integrator's products and the log/exp address
left the worst endpoints. The worst paths are now in the burn-rate unit:
``book_cylinder2`` decodes a cylinder that selects a field of the per-cylinder
burn state (``charge_heat``, ``wiebe_progress``), and ``result_next_tag`` of
the log/exp engine selects the cylinder for ``held_multiplicand``. Each holds
about ten gates, but the select nets fan out to several hundred loads across
the burn-rate unit, which lies 1,500 um from its log/exp table, so the
buffer trees and wires take 12 of the 16 ns. The register file's read data
(``acknowledge_rdata``) follows, from the parameter banks of both lanes.

Next
----

* RTL: the same one-stage selection for the burn-rate unit's per-cylinder
  state, announced by the log/exp engine's tag a stage earlier (about 110
  flops a lane); a registered read path from the lanes' parameter banks.
* Floorplan and flow: bound the burn-rate and wall-heat units to a region
  beside the log/exp tables, then repeat the setup repair probe
  (``make placed-timing``), which took run 002 from -9.08 to -5.26 ns.
