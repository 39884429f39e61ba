Run 013: a buffer for each clock sink over the slew bound
==========================================================

Run 013 reruns the ``route-eco`` stage of both revisions, and everything
after it, with one change to the stage (commit aad798e): a register clock
pin whose slew at the slow corner passes 0.19 ns gets a ``sg13g2_buf_4`` of
its own beside it. Every earlier stage kept its hash (RTL unchanged, same
routed databases as runs 010 to 012). Threads: base 8, diesel 6, as before.

Why
---

Run 012's diesel failed sign-off ``clocks`` at 2 of its 24,270 register
clock pins: ``u_sequencer/event_angle[10]`` at 311 ps of slew at the
typical corner and ``lanes[0].u_lane/parameter_wdata[4]`` at 152 ps,
against 150 ps. A probe on run 012's final databases (OpenROAD, the typical
Liberty and sign-off's typical SPEF) listed every register clock pin by its
slew: the tree builder hangs a few flops directly on nets of its upper
levels. ``event_angle[10]`` sits on ``clknet_6_19_0_clk_regs``, whose
``sg13g2_buf_8`` at x = 1,022 um drives leaf buffers from x = 191 to
x = 1,941 um; the others sit on shorter level-6 nets. The base's worst pin
read 148 ps, 2 ps under the limit.

The cure chosen here is local: the sink gets its own buffer, whose input
stays on the long wire (a buffer input, which the clock slew limit does not
judge) and whose output reaches the one pin over a few microns. The flow
carries no typical corner, so the bound is set at the slow corner. On run
012's diesel the pins over 150 ps at typical read 0.61 to 0.71 times their
slow-corner slew (311 of 456 ps, 152 of 214 ps, 138 of 226 ps), so 0.19 ns
at slow keeps a pin under about 135 ps at typical. The sink's clock then
arrives later by about one buffer delay, nearer the leaves of the tree, and
the hold repair of the same round covers the paths into it. The
alternative, a shorter reach per buffer when the tree is built, reruns a
revision from its tree stage (about 8 hours for the diesel at 6 threads)
and was not tried.

A test session on a copy of the diesel's run 012 ``5_4_eco_1.odb`` found
4 pins over the bound, buffered them, legalized the 4 buffers (largest
move 7.6 um) and read the worst register clock pin at 0.187 ns on the
placement estimate of the new nets.

Diesel
------

``make views REVISION=diesel NUM_CORES=6`` ran the route ECO (4,066 s),
the finish (786 s), the clock report and worst paths (123 + 130 s) and the
views. From ``5_4_eco_summary.txt``::

    after the routed repair (run 010), extracted, flow's constraints
      setup slow -0.947 ns, 402 endpoints; hold met; slew 0, capacitance 6;
      clock sinks over 0.19 ns: 4 of 24270 (worst 0.458 ns)
    round 1: 14 drivers made stronger and 215 pins moved to the pin map,
      as in run 012; 4 clock sinks buffered:
        lanes[0].u_lane/parameter_wdata[4]   0.215 ns
        lanes[1].u_lane/param_rdata[10]      0.226 ns
        u_result/transferred                 0.193 ns
        u_sequencer/event_angle[10]          0.458 ns
      188 cells added, resized or moved; 538 nets rerouted;
      routed in 3,275 s (1 antenna round)
    after round 1, extracted
      setup and hold met at slow and fast; slew 0, capacitance 0;
      clock sinks over 0.19 ns: 0 of 24270 (worst 0.185 ns)
    round 2: nothing to repair

The finish reads, in the functional mode as signed off
(``6_final_summary.txt``, ``6_worst_paths.txt``): setup +0.223 ns at slow,
hold +0.099 ns at slow and +0.040 ns at fast, 218,013 cells,
3,444,718 um2, 220,888 fill cells, 0 router violations, 0 antenna nets.
Clock (``6_clock_report.txt``): flops 2.296 / 2.550 / 2.964 ns at slow,
spread 0.668 ns, SRAM lead 1.210 ns at slow and 0.509 ns at fast.

Diesel sign-off
---------------

The views were committed (commit c2a637a, which also empties
``signoff/pending`` of its one row, ``cte-diesel:clocks``), and
``signoff run signoff/cte-diesel.toml -D revision=diesel --release -j 8``
on that tree took 2,385 s and ended::

    SIGNOFF PASS cte-diesel: 32 passed; not applicable: levels, faults

