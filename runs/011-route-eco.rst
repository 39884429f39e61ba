Run 011: route ECO on the extracted routed database
===================================================

Run 011 adds a flow stage, ``route-eco`` (``flow/scripts/route_eco.tcl``,
settings in ``flow/route_eco.mk``), between the route stage and the finish,
and runs it on run 010's routed databases of both revisions (every earlier
stage kept its hash, so ``make`` kept run 010's results; RTL unchanged).
Threads: base 8, diesel 6, as in run 010.

Why run 010 missed
------------------

The path report of run 010's base (``6_final.odb``, extracted, slow
corner, functional mode as signed off) shows where its -0.511 ns go: a
``sg13g2_nand3_1`` of the register file's read multiplexer
(``u_regfile/_2886_`` at (3426.5, 848.6) um) drives one pin of
``u_regfile/_2887_`` at (3427.0, 595.4) um. The net is routed west on
Metal3 to x = 3,115 um, down on Metal4 and back east on Metal5 round an
SRAM, about 870 um for 253 um between its pins: 212 fF, 2.89 ns of slew and
2.35 ns of delay in that one stage. The routed repair's second round had
met setup on its own estimate (+0.123 ns) mostly by pin swaps on this
multiplexer; the resizer estimates every net that it touches from
placement, so a swapped net that is routed round an SRAM looks short to
it. The diesel's miss (-0.180 ns) is the same multiplexer (a ``nand3_1``
at 118 fF, 1.63 ns of slew, and a ``nand2_2`` at 234 fF). Run 010's record
blamed a select net that the resizer cannot buffer (RSZ-0075); that
message came from run 009's global-route repair, and no log of run 010
holds it. The cause is the detour and the weak drivers on it.

The four base pins over the slew limit after run 010 are the outputs and
loads of four such ``nand3_1`` drivers (``_2930_``, ``_2886_``, ``_2805_``,
``_2949_``, 2.61 to 3.17 ns against 2.507 ns).

Tries
-----

1. A trial of the stage's first form (resizer setup repair with pin swaps
   and buffering, as in the routed repair) on a copy of the base at 4
   threads: 110 cells changed, 186 nets rerouted, and the router in a new
   session went from 789 to 0 violations in four passes (run 007's new
   session had reached 825,632; the difference was not traced). Stopped by
   hand in its antenna round.
2. The first form as a stage (commit 675aa16): base round 1 read +0.105 ns
   on its estimate and -0.522 ns once routed and extracted, the same pin
   swap on the same net; diesel -0.180 -> -0.158 ns. Stopped by hand in
   the second rounds.
3. The second form (drivers strengthened on the extracted wires, setup
   paths only), stopped by hand after 12 minutes to take the electrical
   misses' drivers as well.
4. Commit ac22231: the diesel finished (below). The base's first round
   took setup from -0.511 to -0.165 ns (4 endpoints) and the slew and
   capacitance misses to 0; its second round stopped at its start in
   ``repair_design`` with EST-0104 (inconsistent parasitics state). Commit
   da1f79e runs each round in a session of its own.

The stage as it stands
----------------------

Each round loads the last database (``5_2_route.odb``, then
``5_4_eco_N.odb``), extracts it at each corner in a process of its own
(as the routed repair does) and judges it in the functional mode as
signed off. Where setup, hold, slew or capacitance miss, it makes drivers
stronger, deciding on the extracted wires only:

* each output pin on a path under the setup margin (0.1 ns) whose slew at
  the slow corner passes 1.0 ns (the design's stages mostly stay under
  0.6 ns);
* the driver of each net with a pin over the slew or capacitance limit.

A buffer or inverter takes twice its size (at least 8, at most 16); any
other driver gets a ``sg13g2_buf_8`` beside its output pin that drives the
whole net. The wires then keep their course when routed again, so the gain
survives routing. The resizer's slew and capacitance repair (20 % margins)
and its hold repair (0.05 ns) follow; the changed cells are legalized,
their nets' wires dropped and routed again (global route incremental, the
detailed router in the same session, antenna rounds), and the result is
written for the next round. When nothing misses, or after two rounds, the
last session places the fill cells and writes ``5_route.odb``.

