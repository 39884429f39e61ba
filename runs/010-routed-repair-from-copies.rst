Run 010: routed repair on extracted copies, both revisions to the final layout
==============================================================================

Run 010 reruns the route stage of both revisions from run 009's global
routes (every stage up to the global route kept its hash, so ``make``
kept run 009's databases; see the last section), with the routed repair of
commits 4493724, ffa8388 and c47596e (``make finish REVISION=base
NUM_CORES=8`` and ``make finish REVISION=diesel NUM_CORES=6``, RTL of
``rtl/`` unchanged since run 009). Against run 009 the route stage changes:

* Parasitics for the repair come from a written copy of the routed
  database, extracted at each corner in a process of its own
  (``flow/scripts/extract_corners.tcl``) and read back by ``read_spef``.
  Run 009 extracted in the router's session, which dropped every patch of
  the router before the database was written (22,748 Metal2 minimum-area
  faults in sign-off's routing check).
* The nets that the repair changes are estimated from placement. In run
  009 the repair had no estimate for them (EST-0027), saw its new nets
  without wires, met setup at +0.053 ns and lost 0.19 ns once they were
  routed.
* repair_design takes a 20 % slew and capacitance margin and repair_timing
  a 0.1 ns setup margin on the routed database; a second round repairs what
  the first leaves, each round routed and extracted again.
* The router's antenna rounds run once, after the repair (run 009 ran three
  before it, about 55 minutes, and three after it).
* The setup repair keeps every buffer (``-skip_buffer_removal``).
* The detailed-route settings moved from ``flow/routing.mk`` to
  ``flow/detail_route.mk``, so that they rerun the route stage alone.

Tries that stopped
------------------

* Base, first try (flow of 4493724): the repair estimated the changed nets
  from the global routes, and repair_design stopped after 52 minutes with
  RSZ-0074 (the resizer's tree from the stored routes of
  ``lanes[0].u_lane/u_integrator/_14771_`` reached 1 of its 2 pins), as the
  repair of run 007 had. The diesel's first try stopped the same way (7 of
  8 pins of a wall-heat net) after 1 h 15 min. Commit ffa8388 estimates the
  changed nets from placement instead.
* Base, second try (ffa8388): the repair ran (see below) and the session
  crashed with signal 11 in ``global_route -end_incremental``, in the
  router's update of the changed cells' pin access, after repair_timing had
  removed one buffer. Run 009's repair removed none and routed. Commit
  c47596e keeps every buffer. The diesel's second try started before that
  commit, but its router's session sourced ``route_repair.tcl`` as c47596e
  has it (the hook is read when the router reaches it), and its setup
  repair removed no buffer.

Extraction of the written copies took 105 to 140 s a copy in its own
process. The successful route stages took 11,167 s (base, 8 threads) and
17,420 s (diesel, 6 threads, beside the base), and finishing 660 s and
856 s.

Routed repair
-------------

``5_2_repair_summary.txt`` of each revision (functional mode as signed
off, each written copy extracted at slow and fast in its own process)::

    base                                   setup slow       hold slow / fast   slew  cap
    detailed routing, extracted            -1.672 (56 ep)   -0.487 / -0.350     49    25
    round 1 (2,219 cells, 3,522 nets;
      3 antenna rounds), extracted         -0.661 (6 ep)     0 / 0               8     4
    round 2 (330 cells, 506 nets;
      1 antenna round), extracted          -0.511 (2 ep)     0 / 0               8     3

    diesel
    detailed routing, extracted            -1.092 (31 ep)   -0.132 / -0.046     19    33
    round 1 (2,213 cells, 3,522 nets;
      4 antenna rounds), extracted         -0.146 (1 ep)     0 / 0               0     6
    round 2 (196 cells, 301 nets;
      1 antenna round), extracted          -0.180 (1 ep)     0 / 0               0     5

No delay cell was needed in either. The setup repair met its own target on
the placement estimate (base +0.115 ns, diesel +0.103 ns) in each first
round; routing the changes lost that again on the register file's read
multiplexer, whose select net (``u_regfile/table_select``) the resizer
cannot buffer (RSZ-0075).

Final report
------------

``6_final_summary.txt`` (each corner extracted as sign-off does, functional
mode as signed off)::

                         base                       diesel
    setup slow WNS       -0.511 ns, TNS -0.760      -0.180 ns, TNS -0.180
    failing endpoints    2                          1
    hold slow / fast     met / met                  met / met
    cells                202,269, 3,161,706 um2     217,903, 3,443,397 um2
    fill cells           236,136                    221,013
    router violations    0                          0
    antenna nets         0                          0

The flow's last figures now equal the routed repair's own after its last
round (base -0.511 ns in both), where run 009's in-session figure and the
final report disagreed.

Worst setup paths (``6_worst_paths.txt``, slow corner)::

    base
    -0.511  u_regfile/table_select[3]/Q (2392.3, 727.6)   u_regfile/acknowledge_rdata[14]/D (2770.3, 682.3)
    -0.249  u_regfile/table_select[3]/Q (2392.3, 727.6)   u_regfile/acknowledge_rdata[10]/D (2714.2, 655.8)
    +0.033  u_regfile/table_select[3]/Q (2392.3, 727.6)   u_regfile/acknowledge_rdata[11]/D (2714.2, 644.5)
    +0.120  lanes[1].u_lane/stage_valid[2]/Q (3095.8, 500.9)   lanes[1].u_lane/u_wall_heat/gas_ratio[130]/D (1975.0, 542.4)

    diesel
    -0.180  u_regfile/table_select[1]/Q (2558.6, 723.9)   u_regfile/acknowledge_rdata[8]/D (2639.3, 780.6)
    +0.034  u_regfile/table_select[1]/Q (2558.6, 723.9)   u_regfile/acknowledge_rdata[15]/D (2624.4, 818.4)
    +0.202  lanes[0].u_lane/u_wall_heat/post_cylinder[0]/Q (1865.0, 1094.3)   lanes[0].u_lane/u_wall_heat/operand[146]/D (2262.5, 822.1)

The bank-gate enables that led in run 009 now pass. Both misses are the
read multiplexer of the register file, behind a select register that
drives every table's read data: the next step is to decode the table
select into registers beside each read multiplexer (an RTL change, with
this report as its reason), since the resizer cannot buffer that net.

Routed tree (``6_clock_report.txt``, extracted, slow corner, ns)::

                              base                      diesel
    flops min / mean / max    2.245 / 2.487 / 3.565     2.305 / 2.566 / 2.986
    spread at the flops       1.320                     0.681
    SRAM lead, slow / fast    1.229 / 0.518             1.217 / 0.511

Not done in this run
--------------------

* Sign-off was not run on either final layout: the session's time ran out
  after the route stages (base 3 tries, diesel 2). The routing check, which
  failed in run 009 for the dropped patches, DRC, the electrical limits
  and the diesel's outline and pin comparison are therefore not measured on
  run 010's layouts. The flow's own counts above (router 0, antenna 0) are
  not sign-off's.
* The diesel's views and ``doc/outline_pins.rst`` were not built.
* Stage hashes: run 009's global-route stamps were written again for the
  new ``routing.mk`` (its detailed-route lines moved to
  ``detail_route.mk``, which the global route does not read), by the same
  formula that ``flow.mk`` uses; synthesis reran once (a first edit had
  touched ``config.mk``, later undone) and gave the same netlist, so every
  stage up to the global route was kept. The diesel's route stamp holds the
  hash of ``route_repair.tcl`` at ffa8388, while its session sourced the
  file of c47596e: the next ``make`` reruns its route stage.
* Layout pictures of run 010 were not drawn.
