# Templemore-CTE

Templemore-CTE is the two-zone cylinder thermodynamics engine of an engine
hardware-in-the-loop ASIC. On every 0.1-degree crank step it integrates the
mass and energy balance of the unburned and burned zones of sixteen cylinders
in eight sub-steps, in two lanes of eight cylinders, and delivers each
cylinder's pressure, mean gas temperature and indicated torque. It is one flat
hardened block in IHP SG13G2 with ten single-port SRAMs, a 117.5 MHz core
clock and a 50 MHz register port, built with OpenROAD-flow-scripts and the
project's own Tcl hooks.

![Finished base revision of this RTL, run 021 (signed off): SRAMs orange, integrators dark blue, geometry units light blue, burn-rate units green, wall-heat units yellow-green, result FIFO red](runs/img/base-final-21.png)

![Diesel revision of this RTL at global routing, run 021 (flow of 4155aef), same colours](runs/img/diesel-grt-21.png)

## Status

**The base revision of this RTL is signed off (run 021); the diesel is
not, and no release of this RTL is made.** The release that integration
has, release 1.1 (`doc/release-notes.rst`), and the diesel's views under
`views/diesel` come from run 013's layouts of the RTL before the mends,
signed off (SIGNOFF PASS with `--release`, both revisions) on the tree of
commit ead4498 with the flow of commit aad798e; run 013's diesel is the
last finished and signed-off diesel layout. Release 1.1 and those diesel
views hold three faults that the RTL of this commit mends:

1. A combustion event is lost across a halt: when `RUN` is cleared in the
   step at whose start the event was applied, the cylinder never burns in
   the next run, against the interface's rule that an armed event stays
   armed until its `soc` is reached (pilot events, and an event applied at
   a priming step that `RUN` cancels, the same). Mended in commit 157e694.
2. A core reset during a run can move a state-memory write to another
   word: the SRAM address, write-data and write multiplexers are steered
   by valid bits that the reset clears, so an SRAM input flop can take the
   old enable with a new address or data, against the specification's
   Resets section. Mended in commits 61fc635 and d51645f.
3. The geometry unit takes the volume derivative at the start of its table
   row instead of interpolating it, which holds a motored compression's
   pressure 1.1 % low near top dead centre. Mended in commits c5660b6 and
   1ed1a5d.

The RTL is that of commit 1ed1a5d, unchanged since. On it, in both
revisions, the bench, mutants and coverage through sign-off, the geometry
unit check, the four-state check, the reset skew check and sign-off's
gate-level simulation of the synthesis and tree netlists pass (run 018).
The diesel reads 55.9 % utilization at floorplan in the base outline.

Layouts of this RTL (run 021, `runs/021-layouts-from-synthesis.rst`):
- **Base: signed off.** Laid out from synthesis to the end with the flow of
  commit eb88be7, and signed off at commit b25870e (eb88be7 with its views
  under `views/base`): `make signoff REVISION=base` passed every step,
  SIGNOFF PASS with 30 checks passed (not applicable: frozen, levels,
  faults, record), setup +0.128 ns and hold +0.037 ns, the floorplan check
  on the final layout, the four-state, reset skew and scan shift checks.
  That commit rebuilds it: the main line changed the clock-driver step
  (337711a) and the route stage's judging (4155aef) after it, so a base
  built from the head of the main line runs again from global routing and
  is not the signed-off layout. A release of the base alone is not made:
  both revisions ship in one outline with one pin placement.
- **Diesel: not finished.** Its layout of this RTL reached detailed
  routing with the flow of commit 4155aef (0 routing violations; before
  repair, setup -0.647 ns and hold -0.207 ns at slow, flow's figures).
  Its last finished and signed-off layout is run 013's (RTL before the
  mends, commit ead4498), which is what `views/diesel` and release 1.1
  hold.

The route ECO is a stage of the flow (`flow/scripts/route_eco.tcl`). The
repository holds no ECO or metal-change script or patch outside the flow,
so there is none to keep for an older layout.

The table gives each target's latest figure and the run that made it.
Runs 013 and 014 used the RTL before the mends, runs 018 to 021 the RTL of
commit 1ed1a5d. Flows: run 013 aad798e, run 018 a4856c9, run 021 eb88be7
(base) and 4155aef (diesel from the tree on). `signoff/pending` lists what
stays open on this line.

