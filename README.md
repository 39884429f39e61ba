# Templemore-CTE

Templemore-CTE is the two-zone cylinder thermodynamics engine of an engine
hardware-in-the-loop ASIC. On every 0.1-degree crank step it integrates the
mass and energy balance of the unburned and burned zones of sixteen cylinders
in eight sub-steps, in two lanes of eight cylinders, and delivers each
cylinder's pressure, mean gas temperature and indicated torque. It is one flat
hardened block in IHP SG13G2 with ten single-port SRAMs, a 117.5 MHz core
clock and a 50 MHz register port, built with OpenROAD-flow-scripts and the
project's own Tcl hooks.

![Routed base revision, run 010: SRAMs orange, integrators dark blue, burn-rate units green, wall-heat units yellow-green, result FIFO red](runs/img/base-route-10.png)

![Routed diesel revision, run 011, same colours](runs/img/diesel-route-11.png)

## Status

Run 011 (`runs/011-route-eco.rst`) added a route ECO stage (`route-eco`,
between the route stage and the finish): on the extracted routed database it
gives the drivers behind each setup, slew and capacitance miss a stronger
cell or a buffer, decided on the extracted wires, and routes only their
nets again. Run 010's misses came from read-multiplexer gates of the
register file driving nets routed round SRAMs, which the resizer had judged
from placement.

