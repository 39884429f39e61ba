Run 021: the base laid out and signed off on the mended RTL; the diesel's clock wire repeated
===========================================================================================

The build folders of run 020 did not survive into this run's session, so
both revisions were laid out again from synthesis on the RTL of commit
1ed1a5d, in the worktrees ``/work/wt-base`` (10 threads) and
``/work/wt-diesel`` (5 threads).

* Base: the flow of commit eb88be7, which equals that of 5d9e160 (run 020).
  Laid out to the end, views written and committed on top of it (commit
  b25870e), and signed off there with ``make signoff REVISION=base``.
* Diesel: the flow of eb88be7 up to global routing, as in run 020. Its
  route stage ran on that flow to the end of its second repair round, and
  was then stopped, and the revision taken up again from the tree with the
  flow of commit 4155aef (a repeater on a long clock wire of one sink at
  global routing, commit 337711a; the route stage's repair judged against
  the flow's constraints, commit 4155aef).

Placement and the tree gave the same figures as run 020 in both revisions.

Base
----

Stage times at 10 threads (the flow's own ``done in`` lines): synthesis
122 s, floorplan 84 s, placement 985 s, legalization and buffering 690 s,
tree 252 s, global routing and its repair 893 s, route stage 6,321 s,
route ECO 3,752 s; about 3 h 40 min to the finished layout, then finish
and the views.

Figures are the flow's (extracted at both corners) unless named.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Point
     - Base
   * - Global routing (``5_1_grt_summary.txt``)
     - as run 020: one clock buffer split; after the repair and the driver
       step (10 made stronger, 26 ``sg13g2_buf_8`` added) setup and hold
       met; no overflow
   * - After detailed routing (2,308 s), functional mode
     - setup -0.018 ns (1 endpoint), hold met, 2 slew and 15 capacitance
       misses
   * - Route repair round 1 (329 cells, wires dropped on 528 nets)
     - setup and hold met at both corners, 3 capacitance misses
   * - Route repair round 2
     - 1 cell resized, no wire dropped; 2 antenna rounds after it
   * - Same database as round 1, the flow's constraints (test controls
       free), ``scripts/worst_paths.tcl``
     - setup -0.315 ns at slow, all 40 worst endpoints from ``rst_n`` to
       flops' ``RESET_B`` (the shift mode's reset bypass under the 8.5 ns
       bound); hold met (worst +0.037 ns at fast)
   * - Route ECO, on the route stage's result
     - setup -0.353 / -10.969 ns on 85 endpoints, hold met, 3 capacitance
       misses, no clock sink over 0.19 ns (worst 0.145 ns); all 235 pins
       on the pin map
   * - Route ECO round 1
     - 20 drivers made stronger (among them the bypass gate ``_13_``,
       ``sg13g2_nand2_2`` at 1.334 ns of slew, and 11 SRAM outputs driving
       0.056 to 0.063 pF), 432 cells added, resized or moved, wires
       dropped on 741 nets; routed in 3,133 s with 3 antenna rounds
   * - Route ECO round 2
     - nothing to repair: setup and hold met at both corners, no slew or
       capacitance miss, worst clock sink 0.146 ns
   * - Final (``6_final_summary.txt``)
     - setup and hold met at both corners, with the flow's constraints and
       in the functional mode as signed off; 202,930 cells, 3,173,739 um2,
       234,367 fill cells; 0 routing violations, 0 antenna nets
   * - Routed clock (``6_clock_report.txt``)
     - spread at the flops 0.569 ns at slow, 0.231 ns at fast; SRAM clocks
       lead the flops by 1.208 ns at slow
   * - Views (``make views``)
     - every check passes; the abstract equals release 1.1's base
       ``cte.lef``

.. image:: img/base-final-21.png
   :alt: Base revision after its route ECO, run 021 (6_final.odb): SRAMs orange, integrators dark blue, geometry units light blue, burn-rate units green, wall-heat units yellow-green, result FIFO red

Base sign-off
~~~~~~~~~~~~~

``make signoff REVISION=base NUM_CORES=10 SIGNOFF_JOBS=6`` in
``/work/wt-base`` at commit b25870e (every flow stage kept by its hash;
the diesel's route stage ran beside it at 5 threads):

* ``signoff run``: SIGNOFF PASS cte-base, 30 passed; not applicable:
  frozen (the base freezes nothing), levels, faults, record (14 figures
  written to ``runs/signoff.csv``). Sign-off took 2,489 s.
* Timing (``slack``, 39 of 39): setup +0.128 ns in ``func`` and +0.176 ns
  in ``shift`` at slow; hold +0.037 ns at fast, +0.086 ns at typical,
  +0.113 ns at slow.
* ``clocks``: clock slew 103 ps at typical, port skew 0.180 ns at slow;
  clock arrival 2.46 ns at slow.
* ``gatesim``: 24 of 24, synthesis and final netlists, 12 tests each.
* ``ir``: 0.114 % at worst; ``power``: 45.53 mW.
* ``drc``: 0 violations on the kit's main rules (the SRAMs as black boxes;
  extra and density rules not run); ``lvs``, ``antenna``, ``electrical``,
  ``routing``, ``macros``, ``rebuilt`` (6 of 6 views equal) pass.