| Target (specification) | Latest measure | Status |
|---|---|---|
| 128 cycles per crank step, sustained | 128 in both revisions (sign-off `bench`; base run 021, diesel run 018) | met |
| Bit-exact against the reference model | bench: 0 mismatches in both revisions (run 018); `gatesim` 24 of 24 on the base's synthesis and final netlists (run 021) and on the diesel's synthesis and tree netlists (run 018); diesel final netlist not yet made | met (base); open (diesel final) |
| Fixed point against floating point over an engine cycle | pressure within 1 % at every step (`model/float_check.py`, run 018): base worst -0.656 % motored, -0.642 % fired; diesel -0.710 % | met |
| Zone masses moved every sub-step | growing zone within 3.8 % of the exact release at a doubling step | met |
| First step of a run | within 0.03 % of a run passing the same angle | met |
| A reset at any moment leaves only complete accesses | reset skew check: RESET PASS on the base (run 021) and 460 trials, 0 failures in each revision (run 018); fails on the RTL before the mends | met (RTL, base layout); release 1.1 holds the fault |
| Mutants: 26 of 30, 14 of 20 in control | base 28 of 30 and 19 of 20 (run 021); diesel the same (run 018); survivors in `tb/README.rst` | met |
| Coverage: 90 % of lines and branches | base 98.47 % and 97.09 % (run 021); diesel 98.40 % and 96.89 % (run 018) | met |
| Core clock 8.51 ns at slow, 1.08 V, 125 C, 5 % OCV | base signed off (run 021): setup +0.128 ns in `func`, +0.176 ns in `shift` at slow; diesel: no finished layout | met (base); open (diesel) |
| Hold at every corner | base signed off (run 021): +0.037 ns at fast, +0.086 ns at typical, +0.113 ns at slow; diesel: no finished layout | met (base); open (diesel) |
| Recovery and removal of the resets | base signed off (run 021), both modes | met (base); open (diesel) |
| Clock tree: fanout 8, SRAM clocks early, clock slew 150 ps at typical | base signed off (run 021): clock slew 103 ps at typical, port skew 0.180 ns at slow, spread at the flops 0.569 ns at slow, SRAM clocks 1.208 ns ahead of the flops at slow | met (base); open (diesel) |
| About 150,000 cells, corrected at RTL freeze (ceiling 300,000) | base 152,463 logic cells (run 021), diesel 165,214 synthesized (run 018) | met |
| Die at most 6,443,300 um2, both revisions | 4,721.76 x 1,364.58 um, 6,443,219 um2, fixed in the flow | met |
| Outline about 3.5:1 at 50 % utilization | core 4,701.6 x 1,341.9 um; base 51.1 % at floorplan (run 021) | met |
| Diesel near 54 % in the base outline | 55.9 % at floorplan (run 018), under the floorplan check's 56 % | met at floorplan; final layout open |
| Ten SRAMs in three rows, pins facing the bands | base: sign-off `macros` and the floorplan check on the final layout pass (run 021); diesel: floorplan check after legalization (runs 018 to 021) | met (base); open (diesel) |
| Pins: inputs north, results south, register port and scan west; one pin placement for both revisions | both revisions draw their 235 signal pins from the committed pin map before placement; run 021's base abstract equals release 1.1's base `cte.lef`; `doc/outline_pins.rst` is of run 013 | open (comparison on this RTL) |
| Metal2 to Metal5 for signals, grid on Metal5 and TopMetal1, nothing on TopMetal2 | base: sign-off `routing` and the floorplan check pass (run 021) | met (base); open (diesel) |
| Band density at most about 65 % | base final (run 021): bands 56.6 % and 56.2 %, west part 64.2 %; diesel after legalization 59.5 %, 59.9 %, west part 61.8 % (runs 020, 021); run 013's final diesel west part 70.0 % | met (base); open (diesel final) |
| Scan chains shift | 8 chains, every flop: SCAN PASS on run 021's final base netlist; the check fails on a cut chain | met (base); open (diesel) |
| Static IR drop 3 % per rail | base (run 021): 0.114 % | met (base); open (diesel) |
| Antennas | sign-off `antenna` passes on run 021's base | met (base); open (diesel) |
| Slew and capacitance limits | base signed off (run 021): `electrical` passes, none over | met (base); open (diesel) |
| DRC and LVS | base (run 021): 0 errors on the kit's main rules, LVS passes; density and extra rules below | met (base, main rules); open |
| Sign-off (`signoff run signoff/cte.toml`) | base: SIGNOFF PASS, 30 passed (run 021, commit b25870e); diesel: not reached on this RTL | met (base); open (diesel) |
| Hand-off views | `views/base` from run 021 (every check of `make views` passes); `views/diesel` run 013's, of the RTL before the mends | met (base); open (diesel) |

`runs/signoff.csv` holds the base's figures from run 021's sign-off and
the diesel's from run 013.

