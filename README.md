# Templemore-CTE

Templemore-CTE is the two-zone cylinder thermodynamics engine of an engine
hardware-in-the-loop ASIC. On every 0.1-degree crank step it integrates the
mass and energy balance of the unburned and burned zones of sixteen cylinders
in eight sub-steps, in two lanes of eight cylinders, and delivers each
cylinder's pressure, mean gas temperature and indicated torque. It is one flat
hardened block in IHP SG13G2 with ten single-port SRAMs, a 117.5 MHz core
clock and a 50 MHz register port, built with OpenROAD-flow-scripts and the
project's own Tcl hooks.

![Finished base revision of this RTL after its route ECO, run 018 (sign-off fails by 0.003 ns of setup): SRAMs orange, integrators dark blue, geometry units light blue, burn-rate units green, wall-heat units yellow-green, result FIFO red](runs/img/base-final-18.png)

![Diesel revision of this RTL at global routing, run 020, same colours](runs/img/diesel-grt-20.png)

## Status

The RTL of both revisions was mended after release 1.1, in three places
(`runs/017-rtl-mends.rst`):
- a combustion event is armed again when a halt cancels the step in which
  its burn was to start (pilot events and the priming step too);
- every multiplexer in front of an SRAM input is steered by flops without
  reset, so that a core reset can only cancel a memory access;
- the geometry unit interpolates the volume derivative inside its table
  row, from a second read of the geometry table.

The first form of the interpolation had a product of its own and took the
diesel to 56.6 % utilization at floorplan, over the floorplan check's 56 %
(run 017). One 19 by 10 product now serves the reciprocal volume and the
volume derivative on alternate cycles, and the derivative is taken at the
step's resolution (`runs/018-shared-product.rst`, RTL of commit 1ed1a5d).
The diesel reads 55.9 % and the base 51.1 % at floorplan, and the floorplan
check after placement passes in both (run 018).

The specification, the interface, the model and the cases say the same. On
this RTL these pass in both revisions (run 018): the bench, mutants and
coverage through sign-off, the geometry unit check, the four-state check
and the reset skew check. Sign-off's gate-level simulation of the synthesis
netlist and of the netlist after the clock tree also passes, 24 of 24 runs
in each revision.

Release 1.1 (`doc/release-notes.rst`), its layouts (run 013), the views
under `views/` and every sign-off figure below that names run 013 or 017
come from earlier RTL: run 013 from the RTL before the mends, run 017 from
the first form of the interpolation (RTL of commit d51645f). They no longer
match the RTL, so neither revision is signed off on this commit, and those
rows are open until new layouts are signed off. Run 017's base was signed
off with SIGNOFF FAIL: setup -0.068 ns on 2 clock-gate enables, one SRAM
output at 64.79 fF against 64 fF, and the committed views.

Run 018 lays both revisions out anew from this RTL, the base at 8 threads
and the diesel at 6. The base went through its route stage, its route ECO
(pins moved to the committed pin map, SRAM outputs over 0.056 pF
buffered) and finish. Its sign-off fails on one item: setup in `func` at
slow, -0.003 ns on 1 of 45,001 endpoints. The path runs through two delay
cells that the route ECO's slew and capacitance repair had taken as fanout
buffers, since it keeps only the two smallest buffers out. `flow/route_eco.mk`
now keeps the delay cells out of that repair too; no layout has run that
yet. The other 29 sign-off checks passed, gate-level simulation of the
final netlist among them, and so did `make signoff`'s own steps
(`runs/018-shared-product.rst`).

The diesel's route stage of run 018 ended at setup -0.590 ns on 3
endpoints of the register port's table read (flow's figures). Its route
ECO's first round buffered 221 clock sinks and read -0.855 ns on 54
endpoints. Run 018's layouts were not kept: their build folders did not
survive into the next session.

Run 019 (`runs/019-pins-from-map.rst`) laid both revisions out again from
synthesis, on the same RTL, with the pins drawn from the committed pin map
before placement (commit 156a86e) and clock-tree buffers over 0.19 ns made
stronger at global routing (commit 9381a6d). Its layouts stopped in their
route stages and were not kept.

