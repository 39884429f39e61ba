==================================
Templemore-CTE release notes
==================================

After release 1.1 (not released)
=================================

These changes are on the main line and are in no release yet.

* The base revision of the mended RTL (commit 1ed1a5d) is laid out and
  signed off (run 021): SIGNOFF PASS at commit b25870e, setup +0.128 ns,
  hold +0.037 ns, and every step of ``make signoff REVISION=base``. Its
  views replace run 013's under ``views/base``; the abstract is unchanged.
  The diesel of the mended RTL has no finished layout yet, so no release
  is made, and release 1.1 (both revisions) and ``views/diesel`` still hold
  the three faults that the mends below repair.
* At global routing, a clock buffer over the slew limit at its largest
  size that drives one sink at least 200 um away gets a copy of itself
  halfway along its wire (commit 337711a), and the route stage's repair
  judges against the flow's constraints, with the test controls free
  (commit 4155aef). Neither has yet made a finished layout.
* ``flow/flow.mk`` reads the settings in which a revision departs from the
  shared flow from ``flow/revision_REVISION.mk``, and hashes that file into
  the revision's stages from placement on. The base has no such file, and
  its stage hashes are release 1.1's.
* The diesel now places at a target density of 0.63 (0.72 before). It also
  builds its tree with ``sg13g2_buf_4`` as the root buffer. That buffer
  also builds every subtree under a clock gate, which used
  ``sg13g2_buf_16`` at every level. In run 015 its west part reads 64.1 %
  at global routing, against 69.85 % in release 1.1's layout. Its final
  layout, views and sign-off are not made yet, so release 1.1's diesel
  views and figures still stand (``runs/015-diesel-density.rst``).
* ``make signoff REVISION=base`` passed every step from a clean checkout
  with an empty build folder (commit ba7376a, runs 014 and 015). Its final
  DEF and netlist equal release 1.1's, and its GDS differs only in its
  time stamps.
* The kit's density rules, run through sign-off with ``[decks] density =
  true`` on the base's final layout, fail on twelve rules: the layout has
  no metal fill, so Metal1 to Metal5, TopMetal1 and TopMetal2 fall under
  the kit's minimum densities. The kit's main rules pass. Metal fill is not
  part of the flow, and this is open.
* The stricter antenna deck marks nothing in the SRAMs' own GDS. The two
  marks at gates inside SRAM outlines are therefore made by the routed
  nets into them.
* ``make fill`` (run 016) writes ``6_final_fill.gds``: the final GDS with
  metal fill in its top cell, from the project's
  ``flow/scripts/metal_fill.drc``. On the base, the kit's density rules
  then fail only TM2.c, which falls to the chip. Sign-off does not read the
  filled GDS yet, and the hand-off GDS has no fill.
* The diesel's route stage from the run 015 settings ran to its end in run
  016: no routing violation, setup -0.526 ns on one endpoint, hold met,
  west part 64.3 %.
* The route ECO renames cells and nets that the resizer cloned into the top
  module under a hierarchical name, so that the extracted parasitics keep
  their wires (commit 3ea5079). It reruns the route ECO of both revisions.
* The geometry unit interpolates the volume derivative *dV* inside its table
  row, as it does the reciprocal volume, at the step's resolution:
  dV = wr + (((wn - wr) * fr9) >> 9) with w = ``dV_word`` >> 6. It reads the
  geometry table twice for each slot, the next row and then the row, and
  one 19 by 10 product serves both interpolations on alternate cycles. Row
  0's ``dV_word`` must be zero, because it also ends row 511. The model, the table
  generator, the cases and the RTL of both revisions change with it, so
  release 1.1's netlists and layouts no longer match the RTL. The
  floating-point check holds the pressure within 1 % at every step of the
  cycle, motored and fired.
* A combustion event whose burn the sequencer had started for the step
  after a halt is armed again by the next run start, so that it burns in
  the first step of the new run that reaches its ``soc``. The same holds
  for pilot events and for an event applied at a priming step during which
  ``RUN`` was cleared. Before, the event was lost with no trace but
  ``EVENT_COUNT``.