* ``make signoff``'s own steps: the floorplan check on ``6_final.odb``
  passes (bands 56.6 % and 56.2 %, west part 64.2 % against 65 %), the
  four-state check passes, RESET PASS, SCAN PASS on 8 chains (21,910 scan
  flops), and the cut-chain fault fails as it must.

Diesel
------

Global routing on the flow of eb88be7 gave run 020's figures: after the
repair and the driver step, setup met and hold -0.300 ns at slow and
-0.246 ns at fast on 40 endpoints, with ``clkbuf_3_5_0_clk_regs`` kept at
0.478 ns as ``sg13g2_buf_16`` on a net of one sink.

Its route stage on that flow (``5_2_repair_summary.txt``, functional mode):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Point
     - Diesel, flow of eb88be7
   * - After detailed routing (4,426 s at 5 threads)
     - setup -0.569 / -17.978 ns (83), hold -0.864 ns at slow and
       -0.484 ns at fast (141), 2 slew and 40 capacitance misses (as run
       020)
   * - Route repair round 1 (1,520 cells, wires dropped on 2,273 nets)
     - setup -0.018 ns (1 endpoint), hold met at both corners, 2
       capacitance misses
   * - Route repair round 2 (59 cells, 2 delay cells, 54 nets)
     - setup -0.029 ns (1 endpoint), hold met, 2 capacitance misses

The stage was stopped before its antenna rounds, and the diesel taken up
from the tree with the two flow changes below, since a layout for sign-off
must come from the flow of the main line.

Repeater on a long clock wire of one sink (commit 337711a). On a copy of
the diesel's repaired global-routing database, the clock-driver step with
the repeater put a copy of ``clkbuf_3_5_0_clk_regs`` halfway along its
wire (driver at (3,910.1, 590.3) um, sink ``clkbuf_3_5_1_clk_regs`` at
(4,158.3, 916.7) um), and hold went from -0.300 ns at slow and -0.246 ns at
fast on 40 endpoints to -0.002 and -0.034 ns on 9, setup met. A repeater
on ``sram_clkbuf_3_0`` (0.192 ns, one SRAM clock pin 230 um away) was
legalized 64 um from its driver and left the SRAM's pin at 0.369 ns, so
SRAM clock nets are left alone. In the global-route stage taken up with
the change: 131 clock drivers changed (1 split, 1 repeated), 1 kept
(``sram_clkbuf_3_0``, 0.192 ns); after the clock drivers, hold -0.077 ns
at slow and -0.058 ns at fast (run 020: -0.375 and -0.270 ns); after the
repair and the driver step (6 made stronger, 28 buffers added), setup met,
hold -0.002 ns at slow and -0.034 ns at fast on 10 endpoints; no overflow.
The global-route stage took 1,297 s.

Route stage's repair against the flow's constraints (commit 4155aef): the
base's round-1 database above met setup in the functional mode and read
-0.315 ns with the test controls free, on the reset bypass, which only the
route ECO then treated, with a round of routing of its own (3,133 s).

The diesel's route stage with the flow of 4155aef (5 threads): detailed
routing took 4,401 s and ended with 0 violations. Extracted, against the
flow's constraints (test controls free): setup -0.647 / -38.437 ns on 247
endpoints, hold -0.207 ns at slow and -0.120 ns at fast on 29 endpoints, 3
slew and 43 capacitance misses. With the flow of eb88be7 the same point
read hold -0.864 and -0.484 ns on 141 endpoints, judged in the functional
mode alone; the setup figures of the two are not comparable, since only
the new one times the shift mode's paths. The stage was in its first
repair round when this record was written; its result, the route ECO,
finish, views and sign-off are not run.

.. image:: img/diesel-grt-21.png
   :alt: Diesel revision at global routing, run 021, flow of 4155aef: SRAMs orange, integrators dark blue, geometry units light blue, burn-rate units green, wall-heat units yellow-green, result FIFO red

What was not run
----------------

* The diesel's route stage past its detailed routing, its route ECO,
  finish, views and sign-off.
* The outline and pin comparison of the two revisions on this RTL
  (``doc/outline_pins.rst``), which needs the diesel's final layout.
* A rebuild of the base from the head of the main line: the route stage's
  judging (4155aef) and the clock-driver step (337711a) changed after the
  base's layout, so the base's signed-off layout is rebuilt at commit
  b25870e; from the main line's head its route stage would run again.