Run 020 (`runs/020-drivers-at-global-routing.rst`) lays both revisions
out again from synthesis with the flow of commit 5d9e160, which adds, at
global routing: stronger drivers for stages over 0.6 ns of slew on paths
under 0.3 ns after the repair (`flow/scripts/grt_drivers.tcl`), the routed
repair's slew and capacitance margins and a hold margin of 0.1 ns in the
repair, and a split of any clock buffer that stays over 0.19 ns at its
largest size; the route stage now repairs antennas once, after its last
round. The base's register-port read path that lost 1.6 ns between global
routing and extraction in run 019 now reads met: after detailed routing,
extracted, the base missed setup by 0.018 ns on 1 endpoint and met hold,
and after its route stage's first repair round met setup and hold at both
corners in the functional mode, with 3 capacitance misses. Its route ECO,
which judges with the test controls free, found -0.353 ns on 85 endpoints
and is in its first round at this commit. The diesel met setup at global
routing and read hold -0.300 ns at slow (run 019: -0.603 ns); once routed
and extracted it read setup -0.569 ns on 83 endpoints and hold -0.864 ns
at slow, and is in its route stage's repair. The flow's figures below are
the last each layout reached.

Metal fill: `make fill` (run 016) writes `6_final_fill.gds`, the final GDS
with the fill cells of `flow/scripts/metal_fill.drc` in its top cell (the
database and the parasitics hold none). On run 013's base layout,
sign-off's density deck, run with `[decks] density = true` on a copy of its
configuration, then fails only TM2.c, the TopMetal2 minimum that only the
chip can meet (Metal2 35.25 %, the closest to its 35 % minimum). Sign-off
itself reads the unfilled GDS and keeps `density = false`, since TM2.c
would fail it on a rule that only the chip can meet.

Figures below name their run. Runs up to 016 used the RTL before the
mends, run 017 the RTL of commit d51645f, and runs 018 and 019 the RTL of
commit 1ed1a5d; the flow of run 013 is commit aad798e, that of run 018
a4856c9, that of run 019 156a86e (base) and 9381a6d (diesel), and that of
run 020 5d9e160.

