# Templemore-CTE

Templemore-CTE is the two-zone cylinder thermodynamics engine of an engine
hardware-in-the-loop ASIC. On every 0.1-degree crank step it integrates the
mass and energy balance of the unburned and burned zones of sixteen cylinders
in eight sub-steps, in two lanes of eight cylinders, and delivers each
cylinder's pressure, mean gas temperature and indicated torque. It is one flat
hardened block in IHP SG13G2 with ten single-port SRAMs, a 117.5 MHz core
clock and a 50 MHz register port, built with OpenROAD-flow-scripts and the
project's own Tcl hooks.

![Routed base revision, run 009: SRAMs orange, integrators dark blue, burn-rate units green, wall-heat units yellow-green, result FIFO red](runs/img/base-route-9.png)

## Status

Run 010 (`runs/010-routed-repair-from-copies.rst`, flow of commits 4493724,
ffa8388 and c47596e) reran the route stage of both revisions from run 009's
global routes, with a routed repair that extracts written copies of the
database in a process of its own (run 009's extraction in the router's
session had dropped every router patch), and took both revisions to a final
layout. The flow's final report, extracted as sign-off does: base setup
-0.511 ns at 2 endpoints, diesel -0.180 ns at 1, both on the register
file's read multiplexer behind `u_regfile/table_select`; hold met at both
corners; 0 router violations and 0 antenna nets in both. Run 010 has not
been signed off: the sign-off figures in the table below are still run
009's base sign-off (SIGNOFF FAIL), and the diesel has no sign-off, views or
outline and pin comparison yet. The base RTL is frozen at commit 0b5d428.

