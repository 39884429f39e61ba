Run 017: three RTL mends, and new layouts of both revisions
============================================================

Three faults were found in the RTL of both revisions, and this run mends
them at their causes:

* A combustion event whose burn the sequencer had started for the step
  after a halt was lost at the next run start, which cleared the burn while
  nothing armed the event again (commit 157e694).
* The state memories took their address and write data through multiplexers
  steered by valid bits that the core reset clears, so a reset just before
  a clock edge could move a state write to another word (commit 61fc635).
  The property, geometry and log/exp tables had the same cause on their
  address.
* The volume derivative *dV* was taken at the start of its table row, not
  interpolated like the reciprocal volume (commit c5660b6). The geometry
  unit now reads the table twice for each slot, the row and then the next
  row, in the cycle that the lane left free.

CI also runs the diesel's function checks now (commit 5d948d1). Then both
revisions are laid out from the new RTL, the base at 8 threads in the main
worktree and the diesel at 6 threads in a second one, each with an empty
build folder and ``make signoff REVISION=NAME``.

Checks on the RTL
-----------------

Every figure below is on the merged RTL of commit d51645f (bench and cases
of 5eab486 merged later, no RTL change).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Before the mends (137f350)
     - After
   * - Bench ``halt_resume``, event across a halt (base)
     - fails: the event's cylinder equals its twin after the halt
     - passes
   * - The same with only the sequencer mend taken back
     - fails from the first step of the run after the halt (cylinder 0)
     - 
   * - Bench ``diesel_halt_resume``, pilot event across a halt
     - fails the same way
     - passes
   * - Bench ``volume_slope``, torque at local angle 561
     - 101,760 against the interpolated 102,194
     - 102,194, every torque field equal
   * - Reset skew check with mixed SRAM input flops, scenario b
     - 3 of 24 trials fail (seed 1), for example a burned state word 58
       holding another value
     - 0 of 24
   * - Reset skew check, all scenarios
     - 
     - 460 trials, 0 failures, in each revision
   * - Whole bench
     - 
     - base 12 of 12 runs, diesel 12 of 12 (15 tests, three runs of two)
   * - Mutants (sign-off, ``--only mutants``)
     - base 27 of 30 and 18 of 20 (earlier draw)
     - base and diesel 28 of 30, 19 of 20 in control
   * - Coverage, lines and branches
     - base 98.26 % and 96.62 %
     - base 98.30 % and 96.72 %, diesel 98.26 % and 96.55 %
   * - Four-state check
     - 
     - passes in both revisions
   * - Pressure against floating point at every step of a cycle (1 %)
     - motored -1.270 %, fired -1.023 %: fails
     - motored -0.656 %, base fired -0.644 %, diesel -0.712 %

The mutant check keeps three survivors in each revision. They are the ones
that ``tb/README.rst`` lists as changing no port: the clock gate of FIFO
entry 7 and two ``temperatures_ready`` mutants of the wall-heat units. The
reset skew check found the address fault in only 1 to 3 of 24 trials per
seed on the old RTL, so a seed other than the default can miss it. It mixes
the inputs of the SRAM wrappers' flops only, not those of flops without
reset further back.

``make function-revisions`` was seen to fail with the diesel failing alone:
with a stand-in ``signoff`` on ``PATH`` that fails for the diesel, it printed
``make function-revisions: failed: diesel`` after running both and exited
non-zero.

Placement
---------

The new logic adds about 1.8 points of utilization to both revisions.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Floorplan check after placement
     - Base
     - Diesel
   * - Utilization at floorplan
     - 51.9 % (target 50 % within 3 points)
     - 56.6 % (at most 56 %): fails
   * - Lane bands
     - 52.4 %, 52.7 %
     - 61.1 %, 61.0 %
   * - West part
     - 58.5 %
     - 61.9 %
   * - Scan flops, clock gates
     - 22,154, 254
     - 24,588, 334

The diesel misses the check's 56 % for the plan's "about 54 %", and the
flow stopped there. Every density limit passes, so the diesel's layout goes
on with ``CTE_CHECK_KEEP_GOING=1`` (commit 1738a24), which lets the flow
past a failed floorplan check after placement. ``make signoff
REVISION=diesel`` checks the final layout again and fails on that line.

``signoff run --early`` on the diesel's placed database passes
(exceptions, constrained, sdc; 110,850 timed endpoints), as does the
base's in CI.

Base: tree and global routing
-----------------------------