Diesel (commit ac22231, 6 threads)
----------------------------------

``5_4_eco_summary.txt``::

    after the routed repair (run 010), extracted
      setup slow -0.180 ns, 1 endpoint; hold met; slew 0, capacitance 5
    round 1: 11 drivers made stronger
      u_regfile/_2559_/Y   (nand2_2, 1.141 ns)     buf_8 on its net
      u_regfile/_3036_/Y   (nand2_1, 1.364 ns)     buf_8 on its net
      u_regfile/_3039_/Y   (nand3_1, 1.646 ns)     buf_8 on its net
      u_regfile/_2918_/Y   (nand2_1, 1.365 ns)     buf_8 on its net
      u_regfile/_2921_/Y   (nand3_1, 1.294 ns)     buf_8 on its net
      u_regfile/place83094/X (buf_1, 1.475 ns)     now buf_8
      2 buf_1 over the capacitance limit           now buf_8
      2 table_rdata flops, 1 SRAM output (A_DOUT[60]) over the limit
                                                   buf_8 on their nets
      62 cells added, resized or moved; 104 nets rerouted;
      routed in 3,953 s (router 586 -> 55 -> 29 -> 0, 1 antenna round)
    after round 1, extracted
      setup met, hold met at slow and fast; slew 0, capacitance 0
    round 2: nothing to repair

The stage took 4,865 s beside the base's. The flow's final report
(``6_final_summary.txt``, extracted as sign-off does, functional mode as
signed off): setup and hold met at slow and fast, 217,922 cells,
3,443,780 um2, 220,976 fill cells, 0 router violations, 0 antenna nets.

Worst setup paths, slow corner (``6_worst_paths.txt``)::

    +0.203  lanes[0] u_wall_heat/post_cylinder[0] (1865.0, 1094.3)  -> u_wall_heat/operand[146] (2262.5, 822.1)
    +0.224  lanes[0] stage_valid[2] (3051.1, 946.9)                  -> u_integrator/work_product[12] (2886.5, 1177.5)
    +0.238  lanes[1] stage_valid[1] (3142.8, 580.2)                  -> cylinder 1 bank gate, region 1 (726.5, 73.7)
    +0.252  lanes[0] parameter_cylinder[0] (2343.6, 807.0)           -> parameter 3 register 3 gate (1943.8, 1264.4)
    +0.257  lanes[1] stage_valid[1] (3142.8, 580.2)                  -> cylinder 0 bank gate, region 1 (736.1, 92.6)

Worst hold: +0.102 ns at slow (reset synchronizer into a scan data pin),
+0.048 ns at fast. Clock (``6_clock_report.txt``, extracted, slow): flops
2.292 / 2.549 / 2.961 ns, spread 0.669 ns; SRAM lead 1.212 ns at slow.

Layout: ``img/diesel-route-11.png`` (SRAMs orange, integrators dark blue,
burn-rate units green, wall-heat units yellow-green, result FIFO red).

Sign-off of run 010's layouts
-----------------------------

``make signoff`` of both revisions was started at the start of this run on
run 010's layouts, side by side, with a trial router session beside them.
The kernel stopped both sign-off processes out of memory (13 GB each, with
their own jobs): the base's after 13 classes had passed (lock, design,
size, bench, structure, antenna, placement, coverage, equiv, crossings,
rtl, gatesim, power; ``rebuilt`` failed, since its views were rebuilt from
the new layout), the diesel's after 8 (``rebuilt`` could not run: no
committed diesel views). Neither verdict counts. A sign-off run must have
the machine to itself, apart from one flow job.

Diesel sign-off (``make signoff REVISION=diesel NUM_CORES=6``)
--------------------------------------------------------------

Flow of commit ac22231 (the route ECO as it ran), sign-off configuration
and RTL as on main; the sign-off run took 2,678 s up to its IR-drop check
and 3,047 s in all, with the base's route ECO beside it. Verdict::

    SIGNOFF FAIL cte-diesel (not signed off): 27 passed;
    failed: frozen, slack, clocks, rebuilt; not applicable: levels, faults, record

