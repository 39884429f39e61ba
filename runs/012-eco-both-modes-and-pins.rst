Run 012: route ECO in both modes, and the base's pins for the diesel
=====================================================================

Run 012 reruns the ``route-eco`` stage of both revisions on their routed
databases of run 010 (every earlier stage kept its hash; RTL unchanged)
with three changes to ``flow/scripts/route_eco.tcl`` (commit b7c37dd).
Threads: base 8, diesel 6, as in runs 010 and 011.

What changed
------------

EST-0104. Both second rounds of run 011's base stopped at the first
``repair_design`` with EST-0104 (inconsistent parasitics state). A copy of
the base's ``5_4_eco_1.odb`` repeated it in a short session: after
``estimate_parasitics -placement`` and ``read_spef`` at each corner, two
``replace_cell`` calls (``buf_1`` to ``buf_8``) and then ``repair_design``
stop with EST-0104. ``replace_cell`` leaves the nets that it touches marked
as changed, and the resizer refuses to start on such a state. In run 011's
first rounds a buffer inserted after the swaps had cleared the mark, which
is why they passed. The same session with the parasitics read again after
the swaps ran ``repair_design`` to its end, and read the base's worst slack
as +0.13 ns against -0.16 ns before the two swaps. The stage now resizes
first, reads the extracted parasitics again (the swaps keep every
connection, so the extracted wires still apply), and inserts buffers after.

Both modes. Run 011's diesel met setup and hold in the functional mode as
signed off, and its sign-off then found the shift mode's recovery 0.877 ns
late at 333 endpoints. The path (sign-off ``setup.rpt``, shift mode, slow)
runs from ``rst_n`` through its input buffer, a ``sg13g2_buf_1`` driving
225 fF at 1.42 ns of slew, the test-mode bypass of the reset synchronizer,
and a chain of ``buf_1`` stages into the flops' reset pins, against the
8.5 ns bound that both modes give the resets. The routed repair and the
route ECO had judged the functional mode alone, where ``test_mode`` holds
the bypass off. The route ECO now judges the flow's constraints, which leave
``scan_en`` and ``test_mode`` free, so that this path is timed under the
same bound.

Pins. The diesel's pins were placed by the io placer after the diesel's own
global placement, so 215 of its 237 pins sat elsewhere than the base's.
``make pin-map`` writes the base's pins (layer and shape of each signal pin,
from the base's final database) to ``flow/constraints/pin_map.tcl``, and
the diesel's route ECO moves every pin that differs to that map in its
first round, drops its net's wires and routes them again with the rest. A
short session on a copy of the diesel's routed database moved five pins
this way: the incremental global routing rerouted exactly those five nets,
with guides reaching the new pin positions.

Diesel
------

The stage took 4,474 s (``make route-eco REVISION=diesel NUM_CORES=6``)
beside the base's. From ``5_4_eco_summary.txt``::

    after the routed repair (run 010), extracted, flow's constraints
      setup slow -0.947 ns, TNS -171.9 ns, 402 endpoints; hold met;
      slew 0, capacitance 6
    round 1: 14 drivers made stronger, 215 pins moved to the pin map
      input21552/X   (buf_1 on rst_n, slew 1.417 ns)   now buf_8
      fanout104541/X (buf_1 in the reset bypass tree, 1.024 ns)   now buf_8
      u_regfile/place83094/X (buf_1, 1.475 ns)        now buf_8
      3 buf_1 over the capacitance limit              now buf_8
      5 register-file multiplexer gates (nand2, nand3) buf_8 on their nets
      2 table_rdata flops, 1 SRAM output (A_DOUT[60]) buf_8 on their nets
      115 cells added, resized or moved, 215 pins moved; 415 nets rerouted
      routed in 3,605 s (1 antenna round)
    after round 1, extracted
      setup and hold met at slow and fast; slew 0, capacitance 0;
      0 pins off the map
    round 2: nothing to repair

