Run 016: the diesel's routing from the run 015 settings, and metal fill for the kit's density rules
===================================================================================================

Run 016 continues run 015's diesel build in the same worktree (commit
9d9ed9d, whose flow files are those of 1d57d94, ``build`` linked to the
folder that run 015 started empty, 6 threads). The command is ``make signoff
REVISION=diesel NUM_CORES=6``. It kept synthesis through global routing by
their hashes, and ran the route stage again from its start. Beside it, this
run probed metal fill on the base's final layout, and added a fill stage to
the flow (``make fill``), which sign-off does not read yet.

The diesel's route stage
------------------------

The stage ran for 11,547 s (3 h 12 min): detailed routing with no violation
left, then two repair rounds, each routed and extracted. From its
``5_2_repair_summary.txt`` (flow's constraints, extracted, slow corner unless
named):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Diesel, run 016
     - After detailed routing
     - After repair round 1
     - After repair round 2
   * - Setup WNS / TNS
     - -0.942 / -26.235 ns
     - -0.309 / -0.369 ns
     - -0.526 / -0.526 ns
   * - Setup failing endpoints
     - 87
     - 2
     - 1
   * - Hold slow, fast
     - -0.198, -0.121 ns
     - met, met
     - met, met
   * - Slew, capacitance violations
     - 40, 41
     - 1, 1
     - 0, 1

The figures up to round 1 equal run 015's, whose route stage was stopped
during round 2: the stage repeats exactly at a fixed thread count. Round 2
made the worst endpoint worse, from -0.309 to -0.526 ns.

The floorplan check on the route stage's result (``5_2_route.odb``, run
through ``make cte-run``): every line passes; west part 64.3 %, lane bands
63.0 % and 63.1 % (limit 65 %). Run 013's final layout read 70.0 % there.

The route ECO
-------------

The route ECO first moves the diesel's pins to the base's positions
(``flow/constraints/pin_map.tcl``; 215 of 235 pins move), so its starting
figures include those moves. From ``5_4_eco_summary.txt``:

* Start, extracted: setup -0.526 ns, TNS -47.182 ns, 293 endpoints; hold
  met at both corners; slew 0; capacitance 1; 225 of 24,270 clock sinks
  over 0.19 ns of slew (worst 0.516 ns).
* Round 1: 215 pins moved, 5 drivers made stronger, 225 clock sinks
  buffered; 665 cells added, resized or moved; wires dropped on 1,134 nets.
* Round 1 routed in 4,242 s. Extracted after it: setup -0.456 ns, TNS
  -82.506 ns, 448 endpoints; hold slow -0.005 ns (2 endpoints), fast met;
  slew and capacitance 0; 4 clock sinks over 0.19 ns (worst 0.191 ns).

Run 013's diesel started its route ECO at -0.947 ns and 402 endpoints,
and its first round met setup and hold. Here the first round made TNS
worse, from -47.2 to -82.5 ns. This stage repairs setup only where a path
stage's slew passes 1.0 ns, by a stronger driver (5 such drivers in round
1), and buffers each clock sink whose slew passes 0.19 ns. The smaller
gated subtrees of run 015 left 225 such sinks, against 4 in run 013. A
path that fails without such a slow stage is not touched by this stage.
Which of the round's changes made TNS worse has not been traced.

``scripts/worst_paths.tcl`` on the round-1 database with its extracted
parasitics, in the functional mode as sign-off constrains it (test
controls held; ``make cte-run``), finds only three setup paths under zero
at the slow corner, all from ``u_regfile/table_req[9]`` (3,102, 675 um) to
the enables of three clock gates in lane 1: the integrator's
``u_clock_gate.u_cell_region_9`` (-0.268 ns, 390 um away) and
``u_cell_region_8`` (-0.135 ns), and ``u_pipeline_gate.u_cell_region_3``
(-0.128 ns). The next path reads +0.077 ns. Hold: -0.005 and -0.002 ns at
slow, +0.004 ns at fast. The ECO's 448 endpoints are counted under the
flow's constraints (``5_1_grt.sdc``), with which it judges; this probe did
not break them down.

