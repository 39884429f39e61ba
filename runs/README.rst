Runs
====

Each run that decided something has a record here. Figures are at the slow
corner in the functional mode unless a record says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 10 12 9 9 9 19

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 001
     - 0f6c8d8
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 151,141 cells, 2.08 mm2 (2.46 mm2 after scan)
   * - 002
     - 43bac06
     - detailed placement
     - -8.87
     - -16,234
     - -0.29 (fast)
     - not routed
     - not routed
     - core 4,547 x 1,300 um, 53.2 % after buffering

   * - 003
     - 251717a
     - detailed placement
     - -7.77
     - -9,456 (after buffering)
     - -0.29 (fast)
     - not routed
     - not routed
     - 147,783 cells; core 4,555 x 1,300 um, 53.3 % after buffering

   * - 004
     - a157229
     - detailed placement
     - -0.45
     - -17 (after buffering)
     - -0.28 (fast)
     - not routed
     - not routed
     - 158,210 cells; core 4,738.6 x 1,353.2 um, 53.0 % after buffering
   * - 005
     - 0b5d428
     - detailed placement
     - +0.27
     - 0
     - -0.29 (fast)
     - not routed
     - not routed
     - 150,328 cells; core 4,701.6 x 1,341.9 um, 52.9 % after buffering
   * - 006
     - 0b5d428
     - global route
     - -0.43 (global route)
     - -5
     - -0.67 slow, -0.44 fast
     - 0
     - not routed
     - 21,292 flops on the tree, skew 1.0 ns; 2,569 hold buffers
   * - 007
     - 0b5d428 (flow c9c5d9f)
     - GDS and sign-off
     - -1.73 (sign-off)
     - -10.5 (sign-off)
     - -0.65 slow, -0.45 fast
     - 0
     - 0 (main rules)
     - 199,356 cells, 3.05 mm2; skew 1.67 ns at the flops
   * - 008
     - 0b5d428 (flow 38af48e)
     - detailed route, repair not ended
     - -0.39 (after the tree, as signed off)
     - -
     - met after the tree
     - 0
     - 0 router violations; not signed off
     - 152,046 cells synthesized; spread 0.43 ns at the flops after the tree
   * - 009
     - 294dd5e, ed0c24c
     - base routed and signed off (SIGNOFF FAIL); diesel stopped in its routed repair
     - -0.136 (sign-off, 4 endpoints)
     - -0.45
     - met at every corner
     - 0
     - 13 (Metal2 width and spacing)
     - 202,044 cells, 3.16 mm2; spread 1.28 ns at the flops, routed
   * - 010
     - 4493724, ffa8388, c47596e
     - both revisions to the final layout; not signed off
     - base -0.511, diesel -0.180 (flow's final report)
     - base -0.760, diesel -0.180
     - met at both corners (flow)
     - 0 (flow)
     - not checked
     - base 202,269 cells, spread 1.32 ns; diesel 217,903 cells, spread 0.68 ns

   * - 011
     - ac22231 (diesel), da1f79e (base)
     - route ECO on both; diesel signed off (SIGNOFF FAIL: frozen, slack, clocks, rebuilt); base ECO stopped in its second round (EST-0104)
     - diesel +0.203 in ``func`` (sign-off), shift recovery -0.877; base -0.165 after ECO round 1 (flow)
     - diesel 0 in ``func``, -146.2 in shift recovery; base -0.509 (flow)
     - diesel met at every corner (+0.030 fast)
     - 0 (flow)
     - diesel 0 (main rules)
     - diesel 217,922 cells, 46.6 mW; spread 0.67 ns at the flops
   * - 012
     - b7c37dd (flow), 3beddda (base sign-off), 108e46a (diesel sign-off)
     - route ECO in both modes, diesel pins on the base's map; base SIGNOFF PASS; diesel SIGNOFF OPEN (31 passed, ``clocks`` open)
     - base +0.146, diesel +0.208 in ``func``; shift +0.517 and +0.890
     - 0
     - met at every corner (base +0.023, diesel +0.031 fast)
     - 0 (flow)
     - 0 (main rules), both
     - base 202,362 cells, 44.6 mW; diesel 217,979 cells, 46.6 mW, clock slew 311 ps
   * - 013
     - aad798e (flow), c2a637a (diesel sign-off), 2584fed (base sign-off)
     - route ECO with a buffer for each clock sink over 0.19 ns at slow; both revisions SIGNOFF PASS with ``--release``
     - base +0.135, diesel +0.223 in ``func``; shift +0.517 and +0.883
     - 0
     - met at every corner (base +0.023, diesel +0.031 fast)
     - 0 (flow)
     - 0 (main rules), both
     - base 202,360 cells, 44.6 mW, clock slew 143 ps; diesel 218,013 cells, 46.6 mW, clock slew 122 ps
   * - 014
     - ead4498
     - no layout change: views' netlist with the antenna diodes; every ``make views`` check passes in both; both SIGNOFF PASS with ``--release``
     - as run 013
     - 0
     - as run 013
     - 0 (flow)
     - 0 (main rules), both
     - as run 013
   * - 015
     - 1d57d94
     - diesel only, from an empty build folder: target density 0.63 and gated subtrees of ``sg13g2_buf_4``; global routing reached (west part 64.1 %, against 69.85 % in run 013), detailed routing stopped for memory after 2 h 56 min (west part 64.3 % after its first repair round)
     - -0.034 after the repair at global routing (1 endpoint; flow's figure)
     - -0.034 (flow's figure)
     - -0.078 fast (flow's figure, 8 endpoints)
     - 0
     - not routed
     - west part 61.4 % after placement, 64.06 % after the tree; bands 62.5 %, 62.6 %
   * - 016
     - 1d57d94 (diesel), 9e42b31 (fill)
     - diesel: route stage ended (no routing violation) and route ECO round 1; base: metal fill of its final layout (``make fill``), density rules pass but TM2.c
     - -0.456 after route ECO round 1 (448 endpoints; flow's figure)
     - -82.506 (flow's figure)
     - -0.005 slow (flow's figure, 2 endpoints); fast met
     - 0
     - 0 routing violations (flow); base with fill: main rules 0, density TM2.c only
     - diesel west part 64.3 % after the route stage; bands 63.0 %, 63.1 %
   * - 017
     - d51645f (RTL), 1738a24 and 60aaddb (base flow), a894fba (diesel route stage)
     - RTL mends; both revisions from empty build folders, route stages taken up after a stop (``make route-resume``). Base laid out to the end (route ECO of two rounds) and signed off: SIGNOFF FAIL (``slack``; ``electrical``, one SRAM output at 64.79 fF against 64 fF; ``rebuilt``, views still run 013's); diesel through its route stage's first repair round
     - base -0.068 signed off (2 endpoints, clock-gate enables); diesel -0.083 after route repair round 1 (flow's figure)
     - base -0.093 signed off; diesel -0.260 (flow's figure)
     - base +0.037 fast, signed off; diesel met after round 1 (flow's figure)
     - 0
     - base 0 (main rules), LVS passes; diesel 0 routing violations (flow)
     - base final: bands 57.0 %, 57.4 %, west part 65.0 % (check fails at 65 %); diesel utilization at floorplan 56.6 % (check 56 %)
   * - 018
     - 1ed1a5d (RTL), a4856c9 (flow)
     - geometry unit with one shared interpolation product; both revisions from synthesis, route stages taken up after a stop (``make route-resume``). Base laid out to the end (route ECO of two rounds, pins moved to the pin map) and signed off: SIGNOFF FAIL on ``slack`` alone (29 checks passed); diesel through its route stage and route ECO round 1
     - base -0.003 signed off (1 endpoint, through two delay cells used as fanout buffers); diesel -0.855 after route ECO round 1 (flow's figure)
     - base -0.003 signed off; diesel -16.735 after route ECO round 1 (flow's figure)
     - base met at every corner, signed off; diesel -0.021 slow after route ECO round 1 (flow's figure)
     - 0 (both)
     - base: LVS passes, antenna passes, 0 routing violations; diesel 0 routing violations (flow)
     - utilization at floorplan: diesel 55.85 % (check 56 % passes), base 51.08 %; after legalization bands base 51.8 %, 51.3 %, west 57.9 %; diesel 59.7 %, 60.5 %, west 61.6 %
   * - 019
     - 1ed1a5d (RTL), 156a86e (base flow), 9381a6d (diesel flow)
     - both revisions again from synthesis, pins drawn from the pin map before placement; the diesel's clock-tree buffers over 0.19 ns made stronger at global routing (129). Base in its route stage's repair round 1 and diesel in detailed routing at the stop
     - base -1.683 after detailed routing, extracted; diesel -0.347 after repair at global routing (flow's figures)
     - base -10.890 after detailed routing; diesel -0.347 at global routing (flow's figures)
     - base -0.188 fast after detailed routing; diesel -0.603 slow at global routing (flow's figures)
     - 0 (both)
     - base 0 routing violations after detailed routing (flow)
     - utilization at floorplan as run 018; after legalization bands base 52.0 %, 51.4 %, west 57.9 %; diesel 59.5 %, 59.9 %, west 61.8 %
   * - 020
     - 1ed1a5d (RTL), 5d9e160 (flow)
     - both revisions again from synthesis; at global routing stronger drivers on paths under 0.3 ns, repair margins of 20 % and 0.1 ns hold, split clock buffers; antennas once after the route stage's repair. Base in its route ECO, diesel in its route stage's repair (see the record)
     - base met in the functional mode after its route stage, -0.353 with the test controls free at its route ECO; diesel -0.569 after detailed routing, extracted (flow's figures)
     - base -10.969 at its route ECO; diesel -17.978 after detailed routing (flow's figures)
     - base met after its route stage; diesel -0.864 slow after detailed routing (flow's figures)
     - 0 (both)
     - 0 routing violations after detailed routing (both, flow)
     - after legalization as run 019
   * - 021
     - 1ed1a5d (RTL), eb88be7 (base flow; sign-off at b25870e), 4155aef (diesel flow from the tree on)
     - both revisions again from synthesis. Base laid out to the end (route ECO of one round) and signed off: SIGNOFF PASS, 30 checks, and every step of ``make signoff``. Diesel: a repeater on its long one-sink clock wire at global routing, then in its route stage (see the record)
     - base +0.128 signed off; diesel met after the repair at global routing (flow's figure)
     - base 0 signed off
     - base +0.037 fast, signed off; diesel -0.002 slow, -0.034 fast after the repair at global routing (flow's figures; run 020: -0.300, -0.246)
     - 0 (both)
     - base 0 (main rules), LVS passes
     - base final: bands 56.6 %, 56.2 %, west part 64.2 %; 202,930 cells

Records: ``001-first-synthesis.rst``, ``002-first-placement.rst``,
``003-operand-selection.rst``, ``004-placement-density.rst``, ``005-placed-timing-met.rst``, ``006-clock-tree.rst``, ``007-first-routing.rst``,
``008-clock-gates-by-region.rst``, ``009-repair-on-global-routes.rst``,
``010-routed-repair-from-copies.rst``, ``011-route-eco.rst``,
``012-eco-both-modes-and-pins.rst``, ``013-clock-sinks.rst``,
``014-views-netlist.rst``, ``015-diesel-density.rst``,
``016-diesel-final-fill.rst``, ``017-rtl-mends.rst``,
``018-shared-product.rst``, ``019-pins-from-map.rst``,
``020-drivers-at-global-routing.rst``, ``021-layouts-from-synthesis.rst``.
WNS is the flow's figure after detailed placement up to run 005 and the
sign-off figure from run 007 on, except where the row says otherwise; TNS is
at the slow corner in ``func``.