The finish (1,104 s) reads, in the functional mode as signed off
(``6_final_summary.txt``, ``6_worst_paths.txt``): setup +0.208 ns at slow,
hold +0.102 ns at slow and +0.049 ns at fast, 217,979 cells,
3,444,310 um2, 220,936 fill cells, 0 router violations, 0 antenna nets.
Clock (``6_clock_report.txt``): flops 2.292 / 2.548 / 2.961 ns at slow,
spread 0.669 ns, SRAM lead 1.212 ns.

Base
----

The stage took 7,556 s (``make route-eco REVISION=base NUM_CORES=8``) in
three sessions, and its second round, which had stopped twice in run 011,
ran through::

    after the routed repair (run 010), extracted, flow's constraints
      setup slow -0.511 ns, TNS -0.760 ns, 2 endpoints; hold met;
      slew 8, capacitance 3
    round 1: 9 drivers made stronger (as in run 011: 5 register-file
      nand3_1 and 1 SRAM output get a buf_8 on their nets, 2 buf_1 now buf_8)
      238 cells added, resized or moved; 405 nets rerouted;
      routed in 3,741 s (2 antenna rounds)
    after round 1, extracted
      setup slow -0.119 ns, 3 endpoints; hold met; slew 0, capacitance 0
    round 2: lanes[1].u_lane/place89097 and fanout95832 (buf_1, 1.18 and
      1.50 ns of slew on setup paths) now buf_8;
      25 cells changed, 37 nets rerouted, routed in 2,502 s (1 antenna round)
    after round 2, extracted
      setup and hold met at slow and fast; slew 0, capacitance 0

