Run 009: repair on the global routes, both revisions routed
============================================================

Run 009 rebuilds the base revision from an empty build folder, and builds
the diesel revision beside it, with the flow of commits 294dd5e and ed0c24c
(``make finish REVISION=base NUM_CORES=8`` and ``make finish
REVISION=diesel NUM_CORES=6``, RTL of ``rtl/`` at those commits, whose base
netlist is run 008's: 152,046 cells). Against run 008 it changes:

* The session after the global router (``flow/scripts/global_route_repair.tcl``)
  repairs slew and capacitance with a 10 % margin and setup to +0.05 ns on
  the global routes, then hold at both corners. In run 008 the read
  multiplexer behind ``u_regfile/table_select`` first showed at global
  route, where nothing repaired it.
* The flow's constraints bound ``scan_en`` and ``test_mode`` by the shift
  mode's 40 ns period and 11 ns budget instead of a third of the functional
  period, so that the repair after the tree no longer spends its passes on
  paths that sign-off never times in the functional mode.
* The routed repair's hold margin is 0.05 ns, as after the tree (0.08 ns in
  run 008), and delay cells (``sg13g2_dlygate4sd3_1``) go in front of any
  pin that the hold repair leaves under the margin.
* Stage hashes leave the thread count out of synthesis and sizing, and the
  netlist's source-line attributes out of later stages.

Stage times
-----------

