# Templemore-CTE

Templemore-CTE is the two-zone cylinder thermodynamics engine of an engine
hardware-in-the-loop ASIC. On every 0.1-degree crank step it integrates the
mass and energy balance of the unburned and burned zones of sixteen cylinders
in eight sub-steps, in two lanes of eight cylinders, and delivers each
cylinder's pressure, mean gas temperature and indicated torque. It is one flat
hardened block in IHP SG13G2 with ten single-port SRAMs, a 117.5 MHz core
clock and a 50 MHz register port, built with OpenROAD-flow-scripts and the
project's own Tcl hooks.

![Routed base revision, run 013: SRAMs orange, integrators dark blue, burn-rate units green, wall-heat units yellow-green, result FIFO red](runs/img/base-route-13.png)

![Routed diesel revision, run 013, same colours](runs/img/diesel-route-13.png)

## Status

Both revisions are signed off, and release 1.1 is cut
(`doc/release-notes.rst`). The layouts are run 013's
(`runs/013-clock-sinks.rst`): that run reran the route ECO stage of both
revisions with one new rule (commit aad798e), a buffer of its own for each
register whose clock pin passes 0.19 ns of slew at the slow corner, which
took the diesel's worst clock slew at typical from 311 ps to 121.5 ps
(limit 150 ps). Run 014 (`runs/014-views-netlist.rst`) changed no layout:
it writes the hand-off netlist with the antenna diodes that the SPEF files
name, after which every check of `make views` passes in both revisions. On
the tree of commit ead4498, `signoff run signoff/cte-diesel.toml -D
revision=diesel --release` and `signoff run signoff/cte.toml -D
revision=base --release` both end SIGNOFF PASS, with an empty pending
list. The pins of both revisions are equal (sign-off `frozen`, and
`doc/outline_pins.rst`: 237 pins, 0 differences).

One of the project's own checks fails on the diesel: its final layout
places the west part at 70.0 % density (floorplan check, limit 65 %, run
013). `make signoff` runs that check on the final layout, so `make signoff
REVISION=diesel` cannot pass although `signoff run` does; its run in run
014 was stopped for memory before it reached that step.

`make signoff REVISION=base NUM_CORES=8` passed every step from a clean
checkout (commit ba7376a, whose flow files are those of the release) with an
empty build folder, in runs 014 and 015. A session's end stopped the first
attempt during detailed routing; the same command in the same worktree then
kept the finished stages by their hashes and reran the rest. The results:
- the same final DEF and netlist as the cached build, and a GDS that differs
  only in its time stamps;
- SIGNOFF PASS, 30 passed, with `runs/signoff.csv` unchanged;
- the floorplan check (west part 63.9 %), xcheck, reset skew (460 trials),
  scan shift and its fault test all pass.

Run 015 (`runs/015-diesel-density.rst`) rebuilds the diesel from an empty
build folder, with two settings of its own in `flow/revision_diesel.mk`:
- a placement target density of 0.63;
- `sg13g2_buf_4` as the tree's root buffer, which is also the buffer of
  every subtree under a clock gate. Until now these subtrees were built of
  `sg13g2_buf_16`.

The west part reads 64.1 % at global routing, against 69.85 % in run 013.
In run 016 (`runs/016-diesel-final-fill.rst`) the same build ran its route
stage to the end: no routing violation, setup -0.526 ns on one endpoint
after two repair rounds, hold met, and the west part at 64.3 % (lane bands
63.0 % and 63.1 %). Its route ECO then moved its pins to the base's and
buffered 225 clock sinks whose slew passed 0.19 ns. After its first round
the flow's figure is setup -0.456 ns (TNS -82.5 ns, 448 endpoints), worse
than before it; in the functional mode as sign-off constrains it, three
paths fail, all from `u_regfile/table_req[9]` to clock-gate enables in lane
1 (worst -0.268 ns). The ECO, finish, views and sign-off are still to run.
Until they pass, the diesel's figures, views and release remain run 013's,
and `make signoff REVISION=diesel` on this commit builds the new layout.
The base has no file of its own, so its stages up to the route stage keep
their hashes; its route ECO and later stages run again since commit 3ea5079
changed the ECO's script (the open items below say why).

Run 016 also adds metal fill to the flow: `make fill` writes
`6_final_fill.gds`, the final GDS with the fill cells of
`flow/scripts/metal_fill.drc` in its top cell (the database and the
parasitics hold none). On the base, sign-off's density deck, run with
`[decks] density = true` on a copy of its configuration, then fails only
TM2.c, the TopMetal2 minimum that only the chip can meet (Metal2 35.25 %,
the closest to its 35 % minimum). Sign-off itself still reads the unfilled
GDS. It keeps `density = false`, since TM2.c would fail it on a rule that
only the chip can meet.
The base RTL is frozen at commit 0b5d428. Figures below name their run;
the flow of run 013 is commit aad798e, and this page describes the tree of
the commit that adds it.