``record`` compared 16 figures with ``runs/signoff.csv`` (run 012's
figures, not recorded again), all within 2 %. ``frozen`` read the base's
``6_final.odb`` in the first two minutes of the run, when it held the base's
run 013 route ECO result as the finish stage had copied it; the base's
route ECO moves no pin, and ``make outline-pins`` on both final databases
of run 013 afterwards found 237 pins and 0 differences.

=============================  =========================  =========================
Figure (sign-off)              run 012                    run 013
=============================  =========================  =========================
clock slew, typical            311 ps, 2 of 24,270 over   121.5 ps, 0 over
setup, func, slow/typ/fast     +0.208 / +2.745 / +3.533   +0.223 / +2.765 / +3.544
setup, shift, slow/typ/fast    +0.890 / +3.781 / +5.446   +0.883 / +3.781 / +5.443
hold, both modes, slow/typ/f.  +0.102 / +0.080 / +0.031   +0.099 / +0.078 / +0.031
clock latency, spread (slow)   2.548 ns, 0.669 ns         2.550 ns, 0.668 ns
port skew (slow)               0.334 ns                   0.292 ns
electrical                     19 of 19                   19 of 19
power (clock tree)             46.6 mW (27.2)             46.6 mW (27.2)
IR drop                        0.11 % (1.32 mV)           0.10 % (1.25 mV)
cells, utilisation             217,979, 70.3 %            218,013, 70.3 %
=============================  =========================  =========================

Times in ns. Routing, DRC (the kit's main rules; the extra rules and
density not run, the SRAMs black boxes), LVS, antennas, mutants (90 % of
all, 95 % of control) and coverage (98.2 % lines, 96.4 % branches) pass.
The flow's last figures agree with sign-off's: setup at slow +0.223 ns
(sign-off +0.2232), hold at slow +0.099 ns (+0.0993), hold at fast
+0.040 ns (+0.031, 9 ps apart).

Base
----

``make views REVISION=base NUM_CORES=8`` ran the route ECO (6,441 s, three
sessions), the finish (757 s), the clock report and worst paths
(120 + 130 s) and the views, beside the diesel's. From
``5_4_eco_summary.txt``::

    after the routed repair (run 010), extracted, flow's constraints
      setup slow -0.511 ns, 2 endpoints; hold met; slew 8, capacitance 3;
      clock sinks over 0.19 ns: 7 of 21852 (worst 0.241 ns)
    round 1: 9 drivers made stronger, as in run 012; 7 clock sinks buffered
      (param_rdata[15], [6] and [13] of the lanes, parameter_wdata[17] of
      lane 1, result_data[48] and [55] and transferred of the result FIFO;
      0.195 to 0.241 ns)
      314 cells added, resized or moved; 550 nets rerouted;
      routed in 3,384 s (2 antenna rounds)
    after round 1, extracted
      setup slow -0.197 ns, 4 endpoints; hold met; slew 0, capacitance 0;
      clock sinks over 0.19 ns: 0 (worst 0.189 ns)
    round 2: lanes[1].u_lane/place89097 and fanout95832 (buf_1) now buf_8,
      as in run 012; 35 cells changed, 59 nets rerouted, routed in 1,933 s
    after round 2, extracted
      setup and hold met at slow and fast; slew 0, capacitance 0;
      clock sinks over 0.19 ns: 0 (worst 0.189 ns)

The finish reads, in the functional mode as signed off: setup +0.135 ns at
slow, hold +0.101 ns at slow and +0.050 ns at fast, 202,360 cells,
3,162,984 um2, 236,019 fill cells, 0 router violations, 0 antenna nets.
Clock: flops 2.241 / 2.472 / 3.498 ns at slow, spread 1.258 ns, SRAM lead
1.221 ns at slow and 0.516 ns at fast. The five worst setup paths start at
``lanes[1].u_lane/stage_valid[2]`` and end in the integrator's
``work_product`` and the wall-heat unit's ``gas_ratio`` (+0.135 to
+0.159 ns), as in run 012.

Base sign-off
-------------

The base's views were committed (commit 2584fed), and ``signoff run
signoff/cte.toml -D revision=base --release -j 8`` on that tree took
1,797 s and ended::

    SIGNOFF PASS cte-base: 31 passed; not applicable: frozen, levels, faults