From the ``make`` logs (``flow.mk`` prints each stage's time). The base ran
at 8 threads beside the diesel at 6, on 15 cores.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Base (s)
     - Diesel (s)
     - Base, run 008 (s)
   * - Synthesis
     - 112
     - 116
     - 264
   * - Floorplan
     - 77
     - 83
     - 170
   * - Global placement
     - 721
     - 878
     - 1,538
   * - Buffering and legalization
     - 629
     - 687
     - 1,271
   * - Tree and its repair
     - 239
     - 337
     - 590
   * - Global route and its repair
     - 864
     - 1,105
     - 1,483
   * - Detailed route, antenna rounds, routed repair and its routing
     - 12,728
     - killed after 14,773 s (out of memory)
     - not ended
   * - Fill, extraction, final report and GDS
     - 906
     - not reached
     - not ended

In the base's route stage, by the log's order: the first detailed route
reached 0 violations in five passes (47,714, 10,113, 8,856, 126, 2, 0)
in about 50 minutes; three antenna rounds (8, 1 and 0 nets left after
them) took about 55 minutes, since each reruns the router's passes on the
whole block; the routed repair took about 15 minutes; its routing reached 0
violations (13,354, 1,674, 1,292, 8, 1, 1, 0), and three more antenna
rounds (33, 5 and 1 nets, then 0) took most of the last 80 minutes. The
antenna rounds are the largest share of the stage.

Placement and global route, base against diesel
-----------------------------------------------

From the floorplan check (``scripts/check_floorplan.tcl``) and
``3_3_place_gp_summary.txt``, after global placement:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global placement
     - Base
     - Diesel
   * - Utilization as the plan defines it, at floorplan
     - 50.9 %
     - 55.6 %
   * - Lane 0 band density
     - 51.6 %
     - 55.7 %
   * - Lane 1 band density
     - 50.9 %
     - 55.8 %
   * - West part density
     - 57.5 %
     - 63.2 %
   * - Worst setup, slow, ideal clocks, flow constraints
     - -1.107 ns (``table_select`` to ``acknowledge_rdata``)
     - +0.118 ns

Global route, no overflow in either (``5_1_grt.log``):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25

   * - Layer usage
     - Base
     - Diesel
   * - Metal2
     - 54.99 %
     - 59.89 %
   * - Metal3
     - 61.54 %
     - 64.68 %
   * - Metal4
     - 18.17 %
     - 19.47 %
   * - Metal5
     - 35.44 %
     - 38.76 %
   * - Total
     - 38.20 %
     - 41.07 %

.. image:: img/base-congestion-9.png

.. image:: img/diesel-congestion-9.png

The diesel's sum adds 2.9 points in the west part, where the burn-rate
units sit, and 2 to 5 points of usage on each layer; its congestion map has
the same shape as the base's, with no hot spot of its own.

The tree
--------

From ``4_clock_report.txt`` (placement parasitics, slow corner, ns):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - After the tree
     - Base, run 008
     - Base, run 009
     - Diesel, run 009
   * - Gates cloned by region
     - 46 of 254 into 306 more
     - 46 of 254 into 310 more
     - 46 of 334 into 314 more
   * - Flops: earliest / mean / latest
     - 2.043 / 2.242 / 2.471
     - 1.984 / 2.147 / 2.409
     - 2.040 / 2.267 / 2.835
   * - Spread at the flops
     - 0.428
     - 0.425
     - 0.795
   * - SRAM clocks' lead on the flops' mean
     - 1.093
     - 1.049
     - 1.055
   * - Trunk nets with double spacing
     - 1,852
     - 1,802
     - 2,113

After the tree and its repair, in the flow's constraints, the base missed
setup by 0.332 ns at 10 endpoints (clock-gate enables of lane 0's
integrator) and met hold at both corners with 319 hold buffers; the diesel
missed by 0.173 ns at 14 and met hold.

Global route and its repair
---------------------------

Base, ``5_1_grt_summary.txt`` (the flow's constraints)::

    Timing after global routing
    setup slow WNS   -1.502 ns  TNS     -16.324 ns
    hold  slow WNS   -0.341 ns  TNS      -6.422 ns
    hold  fast WNS   -0.337 ns  TNS     -16.719 ns
    Timing after slew, capacitance and setup repair at global routing
    setup slow WNS    0.000 ns  TNS       0.000 ns
    Timing after hold repair at global routing
    setup slow WNS    0.000 ns  TNS       0.000 ns
    hold  slow WNS   -0.313 ns  TNS      -1.258 ns
    hold  fast WNS   -0.330 ns  TNS      -3.534 ns
    hold  failing endpoints 39

repair_design found 33 slew, 20 fanout and 21 capacitance violations and
inserted 95 buffers in 70 nets; the setup repair resized 9 cells and
inserted 8 buffers. The hold repair stopped (RSZ-0064) on scan hops into the
SRAM input registers, whose clocks come from the ungated tree 0.58 ns after
the launching integrator flops' gated branch (fast corner). The diesel met
setup and hold at global route after its repair.

Read as sign-off constrains the functional mode (``scripts/worst_paths.tcl``
with global-route parasitics, ``5_1_worst_paths.txt``), the base's worst
setup path had +0.063 ns (lane 0's wall-heat operand register) and the
diesel's +0.070 ns; the read multiplexer no longer leads.

Routed repair
-------------

Base, ``5_2_repair_summary.txt`` (functional mode as signed off, each
corner extracted in the router's session)::

    Timing after detailed routing, extracted
    setup slow WNS   -1.652 ns  TNS     -18.985 ns
    hold  slow WNS   -0.480 ns  TNS      -2.653 ns
    hold  fast WNS   -0.344 ns  TNS      -6.556 ns
    setup failing endpoints 53
    hold  failing endpoints 100
    slew        violations 47
    capacitance violations 24
    delay cells added where the hold repair stopped: 0
    cells added, resized or moved 1989, removed 0; wires dropped on 3189 nets
    Timing after route repair and its routing
    setup slow WNS   -0.782 ns  TNS     -38.374 ns
    hold  slow WNS    0.000 ns  TNS       0.000 ns
    hold  fast WNS    0.000 ns  TNS       0.000 ns
    setup failing endpoints 188
    slew        violations 67
    capacitance violations 47

The repair inserted 17 buffers in 51 nets (19 slew, 9 fanout and 23
capacitance violations), brought setup to +0.053 ns with 36 resized cells
and 11 pin swaps, and added 463 hold buffers for a worst hold slack of
+0.050 ns; no delay cell was needed. The table-select read multiplexer led
again on the routed database (-1.652 ns) and the resizer could not buffer
its select net (RSZ-0075 on ``u_regfile/table_select[0]``).

The last summary, timed in the router's session after the changes were
routed and extracted again, does not agree with the final report below,
which extracts the same wires in a new session (-0.136 ns, 4 endpoints).
The cause was not found; sign-off's figure below decides.

Final report
------------

``6_final_summary.txt`` (each corner extracted as sign-off does, in the
functional mode as signed off)::

    setup slow WNS   -0.136 ns  TNS      -0.450 ns
    hold  slow WNS    0.000 ns  TNS       0.000 ns
    setup fast WNS    0.000 ns  TNS       0.000 ns
    hold  fast WNS    0.000 ns  TNS       0.000 ns
    setup failing endpoints 4
    cells 202044, 3158560 um2, fill cells 236371
    detailed route violations 0
    nets breaking antenna rules 0

Wire 11,092,933 um, 1,382,851 vias. The five worst paths
(``6_worst_paths.txt``)::

    setup, slow corner
    -0.136  lanes[0].u_lane/stage_valid[1]/Q (2775.6, 916.6)  lanes[0].u_lane/u_integrator/g_cylinder[2].u_bank_gate.u_cell_region_2/GATE (465.8, 875.1)
    -0.131  lanes[0].u_lane/stage_valid[1]/Q (2775.6, 916.6)  lanes[0].u_lane/u_integrator/g_cylinder[2].u_bank_gate.u_cell/GATE (239.8, 1003.6)
    -0.094  lanes[0].u_lane/stage_valid[1]/Q (2775.6, 916.6)  lanes[0].u_lane/u_integrator/g_cylinder[2].u_bank_gate.u_cell_region_3/GATE (469.2, 1105.7)
    -0.089  lanes[0].u_lane/stage_valid[1]/Q (2775.6, 916.6)  lanes[0].u_lane/u_integrator/g_cylinder[2].u_bank_gate.u_cell_region_1/GATE (162.0, 1245.5)
    +0.065  u_regfile/table_select[0]/Q (2423.5, 723.9)      u_regfile/acknowledge_rdata[10]/D (2714.2, 655.8)

    hold, fast corner
    +0.027  lanes[1].u_lane/u_property/map_word[20]/Q  lanes[1].u_lane/u_property_map.wdata_q[1]/SCD
    +0.036  lanes[0].u_lane/u_integrator/new_temperature[0]/Q  lanes[0].u_lane/u_state_burned.wdata_q[0]/D
    +0.040  lanes[1].u_lane/u_integrator/unburned_word[51]/Q  lanes[1].u_lane/u_state_burned.wdata_q[42]/SCD

The four failing endpoints are the clones of lane 0's cylinder 2 bank gate,
placed among their flops 2.3 to 2.6 mm west of the stage register that
drives their enable: the enable crosses the lane in one cycle.

The routed tree (``6_clock_report.txt``, extracted, slow corner): the flops
of ``clk`` arrive at 2.254 / 2.493 / 3.536 ns (spread 1.282 ns, against
0.425 ns with placement parasitics), the SRAM clocks lead the flops' mean by
1.232 ns, and the port flops lie -0.157 to +0.152 ns off the mean, within
3 % of the period (0.255 ns). The spread grew between the tree and the
routed database; its tail was not traced in this run.

.. image:: img/base-route-9.png

``img/base-route-9.png`` (``scripts/layout_picture.sh`` on ``6_final.odb``),
colours as in run 007.

Sign-off
--------

``make signoff REVISION=base NUM_CORES=8`` on this layout (its flow stages
all unchanged) ran ``signoff run signoff/cte.toml -D revision=base -j 8
--record`` in 57 minutes (routing's tiles last, at 3,404 s)::

    SIGNOFF FAIL cte-base (not signed off): 22 passed; failed: rtl, routing,
    antenna, drc, clocks; open: slack, electrical; not applicable: frozen,
    rebuilt, levels, faults, record

* rtl, antenna and clocks: every item passes; each failed only because its
  pending row had nothing left under it. The rtl check proved the final
  netlist against the RTL with ``points.txt`` empty; the antenna check and
  the clock slew at the typical corner pass. The three rows are removed.
* slack: setup -0.13558 ns in ``func`` at the slow corner, 4 of 44,886
  endpoints, 0.45 ns in all, from ``lanes[0].u_lane/stage_valid[1]`` to the
  clones of lane 0's cylinder 2 bank gate. The flow's final report read
  -0.136 ns for the same endpoints. Hold passes in both modes at every
  corner.
* electrical: 30 pins over the slew limit at slow (worst
  ``u_regfile/_2806_/B``, 3.297 ns against 2.507 ns) and 23, 13 and 6 pins
  over the capacitance limit at slow, typical and fast (worst
  ``fanout95254/X``, 480.2 fF against 300 fF at slow), the same in both
  modes.
* routing: 22,748 Metal2, 4,006 Metal3 and 1,632 Metal4 minimum-area
  violations, 24 Metal2 spacing violations and 1 Metal2 notch. Sign-off notes
  that no wire has a patch: ``extract_parasitics`` drops them, so the
  database must be written before it. The routed repair extracts in the
  router's session before the database is written, which is the cause.
* drc: 2 Metal2 width errors (M2.a, at 4504.75, 1144.75 um, where routing
  finds the notch of ``net404``) and 11 Metal2 spacing errors (M2.b), on the
  kit's main rules; the extra rules were left out and density not checked.
* lvs, equiv, gatesim (20 of 20), crossings, structure, grid, power, ir,
  corners, parasitics, sdc, constrained, exceptions, macros, placement,
  bench, coverage and mutants pass.

``signoff run ... --only rebuilt`` then compared the committed views with
the ones ``make views`` built from this layout: 6 of 6 pass.


What failed or went unchecked
-----------------------------

* A first ``make views`` at another thread count reran the base's
  floorplan, since every stage after sizing hashes the thread count; it was
  stopped before it wrote a database, and the views were built at the
  run's own count (8) with ``CTE_VIEW_THREADS=2``.
* The diesel's route stage was killed by the kernel's out-of-memory killer
  after 4 h 06 min (peak 14.1 GB), in the routing of its repair's changes,
  while the base's sign-off (10.6 GB) and views ran beside it on the 47 GB
  machine. Before that its router had reached 0 violations and 0 antenna
  nets, and its routed repair (functional mode as signed off) read setup
  -1.067 ns and hold -0.142 ns at slow, -0.047 ns at fast before repairing;
  ``5_2_0_route_unrepaired.odb`` was kept. The diesel has no final layout.
* The scan chains were not restitched by the tree.
* The route stage's hash was written from ``route_repair.tcl`` as it stood
  when the stage started; the delay-cell step was added to that file before
  the router's session sourced it (the log shows its line), and the stamps
  from the route on were written again from the file as committed.