| Target (specification) | Measured | Status |
|---|---|---|
| 128 cycles per crank step, sustained | 128 in both revisions (bench run `workload`; sign-off `bench`, run 013) | met |
| Bit-exact against the reference model | base 10 of 10 bench runs pass, diesel 12 of 12, 0 mismatches; on the synthesis and final netlists of run 013 (sign-off `gatesim`: base 20 of 20, diesel 24 of 24) | met |
| Fixed point against floating point over an engine cycle | pressure at every step of the cycle within 1 % (`model/float_check.py`): base worst -0.656 % motored and -0.644 % fired, both at phi 1299, peak pressure -0.133 %, peak temperatures within 0.06 %; diesel pilot-and-main cycle worst -0.712 % at phi 1299, peak pressure -0.160 %, peak temperatures within 0.07 %, each burned fraction within 0.1 % | met |
| Zone masses moved every sub-step | growing zone within 3.8 % of the exact release at a doubling step (44 % before) | met |
| First step of a run | within 0.03 % of a run passing the same angle (3.7 % before the priming step) | met |
| A reset at any moment leaves only complete accesses | reset skew check with the SRAM input flops taking their old or new input at a reset edge, on this RTL: 460 trials and 0 failures in each revision (`scripts/reset_skew.sh`) | met |
| Mutants: 26 of 30, 14 of 20 in control | sign-off `mutants` passes for both revisions (run 013); 4 survivors of the diesel's draw change no port and are listed in `tb/README.rst` | met |
| Coverage: 90 % of lines and branches | base 98.26 % lines, 96.62 % branches; diesel 98.2 % and 96.43 % | met |
| Core clock 8.51 ns at slow, 1.08 V, 125 C, 5 % OCV | run 013, signed off: base setup +0.135 ns in `func` and +0.517 ns in `shift` at slow; diesel +0.223 ns and +0.883 ns | met |
| Hold at every corner | run 013, signed off: met in both modes at every corner (base +0.023 ns, diesel +0.031 ns at fast) | met |
| Recovery and removal of the resets | run 013: met in both modes in both revisions (diesel's shift-mode recovery -0.877 ns in run 011) | met |
| Clock tree: fanout 8, SRAM clocks early, clock slew 150 ps at typical | run 013, `clocks` passes in both: base clock slew 143 ps, spread 1.26 ns at the flops (slow, routed), SRAM lead 1.22 ns; diesel clock slew 122 ps (311 ps in run 012), spread 0.67 ns, SRAM lead 1.21 ns | met |
| About 150,000 cells, corrected at RTL freeze (ceiling 300,000) | base 176,197 cells synthesized with scan, 202,360 in the final layout (run 013) | met |
| Die at most 6,443,300 um2, both revisions | 4,721.76 x 1,364.58 um, 6,443,219 um2, fixed in the flow | met |
| Outline about 3.5:1 at 50 % utilization | core 4,701.6 x 1,341.9 um, 50.9 % (run 009) | met |
| Diesel near 54 % in the base outline | 55.6 % at floorplan; run 013 final layout 218,013 cells, sign-off utilisation 70.3 % of the core; the west part reaches 70.0 % density in the final layout (limit 65 %, floorplan check) | open |
| Ten SRAMs in three rows, pins facing the bands | placed and checked; sign-off `macros` passes (run 013) | met |
| Pins: inputs north, results south, register port and scan west; one pin placement for both revisions | sides placed and checked in both; the diesel's 237 pins equal the base's (sign-off `frozen` and `doc/outline_pins.rst`, run 013) | met |
| Metal2 to Metal5 for signals, grid on Metal5 and TopMetal1, nothing on TopMetal2 | run 013, both revisions: these layers, sign-off `routing` passes | met |
| Band density at most about 65 % | at placement, run 009: base lane bands 51.6 % and 50.9 %, west part 57.5 %; diesel west part 63.5 %; final layouts of run 013: base 63.9 % west, diesel 70.0 % west; run 015's diesel: 61.4 % after placement, 64.1 % at global routing; run 016: 64.3 % after the route stage, final layout not yet made | missed (diesel, final layout of run 013) |
| Scan chains shift | 8 chains, every flop, shift on the final netlists of run 013 (`scripts/scan_shift.sh`, SCAN PASS); the check fails on a cut chain (`make scan-shift-fault`) | met |
| Static IR drop 3 % per rail, fed where the chip's TopMetal2 straps cross | run 013: base 0.13 %, diesel 0.10 % | met |
| Antennas | sign-off `antenna` passes (run 013, both) | met |
| Slew and capacitance limits | run 013, signed off: none over in either revision (`electrical`) | met |
| DRC and LVS | run 013, both: 0 DRC errors on the kit's main rules, LVS passes; the kit's density rules fail without fill (run 015) and, with `make fill`, fail only TM2.c on the base (run 016, a copy of sign-off's configuration; not yet signed off); extra rules not judged | met (main rules); density and extra rules open |
| Sign-off (`signoff run signoff/cte.toml`) | run 013's layouts on the tree of ead4498: base SIGNOFF PASS and diesel SIGNOFF PASS, both with `--release` | met |
| Hand-off views | both revisions from run 013 under `views/`; every check of `make views` passes in both with the scripts of ead4498 (run 014; nearest the margin: diesel fast top +0.018 of 0.032 ns) | met |

The sign-off figures come from run 013's layouts, signed off again in run
014 on the tree of commit ead4498: the base's from `signoff run
signoff/cte.toml -D revision=base --release` (SIGNOFF PASS, 31 passed), the
diesel's from `signoff run signoff/cte-diesel.toml -D revision=diesel
--release` (SIGNOFF PASS, 32 passed), both with the flow of aad798e on the
cached build (run 013 reran the route ECO and every later stage). `make
signoff REVISION=base` from a clean checkout later made the same base
layout and passed (run 015). Both release runs compared
their figures with run 013's in `runs/signoff.csv` (sign-off `record`, 16
of 16 within the bar); `signoff run --record` wrote run 013's figures there
(diesel on the tree of commit cf84fea, base on that of 1289dcb, both
SIGNOFF PASS). `signoff/pending` is empty.

Closed: specification, interface and review tables for both revisions
(`doc/`), reference model and bench cases for both, RTL of every unit at
full size (base frozen, diesel behind `CTE_DIESEL` with the base netlist
unchanged), self-checking bench with mutant and coverage checks, reset skew
and scan shift checks, constraints for both modes, flow to GDS with its
floorplan check and its repairs after the tree, on the global routes, on the
routed database and the route ECO, IR-drop feed points, CI; sign-off of
both revisions with `--release`; one pin placement for both revisions;
views of both with every check passing; releases 1.0 and 1.1; `make
signoff` from a clean checkout for the base (run 015).

Open (`doc/release-notes.rst` lists release 1.1's open items):
- The diesel's west part density in its final layout: 70.0 % in run 013,
  against 65 %. Run 015's rebuild, with a lower target density and smaller
  gated subtrees, reads 64.1 % at global routing, and 64.3 % after its full
  route stage (run 016). Its final layout is not made yet.
- `make signoff` from a clean checkout for the diesel. The base's passed
  (run 015).
- In the diesel's new build, the resizer cloned four clock gates before
  routing and named them with a hierarchy divider in the top module, so
  the flow's timing dropped their wires (24 names, run 016). The route ECO
  now renames them before its first extraction (commit 3ea5079); that
  reruns the route ECO of both revisions, which has not run yet, and the
  route stage's own repair still judges without those wires.
- In the diesel's route ECO, the flow's setup figure got worse after its
  first round (run 016); the paths that sign-off's functional mode fails
  there run from `u_regfile/table_req[9]` to three clock-gate enables.
- The base's routed clock spread: 1.26 ns. It is within sign-off's checks,
  but above the 0.4 ns aimed at.
- The kit's density rules. Without fill they fail on the base (run 015).
  With `make fill` (run 016) they fail only TM2.c on the base, which falls
  to the chip, since TopMetal2 is kept free for it. Still to do:
  - sign-off's main rules and LVS on the filled GDS, for both revisions;
    the diesel's fill is not measured. Sign-off keeps `density = false`:
    TM2.c would fail it, and only the chip can meet that rule;
  - the fill's effect on timing, which the parasitics leave out;
  - TopMetal1 obstructions in the LEF, since the fill reaches TopMetal1.
- The kit's extra DRC rules: sign-off leaves them out at this size. Run
  015 ran them on the base, and five of their six decks found nothing. The
  sixth (179 rules from NW.a on) had not ended after 82 minutes; run 016's
  attempt was stopped for memory beside the diesel's route.
- Three nets that a stricter copy of the kit's antenna deck marks in the
  base's layout: ratios 246.2, 214.4 and 200.06 against 200, two of them at
  gates inside SRAM outlines (run 014).
  - Sign-off's `antenna` check passes them.
  - The same deck marks nothing in the SRAMs' own GDS (run 015), so the
    routed nets into them make those two marks.
  - The 246.2 mark is above the 220 that 'signoff help closing' allows this
    deck to read.

## Testing

The test command, which `.ci/run` calls, is:

    make ci

It runs, in this order:

| Step | Base | Diesel |
|---|---|---|
| Model's floating-point check (`model/float_check.py`) | both revisions' cases, in one run | |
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
final database, written to `flow/constraints/pin_map.tcl`, which the
diesel's route ECO moves its pins to), `make fill REVISION=NAME` (metal
fill of the final layout, written to `6_final_fill.gds`; about 33 minutes on
one core and 10.7 GB, run 016; sign-off does not read it yet) and `make
fill-fault` (the merge of the fill stops on a fill file that is the layout
itself), and
`make signoff`, which rebuilds the revision to GDS, builds its views, runs
`signoff` in full and the project's own checks (outside CI). In run 009,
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