| Target (specification) | Measured | Status |
|---|---|---|
| 128 cycles per crank step, sustained | 128 in both revisions (bench run `workload`; sign-off `bench`, run 018) | met |
| Bit-exact against the reference model | bench: base 12 of 12 runs pass, diesel 12 of 12 (15 tests), 0 mismatches (run 018); sign-off `gatesim` on the synthesis netlist and the netlist after the clock tree: base 24 of 24 and diesel 24 of 24 (run 018); on the base's final netlists of run 018 with the synthesis netlist: 24 of 24 | met (RTL, synthesis and tree netlists, base final); diesel final open |
| Fixed point against floating point over an engine cycle | pressure at every step of the cycle within 1 % (`model/float_check.py`, run 018): base worst -0.656 % motored and -0.642 % fired, both at phi 1299, peak pressure -0.133 %, peak temperatures within 0.06 %; diesel pilot-and-main cycle worst -0.710 % at phi 1299, peak pressure -0.160 %, peak temperatures within 0.07 %, each burned fraction within 0.1 % | met |
| Zone masses moved every sub-step | growing zone within 3.8 % of the exact release at a doubling step (44 % before) | met |
| First step of a run | within 0.03 % of a run passing the same angle (3.7 % before the priming step) | met |
| A reset at any moment leaves only complete accesses | reset skew check with the SRAM input flops taking their old or new input at a reset edge: 460 trials and 0 failures in each revision (run 018, `scripts/reset_skew.sh`); the same check failed on the RTL before the mends | met |
| Mutants: 26 of 30, 14 of 20 in control | run 018: 28 of 30 and 19 of 20 in each revision; the 3 survivors change no port and are listed in `tb/README.rst` | met |
| Coverage: 90 % of lines and branches | run 018: base 98.47 % lines, 97.09 % branches; diesel 98.40 % and 96.89 % | met |
| Core clock 8.51 ns at slow, 1.08 V, 125 C, 5 % OCV | run 020 (flow's figures): base after its route stage met in the functional mode, and -0.353 ns on 85 endpoints with the test controls free at the start of its route ECO; diesel after detailed routing, extracted, -0.569 ns on 83 endpoints. Run 019: base after detailed routing -1.683 ns on 27 endpoints. Run 018, base signed off: -0.003 ns in `func` on 1 endpoint (`u_regfile/param_wdata[24]` to `lanes[1].u_lane/u_state_unburned.wdata_q[56]`, through two delay cells used as fanout buffers); diesel after its route stage -0.590 ns on 3 endpoints and after route ECO round 1 -0.855 ns on 54 (flow's figures). Run 017 (RTL of d51645f), base signed off: -0.068 ns in `func` on 2 clock-gate enables. Run 013 (old RTL), signed off: base +0.135 ns, diesel +0.223 ns | open |
| Hold at every corner | run 020 (flow's figures): base met at both corners after detailed routing and after its route stage; diesel after repair at global routing -0.300 ns at slow on 40 endpoints (run 019: -0.603 ns), after detailed routing, extracted, -0.864 ns at slow and -0.484 ns at fast (141). Run 018: base met at every corner in sign-off; diesel after route ECO round 1 -0.021 ns on 3 endpoints at slow (flow's figure). Run 017's base, signed off: +0.146, +0.095 and +0.037 ns at slow, typical and fast. Run 013: base +0.023 ns, diesel +0.031 ns at fast | open |
| Recovery and removal of the resets | run 018's base, signed off: met in both modes (recovery +2.368 ns in `func` and +0.238 ns in `shift` at slow, removal +0.250 ns at fast). Run 017's base: met in both modes. Run 013: met in both revisions | open |
| Clock tree: fanout 8, SRAM clocks early, clock slew 150 ps at typical | runs 019 and 020 after the tree (placement estimate, slow): base spread at the flops 0.433 ns, SRAM lead 1.048 ns; diesel 0.808 ns and 0.983 ns. Run 020 at global routing: the base's one clock buffer over 0.19 ns split; the diesel's 129 made stronger, 1 split, and 2 that drive one sink each stay over (`clkbuf_3_5_0_clk_regs` 0.478 ns, `sram_clkbuf_3_0` 0.192 ns). Run 018, base routed (`6_clock_report.txt`, slow): spread at the flops 0.559 ns, SRAM clocks lead the flops by 1.233 ns; diesel after the tree (placement estimate): spread 1.107 ns, SRAM lead 1.058 ns. Run 018's base, signed off: clock slew 91 ps at typical, port skew 0.159 ns at slow. Run 017's base, signed off: clock slew 105 ps at typical, port skew 0.135 ns. Run 013: diesel clock slew 122 ps | open |
| About 150,000 cells, corrected at RTL freeze (ceiling 300,000) | run 018: base 152,492 cells synthesized, diesel 165,214; run 017's final base layout 206,347 | met |
| Die at most 6,443,300 um2, both revisions | 4,721.76 x 1,364.58 um, 6,443,219 um2, fixed in the flow | met |
| Outline about 3.5:1 at 50 % utilization | core 4,701.6 x 1,341.9 um; base 51.1 % at floorplan (run 018) | met |
| Diesel near 54 % in the base outline | 55.9 % at floorplan (run 018; 56.6 % in run 017, 55.6 % before the mends), under the floorplan check's 56 % | met |
| Ten SRAMs in three rows, pins facing the bands | placed and checked in both (run 018 floorplan check); sign-off `macros` not yet run on run 018's layouts | met (placement); sign-off open |
| Pins: inputs north, results south, register port and scan west; one pin placement for both revisions | runs 019 and 020: both revisions draw their 235 signal pins from the committed pin map of release 1.1 before placement, and the floorplan check passes their sides; run 020's base route ECO found all 235 on the map; in run 018 the route ECO moved both revisions' pins to that map, and run 018's final base abstract equals release 1.1's base `cte.lef`; the diesel's is not yet written; the diesel's 237 pins equal the base's in run 013 (sign-off `frozen` and `doc/outline_pins.rst`) | open (met in run 013) |
| Metal2 to Metal5 for signals, grid on Metal5 and TopMetal1, nothing on TopMetal2 | run 018 floorplan check passes in both (routing layers, grid, nothing on TopMetal2); sign-off `routing` on run 017's base and run 013's both | open (routing not yet done) |
| Band density at most about 65 % | runs 019 and 020 after legalization: base bands 52.0 % and 51.4 %, west part 57.9 %; diesel bands 59.5 % and 59.9 %, west part 61.8 %. Run 018's final base (floorplan check on `6_final.odb`): bands 56.4 % and 55.9 %, west part 64.0 %, passes. Run 018 after legalization: base bands 51.8 % and 51.3 %, west part 57.9 %; diesel 59.7 %, 60.5 % and 61.6 %. Run 017's final base: west part 65.0 %, which failed the floorplan check's 65 %; run 013's diesel: 70.0 % west | open (final layouts) |
| Scan chains shift | 8 chains, every flop, shift on run 018's final base netlist and on the final netlists of run 013 (`scripts/scan_shift.sh`, SCAN PASS); the check fails on a cut chain (`make scan-shift-fault`) | open (met in run 013) |
| Static IR drop 3 % per rail, fed where the chip's TopMetal2 straps cross | run 018's base: VSS 0.113 %, VDD 0.067 %. Run 017's base: VSS 0.084 %, VDD 0.072 %. Run 013: diesel 0.10 % | open |
| Antennas | sign-off `antenna` passes on run 018's and run 017's base and run 013's both | open |
| Slew and capacitance limits | run 018's base, signed off: none over at any corner (worst SRAM output 50.2 fF at typical against 64 fF; worst capacitance at slow 297.7 fF against 300 fF). Run 017's base, signed off: one SRAM output over, `lanes[0].u_lane/u_geometry_table.u_macro/A_DOUT[2]` at 64.79 fF against 64 fF at slow; the route ECO now buffers SRAM outputs from 0.056 pF (commit 072c201, not yet run). Run 013: none over in either revision | open |
| DRC and LVS | run 018's and run 017's base: 0 DRC errors on the kit's main rules, LVS passes (sign-off `drc`, `lvs`). Run 013, both: the same; the kit's density rules fail without fill (run 015) and, with `make fill`, fail only TM2.c on the base (run 016, a copy of sign-off's configuration; not signed off); extra rules not judged | open; density and extra rules open |
| Sign-off (`signoff run signoff/cte.toml`) | run 020: not yet reached in either revision. Run 018's base: SIGNOFF FAIL, 29 checks passed, `slack` failed by 0.003 ns on one setup endpoint; `make signoff`'s own steps (floorplan check, four-state, reset skew, scan shift) pass. Diesel: not yet run. Run 017's base: SIGNOFF FAIL (`slack`, `electrical`, `rebuilt`). Run 013's layouts (old RTL): both SIGNOFF PASS with `--release` | open |
| Hand-off views | both revisions from run 013 under `views/`, of the RTL before the mends; every check of `make views` passed in both with the scripts of ead4498 (run 014) | open |

Run 013's sign-off figures come from its layouts, signed off again in run
014 on the tree of commit ead4498 with `--release` (base SIGNOFF PASS, 31
passed; diesel SIGNOFF PASS, 32 passed), with the flow of aad798e. `make
signoff REVISION=base` from a clean checkout later made the same base
layout and passed (run 015). `runs/signoff.csv` holds the base's figures
from run 018's sign-off (which failed) and the diesel's from run 013.
`signoff/pending` is empty.

Closed: specification, interface and review tables for both revisions
(`doc/`), reference model and bench cases for both, RTL of every unit at
full size (diesel behind `CTE_DIESEL`), the three RTL mends of run 017 with
their tests, the geometry unit's shared interpolation product of run 018
with its check, the diesel's utilization at floorplan, self-checking bench
with mutant and coverage checks, reset skew and scan shift checks,
constraints for both modes, flow to GDS with its floorplan check and its
repairs, IR-drop feed points, CI with the function checks of both
revisions; releases 1.0 and 1.1 (RTL before the mends).

Open:
- Both revisions' layouts of this RTL (run 020): the base's route ECO,
  then finish, views and sign-off; the diesel's route stage, route ECO,
  finish, views and sign-off (`make signoff REVISION=base` and
  `REVISION=diesel`). Then the gate-level simulation of the diesel's
  final netlist, `doc/outline_pins.rst`, the views under `views/` and a
  release of both. Until then the views and release are 1.1's, of the old
  RTL, and hold the three faults that the mends repair. The stage hashes
  hold the input files' paths, so a layout is taken up in the worktree
  path that began it; a stopped route ECO is taken up after its last
  written round whose hash equals the stage's, and a stopped global-route
  stage at its repair (`CTE_GRT_RESUME=1`).
- The diesel's hold after detailed routing (run 020): -0.864 ns at slow on
  141 endpoints, where global routing read -0.300 ns after its repair;
  its route stage's repair is the next step.
- The diesel's `clkbuf_3_5_0_clk_regs` drives one sink at 0.478 ns of
  slew as `sg13g2_buf_16` at global routing (run 020); a split can't
  serve a net of one sink, and no step buffers its wire.
- The flow's `flow/scripts/buffer_net.tcl` puts a buffer in by database
  edits because the resizer's `insert_buffer` crashed in a trial on a
  small block of the platform; the route ECO still uses `insert_buffer`,
  which added 17 buffers on run 020's base without a fault.
- Run 017's base layout (RTL of d51645f) missed sign-off by setup
  -0.068 ns on 2 clock-gate enables, fed from `u_regfile/run_start`, and
  one SRAM output at 64.79 fF over 64 fF. Its final west part read 65.0 %
  against the floorplan check's 65 % (58.5 % after placement; the route
  stage's repair and the route ECO added the rest). Run 018's final base
  met those two (worst SRAM output 50.2 fF at typical) and read 64.0 % in
  its west part, 1 point under the check's limit: the final west part of
  each new layout stays to be checked.
- The diesel's west part density in its final layout: 70.0 % in run 013,
  against 65 %. With a lower target density and smaller gated subtrees
  (run 015) it read 64.3 % after the route stage (run 016, old RTL), and
  61.9 % after placement in run 017.
- The route ECO renames cells and nets that the resizer cloned into the top
  module under a hierarchical name (commit 3ea5079), so that the extracted
  parasitics keep their wires. The base's route ECO of run 017 ran it and
  found no such clone; it has not met one yet (run 016's diesel had four).
  The route stage's own repair still judges without those wires.
- In run 016's diesel route ECO, the flow's setup figure got worse after its
  first round; the paths that sign-off's functional mode failed there ran
  from `u_regfile/table_req[9]` to three clock-gate enables.
- The base's routed clock spread: 1.26 ns in run 013, within sign-off's
  checks but above the 0.4 ns aimed at.
- The reset skew check finds the address fault of the old RTL in only 1 to
  3 of the 24 trials of its scenario b per seed, and mixes the inputs of the
  SRAM wrappers' flops only, not of flops without reset further back.
- The kit's density rules. Without fill they fail (run 015). With `make
  fill` (run 016) they fail only TM2.c on the base, which falls to the
  chip. Still to do: sign-off's main rules and LVS on the filled GDS for
  both revisions, the diesel's fill, the fill's effect on timing, and
  TopMetal1 obstructions in the LEF.
- The kit's extra DRC rules: sign-off leaves them out at this size. In run
  015 five of their six decks found nothing on the base; the sixth (179
  rules from NW.a on) has not been judged.
- Three nets that a stricter copy of the kit's antenna deck marks in run
  013's base layout: ratios 246.2, 214.4 and 200.06 against 200, two of
  them at gates inside SRAM outlines (run 014). Sign-off's `antenna` check
  passes them; the 246.2 mark is above the 220 that 'signoff help closing'
  allows this deck to read.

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
`SIGNOFF_JOBS` sets sign-off's cores, 8 by default). In run 009,
`make finish REVISION=base NUM_CORES=8` rebuilt the base revision from an
empty `build/flow` in about 4 h 32 min (3 h 32 min of it in detailed
routing, its antenna rounds and the routed repair), beside a diesel build
at 6 threads; `make signoff` then ran its sign-off in 57 minutes. Keep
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