Round 1 changed 238 cells against 151 in run 011: its ``repair_design``
now works on the extracted parasitics of every net, read again after the
swaps, where in run 011 the swapped drivers' nets had fallen back to the
placement estimate. The base's shift-mode reset bypass was already within
its bound before the stage (the flow's constraints time it, and the worst
path before round 1 is the register file's).

Diesel sign-off
---------------

``make signoff REVISION=diesel NUM_CORES=6`` on commit 108e46a (flow of
b7c37dd), 2,582 s for ``signoff run``. Verdict::

    SIGNOFF FAIL cte-diesel (not signed off): 27 passed;
      failed: frozen, slack, rebuilt; open: clocks

``frozen`` and ``slack`` failed only on their pending rows, under which
nothing failed any more (``frozen`` 3 of 4 items, ``slack`` 39 of 40); the
rows were removed. ``rebuilt`` compared the views committed from run 011;
run 012's were committed after the run. Run again alone on the same layout,
``signoff run signoff/cte-diesel.toml -D revision=diesel --only rebuilt``
passed 6 of 6 and ``--only frozen`` 3 of 3. A full ``signoff run
signoff/cte-diesel.toml -D revision=diesel`` on the tree of commit e474f76
(2,601 s) then ended::

    SIGNOFF OPEN cte-diesel (not signed off): 31 passed; open: clocks

=============================  =========  =============
Figure (sign-off)              run 011    run 012
=============================  =========  =============
pins placed as the base's      22 of 237  237 of 237
setup, func, slow              +0.203 ns  +0.208 ns
setup, shift, slow (recovery)  -0.877 ns  +0.890 ns
hold, func, slow               +0.102 ns  +0.102 ns
hold, func, typical            +0.080 ns  +0.080 ns
hold, func, fast               +0.030 ns  +0.031 ns
clock slew, typical            311 ps     311 ps (open)
electrical                     19 of 19   19 of 19
power                          46.6 mW    46.6 mW
IR drop                        0.11 %     0.11 %
cells                          217,922    217,979
=============================  =========  =============

Routing, DRC (the kit's main rules; extra rules and density not run), LVS,
antennas, IR drop and power pass. Clock latency 2.548 ns and spread
0.669 ns at the flops (slow), port skew 0.334 ns. The project's own checks
in the same target: xcheck, reset skew (0 failures), scan shift and its
fault test pass; the floorplan check fails the west part at 70.0 %
density (limit 65 %), as in run 011.

The flow's last figures agree with sign-off's within 50 ps: setup at slow
+0.208 ns (sign-off +0.2075), hold at slow +0.102 ns (+0.1017), hold at
fast +0.049 ns (+0.031, 18 ps apart).

Clock slew. The two pins over 150 ps sit on one net of the register tree,
``clknet_6_19_0_clk_regs``: a ``sg13g2_buf_8`` at (1022, 1013) um drives
five leaf buffers, a clock-load inverter and the flop
``u_sequencer/event_angle[10]`` spread from x = 191 to x = 1,941 um, a span
of 2.07 mm. Its neighbour ``clknet_6_18_0_clk_regs`` spans as much. The
tree builder made them so: ``4_cts.odb`` holds the same net with the same
sinks. The base's longest clock net spans 1.21 mm. The cure is at the tree
(a shorter reach per buffer on the register tree), which reruns the diesel
from its tree stage, so it stays open here.

Base sign-off
-------------

``make signoff REVISION=base NUM_CORES=8`` on commit fa9bd95 (flow of
b7c37dd), 2,172 s for ``signoff run``: SIGNOFF FAIL with 25 checks passing
and five failing, each only on its pending row (``slack``, ``electrical``,
``drc``, ``routing``, ``rebuilt``: nothing failed under any of them). The
rows were removed, and the run was stopped in the project checks after
xcheck and the floorplan check had passed; reset skew, scan shift and its
fault test were run again on their own. ``signoff run signoff/cte.toml
-D revision=base --release`` on the same layout, on the tree of the commit
that adds this record, then passed (2,142 s)::

    SIGNOFF PASS cte-base: 31 passed; not applicable: frozen, levels, faults

with ``record`` comparing 16 figures with ``runs/signoff.csv``. Reset skew
(460 trials, 0 failures), scan shift (8 chains, SCAN PASS) and its fault
test (chain 3 alone fails when cut) pass on this layout.

==============================  =====================  =====================
Figure (sign-off)               run 009                run 012
==============================  =====================  =====================
setup, func, slow               -0.136 ns (4 ends)     +0.146 ns
setup, shift, slow              met                    +0.517 ns
hold, func, slow / fast         met                    +0.101 / +0.023 ns
slew and capacitance pins       30 and 23 (slow)       0 and 0
router and DRC violations       28,411 and 13          0 and 0
clock slew, typical             under 150 ps           148 ps
clock spread at the flops       1.28 ns                1.27 ns
SRAM lead, slow                 1.23 ns                1.22 ns
port skew                       -                      0.156 ns
IR drop                         passes                 0.13 % (1.56 mV)
power                           44.6 mW                44.6 mW (clock 25.3)
cells                           202,044                202,362
utilisation                     -                      65.8 %
==============================  =====================  =====================

The flow's last figures against sign-off's: setup at slow +0.146 ns
(sign-off +0.146), hold at slow +0.101 ns (+0.101), hold at fast
+0.050 ns (+0.023, 27 ps apart). The five worst setup paths
(``6_worst_paths.txt``, slow) start at ``stage_valid`` of a lane and end in
the wall-heat unit's ``gas_ratio`` register (four of them, lane 1, cells
between x = 1,852 and 3,096 um) or at a bank gate's enable (lane 0,
cylinder 2, at x = 466 um), +0.146 to +0.171 ns.

Run times
---------

==================================  ===========  ===========
Stage (seconds)                     base         diesel
==================================  ===========  ===========
route-eco                           7,556        4,474
finish                              1,124        1,104
clock report, worst paths           126 + 128    140 + 162
``signoff run`` (make signoff)      2,172        2,582
==================================  ===========  ===========

What stays open
---------------

* The diesel's clock slew (above), ``cte-diesel:clocks``.
* The diesel's west part at 70.0 % density in its final layout (the
  floorplan check; a placement matter, not touched by this run).
* The base's clock spread of 1.27 ns at the flops, which sign-off accepts,
  against the 0.4 ns aimed at; not traced in this run.
* Both stages judge the flow's constraints, in which the scan paths are
  timed at the functional period; a scan path that meets 40 ns but not
  8.51 ns would be repaired needlessly. None was seen in this run.