* ``slack``: setup in the functional mode +0.203 ns at slow, +2.831 ns at
  typical, +3.581 ns at fast; hold +0.102, +0.080 and +0.030 ns; the shift
  mode's setup and hold pass too, but its recovery at slow misses by
  0.877 ns at 333 of 5,136 endpoints, all from ``rst_n`` through the
  test-mode reset bypass under its ``set_max_delay``: the port's input
  buffer is a ``sg13g2_buf_1`` at 225 fF (1.42 ns of slew). The routed
  repair and the route ECO judge only the functional mode, and the flow's
  own constraints show the same 333 endpoints (``6_final_summary.txt``,
  first block), which were not read as a miss.
* ``clocks``: clock slew 311 ps at the typical corner at 2 of 24,270 clock
  pins (``u_sequencer/event_angle[10]`` and one more) against 150 ps; not
  traced yet. Both the routed repair and the route ECO reroute the clock
  net of every cell that they move.
* ``frozen``: the die and core equal the base's, but 215 of 237 pins lie
  elsewhere and 196 change order (``doc/outline_pins.rst`` shows the same):
  the io placer places each revision's pins after its own global
  placement. The diesel must take the base's pin placement, which reruns
  it from placement.
* ``rebuilt``: the diesel's views were not committed when the run started;
  committed after it, ``signoff run ... --only rebuilt`` passes 6 of 6.
* Passed: lock, design, size, bench (16), structure, antenna, placement,
  coverage (98.2 % lines, 96.4 % branches), equiv, grid, crossings, rtl,
  gatesim (24), electrical (19 of 19: no slew, capacitance or fanout miss),
  parasitics, corners, macros, power, exceptions, constrained, sdc, mutants
  (90 % and 90 % in control; five survivors listed in the run's notes),
  lvs, drc (0 on the kit's main rules; extra rules and density not run),
  ir (1.37 mV, 0.11 %), routing (0), goals.
* Figures: 217,922 cells, 3,443,780 um2 of cells, sign-off's utilisation
  70.3 % of the core (the plan's 55.6 % at floorplan), power 46.6 mW at the
  sustained workload (clock 27.2 mW), clock latency 2.549 ns and skew
  0.669 ns at slow, wire length 11.9 m.

The project's own checks after it: four-state check, reset skew (460
trials, 0 failures), scan shift on the final netlist and its fault test
pass; the floorplan check fails one item, the west part at 70.0 % density
against 65 % (63.2 % after global placement, 63.9 % in the base's final
layout).

Base (commit da1f79e, 8 threads)
--------------------------------

The base's route ECO was rerun with one session a round. Its first round
repeated the earlier one (9 drivers strengthened: five read-multiplexer
``sg13g2_nand3_1`` drivers on the setup paths, the ``nand3_1`` behind the
fourth slew miss, two ``buf_1`` and an SRAM output over the capacitance
limits; 151 cells changed, 258 nets rerouted in 4,007 s with 2 antenna
rounds): setup -0.511 -> -0.165 ns at 4 endpoints, slew and capacitance
0 and 0, hold met. Its second round, in a session of its own, made two more
``buf_1`` drivers on the setup paths ``sg13g2_buf_8``
(``lanes[1].u_lane/place89097``, 1.18 ns; ``fanout95832``, 1.54 ns) and
stopped again in ``repair_design`` with EST-0104 (inconsistent parasitics
state). So the fresh session did not cure it: in both stops, the round's
changes were ``replace_cell`` alone, while every first round that passed
(base and diesel) also inserted buffers. Not traced further. The stage
therefore has not finished on the base: ``5_4_eco_1.odb`` (after round 1)
is the base's latest database, and no final layout, worst-path or clock
report of it was made.

Not done in this run
--------------------

* The base was not signed off: its sign-off of run 010's layout was
  stopped out of memory, and its route ECO stopped in its second round
  (EST-0104).
* The route ECO and the routed repair do not judge the shift mode; the
  diesel's recovery miss comes from there.
* The diesel's stamps: its route-eco stamp holds the hash of commit
  ac22231's ``route_eco.tcl``; da1f79e moved each round into a session of
  its own, so the next ``make`` reruns the diesel's route ECO. Its first
  round loads the same database as before and its second found nothing to
  repair, so the result should be the same; that is not checked.
