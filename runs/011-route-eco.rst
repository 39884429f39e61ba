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