with ``record`` comparing 16 figures with run 012's, all within 2 %.

=============================  =========================  =========================
Figure (sign-off)              run 012                    run 013
=============================  =========================  =========================
clock slew, typical            148 ps                     142.7 ps
setup, func, slow/typ/fast     +0.146 / +2.427 / +3.325   +0.135 / +2.426 / +3.325
setup, shift, slow/typ/fast    +0.517 / +3.659 / +5.450   +0.517 / +3.659 / +5.450
hold, both modes, slow/typ/f.  +0.101 / +0.065 / +0.023   +0.101 / +0.065 / +0.023
clock latency, spread (slow)   2.472 ns, 1.268 ns         2.472 ns, 1.258 ns
port skew (slow)               0.156 ns                   0.188 ns
electrical                     19 of 19                   19 of 19
power (clock tree)             44.6 mW (25.3)             44.6 mW (25.3)
IR drop, VSS / VDD             0.130 % / 0.108 %          0.130 % / 0.108 %
cells, utilisation             202,362, 65.8 %            202,360, 65.8 %
=============================  =========================  =========================

The worst clock pin is now ``lanes[1].u_lane/u_geometry/phase[10]`` behind
a clock gate, at 142.7 ps. Routing, DRC (main rules), LVS, antennas,
mutants and coverage pass. The flow's last figures against sign-off's:
setup at slow +0.135 ns (+0.1348), hold at slow +0.101 ns (+0.1006), hold
at fast +0.050 ns (+0.023, 27 ps apart, as in run 012).

Project checks and views
------------------------

On run 013's final databases: scan shift (8 chains, SCAN PASS) and its
fault test (chain 3 alone fails when cut) pass for both revisions; reset
skew (460 trials, 0 failures) and xcheck pass (RTL, unchanged). The
floorplan check passes for the base (west part 63.9 %, lane bands 56.8 %
and 56.1 %) and fails for the diesel's west part at 70.0 % against 65 %
(lane bands 60.9 % and 61.2 %), as in runs 011 and 012. ``make
outline-pins``: 237 pins, 0 differences.

``make views`` passes every check for the base. For the diesel it fails
the top check at the fast corner: at ``reg_wdata[2]`` and ``reg_wdata[26]``
the top, timing the block by its fast Liberty, reads setup 0.032 and
0.024 ns worse and hold 0.033 ns better than the block itself, against the
0.023 ns margin of ``host_clk`` at that corner (``views/README.rst``). The
slow and typical tops pass. Run 012's diesel views passed the same check
(``reg_wdata[2]`` 3 ps apart). A probe on both runs' final databases,
with the same constraints, timed ``reg_wdata[2]`` into its register within
2 ps alike; between the runs the views' SDC took another budget reference
register for ``host_clk`` and the block's own slack at the port moved by
0.034 ns, while the top's stayed (``views/README.rst``). Since ``make
signoff`` builds the views first, ``make signoff REVISION=diesel`` fails
on this check and on the floorplan check; ``signoff run`` itself passes.

Recording runs
--------------

After the release runs, ``signoff run ... --record`` wrote run 013's
figures to ``runs/signoff.csv``: the diesel's on the tree of commit
cf84fea (SIGNOFF PASS, 31 passed; ``record`` is not applicable in a
recording run), the base's on the tree of commit 1289dcb (SIGNOFF PASS,
30 passed).

Run times
---------

==================================  ===========  ===========
Stage (seconds)                     base         diesel
==================================  ===========  ===========
route-eco                           6,441        4,066
finish                              757          786
clock report, worst paths           120 + 130    123 + 130
``signoff run --release``           1,797        2,385
==================================  ===========  ===========

The two flows ran side by side (8 and 6 threads), then the two sign-off
runs one after the other.

What stays open
---------------

* The diesel's west part at 70.0 % density in its final layout (floorplan
  check; 63.5 % at placement, within the plan).
* The diesel's fast-corner view check at ``reg_wdata[2]`` and
  ``reg_wdata[26]`` (above).
* The base's clock spread of 1.26 ns at the flops against the 0.4 ns aimed
  at; sign-off ``clocks`` passes.
* ``make signoff`` from a clean checkout was not run for either revision
  (a rebuild takes over 4 hours a revision); this run's results come from
  the cached build, with the stages named above rerun.
* The route ECO times the scan paths at the functional period; no needless
  repair was seen.