The worst of the three, in full (slow corner): the launching register's
clock arrives at 3.858 ns, through five delay buffers at the root of the
register tree, and the gate's at 2.193 ns. The data path takes 6.44 ns,
0.98 ns of it in its last stage, ``fanout112150`` (``sg13g2_buf_1``
driving 9 pins at 1.127 ns of slew). That stage is over the ECO's 1.0 ns
threshold, and round 2 makes it a ``sg13g2_buf_8``.

One more finding, new in this build: every timing session from the route
stage on warns that the extracted SPEF names 24 nets and pins that the
database does not have (STA-1650, STA-1648; run 013's diesel had none).
They belong to four clock gates that the resizer cloned while repairing
setup before routing (``clone_1_...u_param_gate.u_cell``,
``clone_1_lanes[1].u_lane/u_pipeline_gate.u_cell``) and to their gated
clock nets (``clonenet_1_...``). Their wires are therefore missing from
the flow's timing, and from the probes above. The database is hierarchical, and the
resizer put each clone in the top module under its original's full path
with a prefix, ``clone_1_lanes\[1\].u_lane/u_pipeline_gate.u_cell``. A SPEF
reader therefore looks for a hierarchy instance
``clone_1_lanes[1].u_lane``, finds none, and drops the wires.

A probe renamed those 4 cells and 4 nets on a copy of the round-1
database, turning the divider into an underscore, extracted it with
``extract_corners.tcl`` and read the SPEF back: no STA-1650 or STA-1648
warning was left. The route ECO now does the same before its first
extraction (commit 3ea5079), and a test of its procedure on the
round-1 database renamed 8 names at the first call and none at the second.
The route stage's own repair rounds (``route_repair.tcl``) still judge
without those wires. The change alters ``route_eco.tcl``, so the route ECO
stage of both revisions runs again. The base's route and ECO logs show no
such warning, so its ECO is expected to make the same database again; that
has not been run. Whether sign-off's own
extraction would have met the same names was not checked.

Round 2 was stopped during its routing, because the route ECO's script
has changed since (commit 3ea5079, below) and the stage starts again from
the route stage's database. The diesel's final layout, views
and sign-off from these settings are still to be made.

Metal fill
----------

Run 015 found that the kit's density rules fail on the base for want of
metal fill. This run tried the kit's filler and three versions of a fill
of the project's own. Each result comes from
sign-off's own density deck: ``signoff run COPY -D revision=base --only drc
-j 1``, where COPY is a copy of ``signoff/cte.toml`` kept outside the
repository, with ``[decks] density = true`` and ``files.gds`` naming the
filled copy. The base's final layout is the one from the clean build (run
015).

The kit's filler
~~~~~~~~~~~~~~~~

The kit's filler (its ``filler.py`` with the Metal and TopMetal macros) fills
only inside the holes of an EdgeSeal shape, that is, inside a chip's seal
ring. A copy of the base's GDS was framed with a 20 um EdgeSeal ring outside
its outline, filled by the kit's script as it stands (Activ left out, 7 min
47 s), and stripped of the ring again. Global densities over the block:
Metal1 31.05 %, Metal2 19.64 %, Metal3 23.37 %, Metal4 21.21 %, Metal5
22.65 %, all under the 35 % minimum. One 800 um window of Metal1 read
24.73 % (minimum 25 %). A memory watch then stopped the deck during M1Fil.k,
so its later window rules and TopMetal1 were not reached. The kit's filler
as it stands, which is what a chip would run, thus leaves the block's area
under the kit's minimum density on every metal layer from Metal1 to
Metal5.

The project's fill
~~~~~~~~~~~~~~~~~~