* Every multiplexer in front of an SRAM input is steered by flops without
  reset, so that a core reset at any moment can only cancel a memory
  access. Before, a reset just before a clock edge could move a state
  write to another word. The reset skew check now lets each flop at an
  SRAM input take its old or its new input at a reset edge, bit by bit.
* CI runs the function checks (lock, design, bench, mutants, coverage) of
  the diesel revision as well, in its own sign-off configuration.
* With these changes the diesel reads 55.85 % utilization at floorplan in
  the base outline, under the floorplan check's 56 % for the planned "about
  54 %", and the base 51.08 % (run 018). A first form of the interpolation,
  with a product of its own for *dV*, had taken the diesel to 56.6 %
  (run 017).

Release 1.1
===========

Release 1.1 corrects the hand-off netlist of both revisions and changes no
layout: its design content is that of commit ead4498, with run 013's
layouts and the same committed LEF, Liberty and SDC files as release 1.0.
The commits after it change records and documents, and (71bde98) make
``make xcheck`` and ``make reset-skew``, and so ``make signoff``, check the
RTL of the revision named: before it they checked the base's RTL for both.
The diesel's RTL passes both (reset skew: 460 trials, 0 failures).

What changed
------------

* ``make views`` writes ``cte.v`` from the final database with the antenna
  diodes, which the SPEF files name (``scripts/views/write_verilog.tcl``).
  Release 1.0's netlist was the flow's ``6_final.v``, which leaves them
  out, so a timer reading it with the SPEF dropped the RC network of every
  net with a diode (``runs/014-views-netlist.rst``).
* The views' port timing stops on any parasitic name that the netlist
  lacks, and ``make view-fault-netlist`` shows it failing on ``6_final.v``.
* Every check of ``make views`` now passes for both revisions. Release
  1.0's open item on the diesel's fast-corner view is closed: the top and
  the block now read ``reg_wdata[2]`` within 2 ps.

Sign-off
--------

On the tree of commit ead4498, with run 013's layouts:

* diesel: ``signoff run signoff/cte-diesel.toml -D revision=diesel
  --release``: SIGNOFF PASS, 32 passed (not applicable: levels, faults),
  about 2,830 s;
* base: ``signoff run signoff/cte.toml -D revision=base --release``:
  SIGNOFF PASS, 31 passed (not applicable: frozen, levels, faults), about
  2,360 s.

Both compared their figures with run 013's in ``runs/signoff.csv``
(``record``, 16 of 16 within the bar). ``signoff/pending`` is empty.

Open items
----------

* The diesel's final layout places its west part at 70.0 % density, above
  the 65 % of the project's floorplan check (63.5 % at placement, where the
  plan judges the bands). ``make signoff REVISION=diesel`` fails on it. A
  probe of the diesel's databases puts 6.0 points of the west part's
  density in the 4,257 clock-tree buffers that the tree stage adds there
  (63.5 % after detailed placement, 69.8 % after the tree, 70.0 % routed),
  so a cure reruns the revision from its placement or its tree.
* The base's ``clk`` flops spread over 1.26 ns at the slow corner, against
  0.4 ns aimed at. Sign-off ``clocks`` passes, and timing is met with it.
* ``make signoff`` was not run from a clean checkout for either revision:
  a rebuild from synthesis takes longer than a working session (run 009
  rebuilt the base to its final layout in about 4 h 32 min, before the
  route ECO stage, which took 1 h 47 min in run 013). The sign-off runs
  above used the cached build, in which run 013 reran the route ECO and
  every later stage; the earlier stages come from runs 009 and 010 with
  unchanged hashes. On that cached build ``make signoff REVISION=base``
  passed every step; the diesel's was stopped for memory before its end.
  A rebuild of the base from an empty build folder reproduced the cached
  stages' figures through global routing (``runs/014-views-netlist.rst``);
  its detailed routing and later stages had not ended.
* The kit's extra DRC rules and its density rules were not run by sign-off,
  and the SRAMs are checked as black boxes.