The diesel revision (flow of commit ac22231) was signed off with
`make signoff REVISION=diesel`: SIGNOFF FAIL with 27 checks passing
(setup +0.203 ns and hold +0.030 ns in the functional mode, electrical,
routing, DRC, LVS, IR drop and antennas all pass) and four failing: its pins
are not placed as the base's (`frozen`, 215 of 237 pins), recovery in the
shift mode misses by 0.877 ns at 333 endpoints behind `rst_n`'s test
bypass (`slack`), 2 clock pins reach 311 ps of slew at typical (`clocks`),
and its views were committed only after the run (`rebuilt`, which passes
now). The base revision was last signed off in run 009 (SIGNOFF FAIL);
run 011's route ECO took its flow figure from -0.511 to -0.165 ns after a
first round, and its second round stopped with EST-0104 in the resizer, so
the base has no new final layout yet.
The base RTL is frozen at commit 0b5d428. Figures below name their run;
this page describes the tree of the commit that adds it.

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
| Core clock 8.51 ns at slow, 1.08 V, 125 C, 5 % OCV | diesel, run 011, signed off: setup +0.203 ns in `func` at slow, but recovery in the shift mode -0.877 ns at 333 endpoints (`rst_n` through the test bypass); base, run 009, signed off: -0.136 ns at 4 endpoints; base run 011 after one ECO round, flow: -0.165 ns at 4 | missed |
| Hold at every corner | diesel, run 011, signed off: met in both modes at every corner (+0.030 ns at fast); base, run 009: met | met |
| Recovery and removal of the resets | base run 009: met in both modes; diesel run 011: shift-mode recovery misses by 0.877 ns at slow | missed (diesel) |
| Clock tree: fanout 8, SRAM clocks early, clock slew 150 ps at typical | diesel, run 011: spread 0.67 ns at the flops (slow, routed), SRAM lead 1.21 ns, clock slew 311 ps at 2 of 24,270 pins (sign-off `clocks` fails); base, run 009: `clocks` passes, spread 1.28 ns | open |
| About 150,000 cells, corrected at RTL freeze (ceiling 300,000) | 152,046 cells synthesized, 202,044 in the final layout with scan, tree and repair (run 009) | met |
| Die at most 6,443,300 um2, both revisions | 4,721.76 x 1,364.58 um, 6,443,219 um2, fixed in the flow | met |
| Outline about 3.5:1 at 50 % utilization | core 4,701.6 x 1,341.9 um, 50.9 % (run 009) | met |
| Diesel near 54 % in the base outline | 55.6 % at floorplan; run 011 final layout 217,922 cells, sign-off utilisation 70.3 % of the core; the west part reaches 70.0 % density in the final layout (limit 65 %, floorplan check) | open |
| Ten SRAMs in three rows, pins facing the bands | placed and checked; sign-off `macros` passes (run 009) | met |
| Pins: inputs north, results south, register port and scan west; one pin placement for both revisions | sides placed and checked in both; but the diesel's pins sit elsewhere on their sides (215 of 237, `doc/outline_pins.rst`, sign-off `frozen`, run 011) | open |
| Metal2 to Metal5 for signals, grid on Metal5 and TopMetal1, nothing on TopMetal2 | diesel, run 011: these layers, sign-off `routing` passes; base, run 009: `routing` failed on 28,386 minimum-area errors (patches dropped by that run's extraction), base not checked since | diesel met, base open |
| Band density at most about 65 % | run 009: base lane bands 51.6 % and 50.9 %, west part 57.5 % at placement; final layouts: base (run 010) 63.9 % west, diesel (run 011) 70.0 % west | missed (diesel) |
| Scan chains shift | 8 chains, 21,852 of 21,852 flops, shift on the final netlist of run 009 (`scripts/scan_shift.sh`, SCAN PASS); the check fails on a cut chain (`make scan-shift-fault`) | met |
| Static IR drop 3 % per rail, fed where the chip's TopMetal2 straps cross | diesel run 011: 0.11 %; base run 009: `ir` passes | met |
| Antennas | sign-off `antenna` passes (base run 009, diesel run 011) | met |
| Slew and capacitance limits | diesel, run 011, signed off: none over (`electrical` 19 of 19); base, run 009: 30 slew and 23 capacitance pins at slow; base run 011 after one ECO round: 0 and 0 (flow) | diesel met, base open |
| DRC and LVS | diesel, run 011: 0 DRC errors on the kit's main rules (extra rules and density not run), LVS passes; base, run 009: 13 Metal2 errors, LVS passes | diesel met, base open |
| Sign-off (`signoff run signoff/cte.toml`) | diesel, run 011: SIGNOFF FAIL, 27 passed, failed frozen, slack, clocks, rebuilt; base, run 009: SIGNOFF FAIL | open |
| Hand-off views | diesel: LEF, Liberty at three corners and SDC per mode from run 011 under `views/diesel/`, every check of `make views` passing; base: run 009's under `views/base/`, older than its layout | diesel built, base stale |

The base's sign-off figures come from run 009 (flow of commits 294dd5e and
ed0c24c from an empty build folder, `make signoff` on the same tree); the
diesel's from run 011 (`make signoff REVISION=diesel NUM_CORES=6`, started
on commit ac22231; the sign-off configuration and RTL are unchanged since). `signoff/pending`
lists the misses of each revision, with their figures.

Closed: specification, interface and review tables for both revisions
(`doc/`), reference model and bench cases for both, RTL of every unit at
full size (base frozen, diesel behind `CTE_DIESEL` with the base netlist
unchanged), self-checking bench with mutant and coverage checks, reset skew
and scan shift checks, constraints for both modes, flow to GDS with its
floorplan check and its repairs after the tree, on the global routes, on the
routed database and the route ECO, IR-drop feed points, CI; on the diesel's
layout: functional setup and hold, electrical limits, routing, DRC, LVS,
antennas, IR drop, the rtl and equivalence checks, and its views with their
checks.

Open: the diesel's pin placement (it must take the base's, a rerun from
placement), recovery in the shift mode (the repairs judge only the
functional mode), clock slew at 2 diesel clock pins, the diesel's west part
density (70.0 %), the base's closure (setup after its route ECO, then its
sign-off, views and routing and DRC checks), the base's routed clock spread
(1.32 ns in run 010), and release 1.0, whose notes (`doc/release-notes.rst`)
list what it waits for.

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
47 GB and the kernel stopped it, and in run 011 two sign-off runs side by
side with a router session were stopped the same way. Run one sign-off at a
time. Build results go to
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