Closed: specification, interface and review tables for both revisions
(`doc/`), reference model and bench cases for both, RTL of every unit at
full size (diesel behind `CTE_DIESEL`) with the three mends and their
tests, self-checking bench with mutant and coverage checks, reset skew and
scan shift checks, constraints for both modes, flow to GDS with its
floorplan check and repairs, IR-drop feed points, CI with the function
checks of both revisions; releases 1.0 and 1.1 (RTL before the mends).

Open:
- The diesel's layout of this RTL: route stage, route ECO, finish, views
  and `make signoff REVISION=diesel` (sign-off with the gate-level
  simulation of its final netlist, the floorplan check on the final
  layout, four-state, reset skew and scan shift); then the outline and pin
  comparison (`doc/outline_pins.rst`) and a release of both revisions.
  Until then integration has only release 1.1, with the three faults
  above. The stage hashes hold the input files' paths and the thread
  count, so a layout is taken up in the worktree path and at the
  `NUM_CORES` that began it: a stopped route stage by `make route-resume`,
  a stopped route ECO after its last written round, a stopped global-route
  stage at its repair (`CTE_GRT_RESUME=1`).
- The diesel's hold once routed: with the flow of eb88be7, run 021 read
  -0.864 ns at slow after detailed routing, which the route stage's repair
  met in its first round. With the repeater of commit 337711a the diesel
  read -0.002 ns at slow and -0.034 ns at fast after the repair at global
  routing (against -0.300 and -0.246 ns), and after detailed routing
  -0.207 ns at slow and -0.120 ns at fast on 29 endpoints, with setup
  -0.647 ns on 247 endpoints against the flow's constraints (run 021),
  before the route stage's repair.
- `flow/scripts/buffer_net.tcl` inserts buffers at global routing by
  database edits, because the resizer's `insert_buffer` crashed in a trial
  on a small block of the platform; the route ECO still uses
  `insert_buffer`, which added 17 buffers on run 020's base without a
  fault.
- The diesel's final west part density: run 013's read 70.0 % against
  the floorplan check's 65 % (run 021's base: 64.2 %).
- The route stage's own repair judges without the wires of cells that the
  resizer cloned into the top module under a hierarchical name; the route
  ECO renames them first (commit 3ea5079). No layout of this RTL has had
  such a clone yet.
- The base's routed clock spread: 0.569 ns at slow in run 021, within
  sign-off's checks but above the 0.4 ns aimed at.
- The reset skew check finds the address fault of the old RTL in only 1 to
  3 of the 24 trials of its scenario b per seed, and mixes the inputs of
  the SRAM wrappers' flops only, not of flops without reset further back.