``flow/scripts/metal_fill.drc`` is a KLayout script of the project's own,
written from the kit's filler rules (sections 5.18 and 5.23 of its design
rules). For each of Metal1 to Metal5 it places square fillers of decreasing
size, and thin ones along the layer's routing direction, into the space
that metal, the SRAMs (Metal1 to Metal4) and a 1 um band inside the outline
leave free. Each filler carries a margin, so fillers of any two sizes keep
at least 0.6 um apart. TopMetal1 gets 5 x 10 um fillers 3.05 um from
TopMetal1 and from each other. TopMetal2 gets none: the plan keeps it for
the chip. ``flow/scripts/merge_fill.py`` places the fill cells in the top
cell. It stops if the fill file brings anything else, and ``make
fill-fault`` shows it stopping on a fill file that is the layout itself.

Three versions were probed. Global densities in %, from the density deck
(minimum 35 % for Metal1 to Metal5, 25 % for TopMetal1):

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 27

   * - Fill
     - M1
     - M2
     - M3
     - M4
     - M5
     - TM1
     - Density rules failed
   * - none (run 015)
     - 29.62
     - 13.42
     - 19.04
     - 12.19
     - 16.47
     - 5.73
     - 12
   * - squares 4, 2 and 1 um; 0.5 to 0.7 um from metal
     - 42.57
     - 33.07
     - 32.99
     - 44.82
     - 41.52
     - 35.91
     - M2.j, M3.j, TM2.c
   * - and thin fillers along the routing direction
     - 42.65
     - 33.71
     - 33.75
     - 45.95
     - 42.50
     - 35.91
     - M2.j, M3.j, TM2.c
   * - and, on Metal2 and Metal3, 4.5 um squares; 0.45 to 0.55 um from metal
     - 42.65
     - 35.25
     - 37.15
     - 45.95
     - 42.50
     - 35.91
     - TM2.c

The last version is the one committed. With it, every density rule of the
kit passes on the base but TM2.c, the global minimum of TopMetal2, which
only the chip can meet. No 800 um window of any layer is under 25 % or over
75 %. In the same run (``drc``, 3 of 4 items, 4,442 s) the GDS still
matches the database (``gds/wires``, ``gds/cells``), and the kit's main
rules, 590 with the density deck, leave no marker but TM2.c: the fill
breaks none of them. The second version's run gave the same for the main
rules (4,208 s).

TM2.c cannot pass on the block: the plan reserves TopMetal2 for the chip's
grid, and the block keeps it empty. With ``density = true``, sign-off's
``drc`` would therefore fail on a rule that the chip meets, and IHP allows
no waiver. Sign-off keeps ``density = false``. What the fill can still gain
in sign-off is its main rules and LVS run on the filled GDS.

``make fill REVISION=base NUM_CORES=8`` (commit 9e42b31), on the cached
base build, kept every stage by its hash and ran the fill stage in 1,969 s
(one core, 10.7 GB at most in the probe of the same script). Its
``6_final_fill.gds`` is byte for byte the file that ``merge_fill.py``
makes from the probe's fill cells, and the cached build's final GDS
differs from the clean build's only in its time stamps, which the merge
does not write. ``make fill-fault`` passes.

What stays open
~~~~~~~~~~~~~~~

* Sign-off still reads the unfilled GDS. Both revisions need a sign-off
  run on the filled GDS (main rules and LVS with the fill in place), and
  the hand-off GDS of ``make views`` is still the unfilled one.
* Fill is in the GDS alone. The extracted parasitics, and so every timing
  figure, leave it out. Fillers keep at least 0.45 um from any metal, but
  their effect on timing has not been measured.
* The LEF obstructs Metal1 to Metal5. With TopMetal1 fill, it must obstruct
  TopMetal1 too, around the supply pins, or a chip router could route
  TopMetal1 through the fill.
* Metal2 passes with 0.25 points of margin on the base. The diesel's fill
  has not been measured.

The kit's extra rules
---------------------

A second copy with ``extra_rules = true`` was started at ``-j 2``, at which
sign-off runs the kit's extra deck whole, on one core. A memory watch,
which protects the diesel's route, stopped it about 35 minutes in, before
the extra deck ended. The sixth of the extra decks (179 rules from NW.a on)
therefore remains unjudged.