* A stricter copy of the kit's antenna deck, which counts no protection from
  a driver that only a higher metal joins, marks three nets in the base's
  layout: cumulative ratios of 246.2, 214.4 and 200.06 against 200, two of
  them at gates inside SRAM outlines (``runs/014-views-netlist.rst``).
  Sign-off's ``antenna`` check passes. Their cause was not traced.

Release 1.0
===========

Release 1.0 hands off both revisions of the block, base and diesel, in one
outline with one pin placement. Its design content is that of commit
2584fed: RTL, constraints, flow, sign-off configuration and the views of
both revisions from run 013. The commits after it up to the one that adds
this page change only records and documents (``runs/``, ``README.md``,
``doc/``, ``views/README.rst``).

Sign-off
--------

Both revisions pass the release run of sign-off on run 013's layouts
(``runs/013-clock-sinks.rst``):

* base: ``signoff run signoff/cte.toml -D revision=base --release`` on the
  tree of commit 2584fed: SIGNOFF PASS, 31 passed (not applicable: frozen,
  levels, faults);
* diesel: ``signoff run signoff/cte-diesel.toml -D revision=diesel
  --release`` on the tree of commit c2a637a, which differs from 2584fed
  only in the base's view files: SIGNOFF PASS, 32 passed (not applicable:
  levels, faults).

Both release runs compared their figures with run 012's in
``runs/signoff.csv`` (``record``, within 2 %); recording runs afterwards
wrote run 013's figures there. ``signoff/pending`` is empty. Both modes meet setup and hold at the slow,
typical and fast corners in both revisions (base setup +0.135 ns and hold
+0.023 ns, diesel +0.223 ns and +0.031 ns, worst of both modes).

What the release holds
----------------------

* RTL of both revisions (``rtl/``; the diesel revision behind
  ``CTE_DIESEL``, with the base netlist unchanged by it), the reference
  model, the bench and its cases.
* Constraints for the functional and scan shift modes
  (``flow/constraints/``).
* The flow to GDS (``flow/``) and the sign-off configuration of each
  revision: ``signoff/cte.toml`` for the base, ``signoff/cte-diesel.toml``
  for the diesel, which adds the comparison of its outline, pins and pin
  order with the base's final layout.
* The views of both revisions from run 013 under ``views/base/`` and
  ``views/diesel/``: the LEF abstract, Liberty at the slow, typical and
  fast corners (each written with only its own corner loaded) and the SDC of
  each mode. GDS, final netlist and SPEF are built by ``make views`` into
  ``build/views/NAME/`` and not committed (``views/README.rst`` gives their
  sizes).
* The outline and pin comparison of the two revisions
  (``doc/outline_pins.rst``, ``make outline-pins``): 237 pins, 0
  differences on run 013's final databases.
* Integration notes for both revisions (``doc/integration.rst``).

Open items
----------

These stand open in release 1.0. None is a sign-off item; each is a check
or an aim of the project's own.

* The diesel's final layout places its west part at 70.0 % density, above
  the 65 % of the project's floorplan check (63.5 % at placement, where the
  plan judges the bands). ``make signoff REVISION=diesel`` fails on it.
* The diesel's views fail the project's top check at the fast corner: at
  ``reg_wdata[2]`` and ``reg_wdata[26]`` a top that times the block by its
  fast Liberty reads up to 33 ps later data than the block does, against a
  margin of 23 ps (``views/README.rst``). The slow and typical views pass.
  ``make views REVISION=diesel``, and so ``make signoff REVISION=diesel``,
  fail on it. The cause is partly traced (``views/README.rst``).
* The base's ``clk`` flops spread over 1.26 ns at the slow corner, against
  0.4 ns aimed at. Sign-off ``clocks`` passes, and timing is met with it.
* ``make signoff`` was not run from a clean checkout for either revision.
  The sign-off runs above used the cached build, in which run 013 reran the
  route ECO and every later stage; the earlier stages come from runs 009 and
  010 with unchanged hashes.
* The kit's extra DRC rules and its density rules were not run by sign-off,
  and the SRAMs are checked as black boxes.