- The kit's density rules: without fill they fail (run 015); with `make
  fill` (run 016, old RTL) only TM2.c fails on the base, which falls to
  the chip. Sign-off reads the unfilled GDS with `density = false`. Not
  run: sign-off's main rules and LVS on the filled GDS, the diesel's fill,
  the fill's effect on timing, TopMetal1 obstructions in the LEF.
- The kit's extra DRC rules: sign-off leaves them out at this size. In run
  015 five of their six decks found nothing on the base; the sixth (179
  rules from NW.a on) has not been judged.
- A stricter copy of the kit's antenna deck marks three nets in run 013's
  base layout: ratios 246.2, 214.4 and 200.06 against 200, two at gates
  inside SRAM outlines (run 014). Sign-off's `antenna` check passes them;
  the 246.2 mark is above the 220 that 'signoff help closing' allows this
  deck to read. Not run on any layout of this RTL.
- The main line's flow after eb88be7 (337711a, 4155aef) has not yet made
  a finished layout: the base signed off in run 021 is rebuilt at commit
  b25870e.

## Testing

The test command, which `.ci/run` calls, is:

    make ci

It runs, in this order:

| Step | Base | Diesel |
|---|---|---|
| Model's floating-point check (`model/float_check.py`) | both revisions' cases, in one run | |
| Geometry unit check and its fault test (`make geometry-check`, `make geometry-check-fault`) | the unit, which both revisions share | |
| Four-state check (`scripts/xcheck.sh`) | yes | no |
| Reset skew check (`scripts/reset_skew.sh`) | yes | no |
| `signoff run --only lock,design,bench,mutants,coverage` (`make function-revisions`) | `signoff/cte.toml` | `signoff/cte-diesel.toml` |
| Flow through placement (`make place`) | yes | no |
| `signoff run --early` on the placed database | yes | no |
| Floorplan check's own test, on a database with one SRAM turned away from its band | yes | no |

A failure of either revision's function checks fails the run, after both
have run. The diesel's four-state and reset skew checks and its layout
are checked only by `make signoff REVISION=diesel`, outside CI.

Before the diesel's function checks were added, `make ci` passed on a clean
checkout of commit 46758f2 with an empty `HOME` in 26 minutes at 8 threads
with the machine otherwise idle (31 minutes on e474f76 beside a diesel sign-off, 36 minutes
on 4c1a8e1 beside a detailed route at 8 threads, 52 minutes on 224aa32 at a
lower priority beside two detailed routes of 8 and 6 threads), about
half of it in timing-driven global placement. The diesel's function checks
add about 8 minutes at 8 threads (7 min 42 s on commit 19a42ae, beside
other work). With them, `.ci/run` passed on a clean clone of commit c47e843
with only `PATH` and an empty `HOME` set in 89 minutes, at lower priority
beside both revisions' layout runs (8 and 6 threads) and a gate-level
simulation. The flow itself fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, and checks the placed design against the floorplan and
scan targets (`scripts/check_floorplan.tcl`).

Other targets: `make bench` (the bench on the RTL, outside sign-off),
`make cases` (regenerate `tests/cases/` from the model), `make synth`,
`make floorplan`, `make place`, `make placed-timing` (a setup repair probe on
the placed design, about 25 minutes), `make scan-shift` and
`make scan-shift-fault` (the scan shift check on a flow database, `SCAN_DB`),
`make power-sources` (the IR-drop feed points from the final database,
written to `signoff/cte.sources.toml`), `make views REVISION=NAME` (GDS,
LEF, netlist, Liberty and SPEF at the slow, typical and fast corners and a
standalone SDC per mode, in `build/views/NAME/`, with their checks; on run
007's database the GDS was 251 MB, the netlist 49 MB and each SPEF 210 MB),
`make view-faults` (each view check on its planted fault), `make
outline-pins` (the outline and pin comparison of the two revisions, written
to `doc/outline_pins.rst`), `make pin-map` (the base's pins from its
final database, written to `flow/constraints/pin_map.tcl`, which both
revisions' route ECO moves their pins to), `make fill REVISION=NAME` (metal
fill of the final layout, written to `6_final_fill.gds`; about 33 minutes on
one core and 10.7 GB, run 016; sign-off does not read it yet) and `make
fill-fault` (the merge of the fill stops on a fill file that is the layout
itself), `make route-resume REVISION=NAME CTE_ROUTE_RESUME=N` (takes up
a route stage that was stopped in its repair rounds from the database that
it saved after round N, 0 for the one before any repair: the rounds left
run in a session of their own, or none with `CTE_ROUTE_RESUME_REPAIR=0`;
the stage is then stamped as done, so that `make` goes on with the route
ECO; run 017) and
`make signoff`, which rebuilds the revision to GDS, builds its views, runs
`signoff` in full and the project's own checks (outside CI;
`SIGNOFF_JOBS` sets sign-off's cores, 8 by default). In run 021,
`make power-sources views REVISION=base NUM_CORES=10` built the base from an
empty build folder to its final layout in about 3 h 40 min (1 h 45 min of
it in the route stage and 1 h 3 min in the route ECO), beside a diesel
build at 5 threads, and `make signoff` then ran sign-off with
`SIGNOFF_JOBS=6` in 2,489 s. Keep
`NUM_CORES` the same for every target on one build: the stages after
sizing hash the thread count, so another count reruns the flow from the
floorplan (`make views` takes `CTE_VIEW_THREADS` for its own tools).
The hashes also hold each input file's path, so a checkout at another
path reruns the flow from synthesis. A
flow run beside a sign-off run needs about 25 GB of the machine's memory
between them; in run 009 a third job took the diesel's router over the
47 GB and the kernel stopped it, and in run 011 two sign-off runs side by
side with a router session were stopped the same way. Run one sign-off at a
time. Build results go to
`build/`.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`),
Verilator, Icarus Verilog, KLayout (the `klayout` command for `make fill`,
and its Python module, `PYTHON_EXE`), Python 3
with NumPy, and the IHP SG13G2 kit (`PDK_ROOT`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `cte_top` at the top |
| `tb/` | top-level bench (`cte_tb`), the four-state, reset skew and scan shift benches |
| `model/` | bit-accurate reference model, table generator, floating-point check, case generator |
| `tests/cases/` | bench cases generated by `model/gen_cases.py` |
| `flow/` | ORFS configuration, constraints by mode, Tcl hooks; `revision_diesel.mk` holds the settings in which the diesel departs from the shared flow |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `designs/` | design description of each revision for sign-off |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks and helpers |
