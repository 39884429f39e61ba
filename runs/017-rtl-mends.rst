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

What was not run
----------------

The session's end stopped both layout runs, the base during its route stage's second repair round and the
diesel during its route stage's first repair round. Nothing after the route stage ran: the route ECO with
the renaming of cloned cells (commit 3ea5079), finish, views, the outline
and pin comparison, sign-off, the floorplan check of the final layouts,
scan shift and ``make fill``. Gate-level simulation ran on the synthesis
netlist and on the netlist after the clock tree, through a copy of
``signoff/cte.toml`` kept outside the repository whose ``files.odb`` names
``4_cts.odb`` (sign-off ``--only gatesim``: base 24 of 24, diesel 24 of
24), not on final netlists. No figure of this run is signed off.