From ``4_1_cts_summary.txt`` and ``5_1_grt_summary.txt`` (flow's
constraints, slow corner unless named):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Base, run 017
     - Setup WNS / TNS, endpoints
     - Hold fast
   * - After the tree, before repair
     - -0.734 / -6.139 ns, 17
     - -0.053 ns
   * - After the tree's repair
     - -0.263 / -1.122 ns, 9
     - met
   * - At global routing, before repair
     - -0.335 / -2.635 ns, 21
     - -0.092 ns, 30 endpoints
   * - After repair at global routing
     - met
     - -0.033 ns, 3 endpoints

.. image:: img/base-grt-17.png
   :alt: Base revision at global routing, run 017: SRAMs orange, integrators dark blue, geometry units light blue, burn-rate units green, wall-heat units yellow-green, result FIFO red

Global routing has no overflow (Metal2 56.0 %, Metal3 61.6 % of their
resources). The base's tree: clock spread 0.403 ns at the flops (slow,
placement estimate), SRAM clocks 1.095 ns ahead of the flops.

Diesel: tree and global routing
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Diesel, run 017
     - Setup WNS / TNS, endpoints
     - Hold slow, fast
   * - After the tree's repair
     - -0.483 / -88.617 ns, 608
     - met, met
   * - At global routing, before repair
     - -1.608 / -95.315 ns, 374
     - -0.134, -0.142 ns (178 endpoints)
   * - After repair at global routing
     - -0.084 / -0.219 ns, 3
     - -0.134, -0.142 ns (36 endpoints)

Global routing has no overflow (Metal2 63.4 %, Metal3 72.5 %). The tree
spreads 0.854 ns at the flops (slow, placement estimate), and the SRAM
clocks lead the flops by 1.04 ns. After legalization the floorplan check
reads lane bands 61.2 % and 61.4 % and the west part 62.2 %.

Route stages
------------

Both route stages ran beside each other and beside CI's rehearsal run.
Figures are from the stage logs (flow's constraints, extracted, slow corner
unless named).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run 017
     - After detailed routing
     - Repair round 1
     - Repair round 2
   * - Base setup WNS / TNS, endpoints
     - -1.804 / -11.921 ns, 45
     - -0.424 / -0.995 ns, 4
     - stopped during its routing
   * - Base hold slow, fast
     - -0.019, -0.140 ns
     - met, met
     - not reached
   * - Diesel setup WNS / TNS, endpoints
     - -1.120 / -47.795 ns, 171
     - stopped during its routing
     - not reached
   * - Diesel hold slow, fast
     - -0.410, -0.296 ns (396 endpoints)
     - not reached
     - not reached

Detailed routing took 4,092 s on the base (8 threads) and 5,513 s on the
diesel (6 threads), and ended with no violation in both. The base's antenna
rounds inserted 176, 28 and 1 diodes. The endpoints that the base's first
setup repair worked on (from -0.521 ns, after its slew repair) were
clock-gate enables, the register port's read data
(``u_regfile/acknowledge_rdata``) and an integrator product, none of them
in the geometry unit.

Route stages taken up
---------------------

The previous session's end stopped both route stages (previous section).
Their saved databases were kept in the build folders, and a new flow
target, ``make route-resume CTE_ROUTE_RESUME=N`` (commit 60aaddb), takes a
stopped route stage up from the database that it saved after repair round
N (0: as routed, before any repair), places the fill cells as the stage
does and stamps the stage, so that ``make`` goes on with the route ECO.
``5_2_route_resumed.txt`` and the repair summary record the resume. A run
of ``make`` from committed files alone still runs the whole route stage.

* Base (commit 60aaddb, 8 threads): taken up from round 1's database
  (setup -0.424 ns on 4 endpoints, hold met, 2 slew and 4 capacitance
  misses) as the route stage's result, with no second round. The route ECO
  and everything after it then ran as in ``make signoff``.
* Diesel (commit a894fba, 6 threads): taken up from the database as routed,
  before any repair. There ``route-resume`` runs the stage's repair rounds
  left, 1 and 2, in an OpenROAD session of its own
  (``flow/scripts/route_repair.tcl`` with ``CTE_ROUTE_RESUME``), which
  loads the database, routes the changed nets again as the route ECO does,
  and writes ``5_2_route.odb``. Its first round changed the same 4,189
  cells as the stopped session had.

Base: route ECO
---------------