| Target (specification) | Measured | Status |
|---|---|---|
| 128 cycles per crank step, sustained | 128 in both revisions (bench run `workload`; sign-off `bench`, run 009) | met |
| Bit-exact against the reference model | base 10 of 10 bench runs pass, diesel 12 of 12, 0 mismatches; on the synthesis and final netlists of run 009 (sign-off `gatesim`, 20 of 20) | met |
| Fixed point against floating point over an engine cycle | base: peak pressure -0.022 %, temperatures within 0.17 %; diesel pilot-and-main cycle: peak pressure -0.106 %, temperatures within 0.08 %, each burned fraction within 0.1 % (`model/float_check.py`) | met |
| Zone masses moved every sub-step | growing zone within 3.8 % of the exact release at a doubling step (44 % before) | met |
| First step of a run | within 0.03 % of a run passing the same angle (3.7 % before the priming step) | met |
| A reset at any moment leaves only complete accesses | reset skew check, 460 trials, 0 failures (`scripts/reset_skew.sh`) | met |
| Mutants: 26 of 30, 14 of 20 in control | base 27 of 30 and 18 of 20 (sign-off `mutants`, run 009), diesel 27 of 30 and 18 of 20 (commit 8edb66b) | met |
| Coverage: 90 % of lines and branches | base 98.26 % lines, 96.62 % branches; diesel 98.2 % and 96.43 % | met |
| Core clock 8.51 ns at slow, 1.08 V, 125 C, 5 % OCV | base, run 009, signed off: setup -0.136 ns in `func` at the slow corner, 4 of 44,886 endpoints, TNS -0.45 ns; run 010, flow's final report (not signed off): base -0.511 ns at 2 endpoints, diesel -0.180 ns at 1 (read multiplexer) | missed |
| Hold at every corner | base, run 009, signed off: met in both modes at every corner | met |
| Recovery and removal of the resets | met in both modes at every corner (run 009) | met |
| Clock tree: fanout 8, SRAM clocks early, clock slew 150 ps at typical | base, run 009: sign-off `clocks` passes; SRAM clocks lead the flops by 1.23 ns (slow, routed); flops spread 1.28 ns routed (0.43 ns after the tree with placement parasitics) | slew met, spread open |
| About 150,000 cells, corrected at RTL freeze (ceiling 300,000) | 152,046 cells synthesized, 202,044 in the final layout with scan, tree and repair (run 009) | met |
| Die at most 6,443,300 um2, both revisions | 4,721.76 x 1,364.58 um, 6,443,219 um2, fixed in the flow | met |
| Outline about 3.5:1 at 50 % utilization | core 4,701.6 x 1,341.9 um, 50.9 % (run 009) | met |
| Diesel near 54 % in the base outline | 55.6 % at floorplan; lane bands 55.7 % and 55.8 %, west part 63.2 % after global placement (run 009); final layout of run 010: 217,903 cells, setup -0.180 ns at 1 endpoint in the flow's final report | finished, not signed off |
| Ten SRAMs in three rows, pins facing the bands | placed and checked; sign-off `macros` passes (run 009) | met |
| Pins: inputs north, results south, register port and scan west | placed and checked | met |
| Metal2 to Metal5 for signals, grid on Metal5 and TopMetal1, nothing on TopMetal2 | run 009: these layers, but sign-off `routing` fails on 28,386 minimum-area errors (patches dropped by the repair's extraction), 24 Metal2 spacing errors and 1 notch | open |
| Band density at most about 65 % | run 009: base lane bands 51.6 % and 50.9 %, west part 57.5 %; diesel 55.7 %, 55.8 % and 63.2 % | met at placement |
| Scan chains shift | 8 chains, 21,852 of 21,852 flops, shift on the final netlist of run 009 (`scripts/scan_shift.sh`, SCAN PASS); the check fails on a cut chain (`make scan-shift-fault`) | met |
| Static IR drop 3 % per rail, fed where the chip's TopMetal2 straps cross | sign-off `ir` passes (run 009) | met |
| Antennas | sign-off `antenna` passes (run 009); the router's own check found 0 nets after its last round | met |
| Slew and capacitance limits | run 009, base: 30 pins over the slew limit at slow (worst 3.30 ns against 2.51 ns, read multiplexer), 23 over the capacitance limit at slow (worst 480 fF against 300 fF) | missed |
| DRC and LVS | DRC: 2 Metal2 width (M2.a) and 11 Metal2 spacing (M2.b) errors on the kit's main rules (extra rules left out, density not checked); LVS passes (run 009) | DRC open, LVS met |
| Sign-off (`signoff run signoff/cte.toml`) | run 009, base: the sign-off run ended SIGNOFF FAIL: 22 checks pass; routing and drc fail, slack and electrical are open, and rtl, antenna and clocks failed only because their pending rows had nothing left under them (the rows are now removed) | open |
| Hand-off views | base: LEF, Liberty at three corners and SDC per mode committed under `views/base/` from run 009, with their checks passing; diesel: not built | base built |

The sign-off figures come from run 009: the flow of commits 294dd5e and
ed0c24c from an empty build folder, signed off by `make signoff` on the same
tree (committed with the run record). The bench and coverage figures of the
base revision come from that sign-off run; the diesel's bench, mutant and
coverage figures from `signoff run --only bench,mutants,coverage` on commit
8edb66b, and the model's figures from `make model-check` on the same commit.
`signoff/pending` lists the misses, with their figures.

Closed: specification, interface and review tables for both revisions
(`doc/`), reference model and bench cases for both, RTL of every unit at
full size (base frozen, diesel behind `CTE_DIESEL` with the base netlist
unchanged), self-checking bench with mutant and coverage checks, reset skew
and scan shift checks, constraints for both modes, flow to GDS with its
floorplan check and its repairs after the tree, on the global routes and on
the routed database, IR-drop feed points, the base revision's views with
their checks, CI; on the base revision's layout: hold, antennas, clock slew,
the rtl and equivalence checks, IR drop.

Open: sign-off of run 010's layouts of both revisions (routing, DRC and
electrical are measured only on run 009's base layout), the setup miss on
the register file's read multiplexer (run 010: base -0.511 ns, diesel
-0.180 ns, flow's figures), the routed clock spread (base 1.32 ns), the
diesel's sign-off, views and the outline and pin comparison, and release 1.0, whose notes
(`doc/release-notes.rst`) list what it waits for.

## Testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's floating-point check, the four-state check
(`scripts/xcheck.sh`), the reset skew check (`scripts/reset_skew.sh`),
`signoff run --only lock,design,bench,mutants,coverage`, the
flow through placement (`make place`), `signoff run --early` on the placed
database, and the floorplan check's own test on a database with one SRAM
turned away from its band. On a clean checkout of commit 8edb66b with an
empty `HOME` it passed in 58 minutes at 8 threads while run 008's detailed
route shared the machine (32 minutes alone, on commit fef09fe), about half
of them in timing-driven global placement. The flow itself fails on an unconstrained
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
to `doc/outline_pins.rst`), and
`make signoff`, which rebuilds the revision to GDS, builds its views, runs
`signoff` in full and the project's own checks (outside CI). In run 009,
`make finish REVISION=base NUM_CORES=8` rebuilt the base revision from an
empty `build/flow` in about 4 h 32 min (3 h 32 min of it in detailed
routing, its antenna rounds and the routed repair), beside a diesel build
at 6 threads; `make signoff` then ran its sign-off in 57 minutes. Keep
`NUM_CORES` the same for every target on one build: the stages after
sizing hash the thread count, so another count reruns the flow from the
floorplan (`make views` takes `CTE_VIEW_THREADS` for its own tools). A
flow run beside a sign-off run needs about 25 GB of the machine's memory
between them; in run 009 a third job took the diesel's router over the
47 GB and the kernel stopped it. Build results go to
`build/`.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`),
Verilator, Icarus Verilog, KLayout's Python module (`PYTHON_EXE`), Python 3
with NumPy, and the IHP SG13G2 kit (`PDK_ROOT`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `cte_top` at the top |
| `tb/` | top-level bench (`cte_tb`), the four-state, reset skew and scan shift benches |
| `model/` | bit-accurate reference model, table generator, floating-point check, case generator |
| `tests/cases/` | bench cases generated by `model/gen_cases.py` |
| `flow/` | ORFS configuration, constraints by mode, Tcl hooks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `designs/` | design description of each revision for sign-off |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks and helpers |