From ``5_4_eco_summary.txt`` (flow's constraints, extracted, slow corner):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Base, run 017
     - Setup WNS / TNS, endpoints
     - Hold, slew, capacitance
     - Routing of the round
   * - Route stage, round 1 (taken up)
     - -0.424 / -0.995 ns, 4
     - met; 2 slew, 4 capacitance
     -
   * - After ECO round 1
     - -1.070 / -5.993 ns, 9
     - met; none
     - 4,814 s, 2 antenna rounds
   * - After ECO round 2
     - -0.068 / -0.093 ns, 2
     - met; none
     - 3,139 s, 1 antenna round

Round 1 made 12 drivers stronger (7 gates of the register port on setup
paths, at 1.02 to 2.06 ns of slew; two SRAM data outputs, two inverters and
an ``sg13g2_o21ai_1`` over a limit), gave 7 clock sinks a buffer of their own (0.23 ns
of slew at slow, all on one gated geometry-unit net), and the resizer's
slew, capacitance and hold repair added 52 and 35 buffers. Setup then
fell to -1.070 ns. The worst path, read on ``5_4_eco_1.odb`` with its
extracted parasitics, runs from ``lanes[0].u_lane/stage_zone[1]`` to the
enable of a cloned bank clock gate of cylinder 1 at the die's west end, 2.9
mm away. Four ``sg13g2_buf_1`` that round 1's repair had put on the bank
gates' enable nets (``fanout94724`` to ``fanout94727``, absent from the
route stage's database) drove 0.15 to 0.23 pF at 0.9 to 1.5 ns of slew
once routed; the resizer sizes a new buffer from the placement estimate of
its net. Round 2 made the two worst of them ``sg13g2_buf_8`` and put a
``sg13g2_buf_8`` on a ``sg13g2_nor2_2`` at 1.12 ns, which brought setup to
-0.068 ns. Its stage threshold of 1.0 ns left the other two buffers (0.93
and 0.62 ns) and the remaining two paths as they were, and its two rounds
were spent.

The two endpoints left are clock-gate enables too: ``u_regfile/run_start``
to ``lanes[1].u_lane/u_integrator/u_clock_gate.u_cell_region_14`` (-0.068
ns) and ``lanes[1].u_lane/u_burn_rate/issue_index[5]`` to
``lanes[1].u_lane/u_log_exp/u_clock_gate.u_cell_region_2`` (-0.025 ns, in
the functional mode as signed off).

From this, commit 4d29534 changes the route ECO for the runs after the
base's: it makes drivers stronger on failing paths from 0.6 ns of slew
(``CTE_ECO_DRIVER_SLEW``, was 1.0), and keeps ``sg13g2_buf_1`` and
``sg13g2_buf_2`` from the resizer's slew and capacitance repair in the ECO
(``CTE_ECO_DESIGN_DONT_USE``). The base's layout above was made before it.

Base: final layout
------------------

From the finish stage (``6_final_summary.txt``, ``6_clock_report.txt``):
206,347 cells (3,214,607 um2) and 235,977 fill cells; no detailed-route
violation, no net over the antenna rules; setup -0.068 / -0.093 ns on 2
endpoints at slow in the functional mode as signed off, hold met at both
corners. The clock of the flops spreads 0.755 ns at slow (2.240 to 2.995
ns) and 0.413 ns at fast; the SRAM clocks lead the flops by 1.253 ns at
slow and 0.538 ns at fast; the 561 clock gates' pins spread 0.794 ns at
slow.

.. image:: img/base-route-17.png
   :alt: Base revision, final layout of run 017: SRAMs orange, integrators dark blue, geometry units light blue, burn-rate units green, wall-heat units yellow-green, result FIFO red

Base: sign-off
--------------

``make signoff REVISION=base NUM_CORES=8 SIGNOFF_JOBS=6`` on this layout
(sign-off ran with 6 cores beside the diesel's route stage, then stopped
for memory, see below): **SIGNOFF FAIL**, 27 checks passed, 3 failed.

* ``slack``: setup -0.068 ns at slow in ``func``, ``u_regfile/run_start``
  to the enable of ``lanes[1].u_lane/u_integrator/u_clock_gate.u_cell_region_14``;
  2 of 45,488 endpoints miss, by 0.093 ns in all. The flow's finish read
  the same figure. Every other item passes: hold +0.146 / +0.095 / +0.037
  ns at slow / typical / fast in both modes; ``shift`` setup +0.337 ns at
  slow (recovery of ``rst_n``); recovery and removal in both modes.
* ``electrical``: capacitance at slow in both modes,
  ``lanes[0].u_lane/u_geometry_table.u_macro/A_DOUT[2]`` at 64.79 fF
  against the SRAM's 64 fF. The flow's timer read this pin under the limit
  after the ECO's second round, and the ECO buffers an SRAM output only
  when the timer reads it over the limit, with no margin. A probe on
  ``6_final.odb`` with the finish's parasitics and ``6_final.sdc``
  (``report_check_types -max_capacitance``) reads the pin over its limit by
  less than 0.005 pF. A second probe that set a tighter limit on the SRAM
  outputs with ``sta::set_pin_capacitance_limit`` printed nothing after
  setting 640 limits, not even its next report, so that way of giving the
  ECO a margin is not used.
* ``rebuilt``: the committed views under ``views/base`` are still run 013's
  and differ from this layout's. They are left as they are until a layout
  of the mended RTL is signed off.

Passed, among the rest: ``drc`` (the kit's main rules, 0 errors), ``lvs``
(12 of 12), ``antenna``, ``routing`` (0 opens, shorts or rule violations,
nothing above Metal5), ``gatesim`` (24 of 24, on the final netlist),
``equiv``, ``clocks`` (clock slew 105 ps at typical against 150 ps; port
skew 0.135 ns at slow against 0.5 ns; clock spread at the flops 0.755
ns), ``ir`` (VSS 0.084 %, VDD 0.072 % against 3 %), ``macros``,
``placement``, ``power`` (45.4 mW), ``bench``, ``mutants`` and
``coverage``. ``--record`` wrote the base's figures to
``runs/signoff.csv`` (setup -0.068 ns, hold +0.037 ns, 3,214,610 um2 of
cells, 11.03 m of wire).

The project's own checks in the same ``make signoff`` run:

* floorplan check of the final layout: fails one line, the west part at
  65.0 % density against at most 65 % (58.5 % after placement; the route
  stage's repair and the ECO's buffers added the rest). The lane bands read
  57.0 % and 57.4 %; SRAMs, pins, layers and scan (22,154 scan flops, 561
  clock gates) pass;
* four-state check: PASS;
* reset skew check: PASS, 460 trials, 0 failed (12 of scenario b's 24 trials
  and 12 of scenario a's 200 changed an SRAM input at the reset edge);
* scan shift on the final netlist: SCAN PASS, 8 chains holding all 22,154
  scan flops (Verilator build 320 s); its fault test, with chain 3 cut, fails chain 3 alone
  (``make scan-shift-fault`` passes);

``make signoff`` therefore ends with ``make signoff: failed: signoff
floorplan``.

Diesel: route stage taken up
----------------------------

From ``5_2_repair_summary.txt`` (flow's constraints, extracted, slow corner
unless named):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Diesel, run 017
     - Setup WNS / TNS, endpoints
     - Hold, electrical
   * - As routed, read back
     - -1.120 / -47.795 ns, 171
     - -0.410 ns slow, -0.296 ns fast (396 endpoints); 2 slew, 47 capacitance
   * - After repair round 1
     - -0.083 / -0.260 ns, 5
     - met; 0 slew, 2 capacitance

Round 1 took 4,189 cells (resized, added or moved) and dropped the wires of
6,566 nets; routing them and three antenna rounds took the resumed session
from 22:49 to 01:29. The diesel's setup misses as routed were the bank
clock gates' enables again (``stage_valid[1]`` of each lane to the cloned
gates of cylinders 1 to 3, 1.3 to 2.9 mm west of it), and its worst hold
misses were scan hops (``SCD`` pins), most of them into the SRAM wrappers'
input flops (``5_2_0_worst_paths.txt``). Round 2 changed 308 cells
and was stopped in its routing at 02:57, because the machine's available
memory had fallen to 4 GB with the base's sign-off beside it (the router
held 14.4 GB, sign-off's processes about 30 GB). Round 1's database
(``5_2_1_route_repaired.odb``) is kept; the diesel's route ECO, finish,
views and sign-off have not run.

Checks of the resume, seen to fail
----------------------------------

``make route-resume REVISION=base CTE_ROUTE_RESUME=7`` stops with ``no
.../5_2_7_route_repaired.odb`` before it touches the route stage's stamp,
and ``route_repair.tcl`` with ``CTE_ROUTE_RESUME=abc`` stops with
``CTE_ROUTE_RESUME must be a round number, not 'abc'``.

What was not run
----------------

Not run on the mended RTL: the diesel's route stage's second repair round
(stopped), its route ECO, finish, views, outline and pin comparison,
sign-off, final-netlist simulation and scan shift; a route ECO of the base
with the ECO of commit 4d29534; ``make fill`` of either new layout. The
committed views under ``views/`` are still run 013's. No figure of this
run is signed off: the base's sign-off failed (above).
