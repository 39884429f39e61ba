Run 014: the views' netlist with the antenna diodes
====================================================

Run 014 changes no layout. It rebuilds the hand-off netlist of run 013's
final databases and reruns the checks of ``make views`` for both
revisions, with the view scripts of commit ead4498. Every flow stage kept
its hash (``make views REVISION=diesel NUM_CORES=6`` and ``REVISION=base
NUM_CORES=8``, the thread counts of run 013).

What failed
-----------

In run 013 the diesel's top check at the fast corner failed
(``build/views/diesel/work/check_top_fast.txt``)::

    margin 0.023 ns for the ports of host_clk, the delay of its driver into host_clk
    FAIL reg_wdata[26] setup: block 7.847 ns, top 7.824 ns, -0.024 ns apart
    FAIL reg_wdata[2] setup: block 7.907 ns, top 7.875 ns, -0.032 ns apart
    FAIL reg_wdata[2] hold: block 0.313 ns, top 0.345 ns, +0.033 ns apart

Diagnosis
---------

The top reads its slack from the fast Liberty view, which
``write_liberty.tcl`` writes from the final database and the fast SPEF.
The block's own slack comes from ``block_ports.tcl``, which read the views'
netlist ``cte.v`` (then a copy of the flow's ``6_final.v``) with the same
SPEF and suppressed OpenSTA's messages 1648 and 1650.

A probe timed ``reg_wdata[2]`` both ways at the fast corner with the
views' SDC and no derates:

* From ``cte.v``: the port's net showed no wire delay between the pin and
  ``input21540/A`` (a buffer about 570 um from the pin), and the driver
  saw a lumped 0.1198 pF. Setup slack 7.9067 ns, hold 0.3126 ns.
* From ``6_final.odb`` (OpenROAD, same SPEF and SDC): setup slack
  7.8730 ns, hold 0.3448 ns, within 2 ps of the top's 7.875 and 0.345 ns.

The SPEF's net for ``reg_wdata[2]`` holds 12 resistors (491 ohm) from the
pin through ``ANTENNA_*`` to the buffer. ORFS writes ``6_final.v`` without
the physical-only cells, antenna diodes among them, so the netlist had no
instance for the diode that the SPEF names; OpenSTA then drops the net's
RC network. Read with a redirect, ``read_spef`` on ``6_final.v`` gave
3,461 such messages for the diesel at the fast corner, the first::

    Warning 1648: .../cte_fast.spef line 657548, instance ANTENNA_1:A not found.

So the view was right and the block's reference timing was wrong at every
port net with a diode. The same mismatch would have met a chip team that
timed the block from the netlist and SPEF. Why the block's slack at this
port, so timed, moved by 0.034 ns between runs 012 and 013 while the top's
stayed within 1 ps (``views/README.rst`` of run 013) was not traced
further.

Fix
---

* ``scripts/views/write_verilog.tcl`` writes ``cte.v`` from the final
  database and leaves out only the masters without a signal pin (the four
  filler cells); the diodes stay (523 in the base, 541 in the diesel).
* ``block_ports.tcl`` reads the SPEF inside a redirect and fails on any
  message 1648 or 1650, or any other warning or error while reading it.
* ``make view-fault-netlist`` runs ``block_ports.tcl`` on the flow's
  ``6_final.v`` and must see it fail. On run 013 it failed with 3,173
  messages for the base and 3,461 for the diesel.

The committed LEF, Liberty and SDC files are written from the database and
did not change; sign-off's ``rebuilt`` check compares them.

Figures after
-------------

``make views``, nearest the margin of each top check (all seven checks pass
in both revisions):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Revision
     - Slow
     - Typical
     - Fast
   * - base
     - -0.035 of 0.112 ns (``scan_in[4]`` hold)
     - +0.029 of 0.067 ns (``crank_data[8]`` setup)
     - +0.023 of 0.040 ns (``crank_valid`` setup)
   * - diesel
     - -0.031 of 0.090 ns (``scan_in[6]`` hold)
     - +0.025 of 0.053 ns (``crank_data[0]`` setup)
     - +0.018 of 0.032 ns (``crank_data[0]`` setup)

The diesel's fast top now reads ``reg_wdata[2]`` 0.002 ns apart on setup
and 0.001 ns on hold, ``reg_wdata[26]`` 0.004 ns on setup. The base's
nearest figures are the same as in run 013.

Sign-off on the tree of commit ead4498
--------------------------------------

Both release runs were made from a worktree of commit ead4498 on the
cached build:

* ``signoff run signoff/cte-diesel.toml -D revision=diesel --release``:
  SIGNOFF PASS, 32 passed (not applicable: levels, faults), about 2,830 s.
* ``signoff run signoff/cte.toml -D revision=base --release``: SIGNOFF
  PASS, 31 passed (not applicable: frozen, levels, faults), about 2,360 s.

``record`` compared 16 figures of each with run 013's in
``runs/signoff.csv``; all were within the bar. The figures are run 013's
(diesel setup +0.223 ns, hold +0.031 ns, clock slew 121.5 ps, 218,013
cells, 46.6 mW; base setup +0.135 ns, hold +0.023 ns, 44.6 mW).

A probe of the diesel's west part
---------------------------------

The floorplan check still fails on the diesel's final layout (west part
70.0 %, limit 65 %). A probe (OpenROAD, the check's own region and
density procedures from ``flow/scripts/cte_util.tcl``) split the west
part's placed area by cell kind on each stage's database:

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Database
     - Density
     - Flops
     - Other logic
     - Buffers, inverters
     - Clock buffers
   * - ``3_3_place_gp``
     - 63.2 %
     - 34.9 %
     - 23.3 %
     - 5.0 %
     - -
   * - ``3_place``
     - 63.5 %
     - 34.9 %
     - 23.5 %
     - 5.1 %
     - -
   * - ``4_cts``
     - 69.8 %
     - 34.9 %
     - 23.5 %
     - 5.3 %
     - 6.0 % (4,257 cells)
   * - ``6_final``
     - 70.0 %
     - 34.9 %
     - 23.5 %
     - 5.3 %
     - 6.0 %

Hold delay cells and antenna diodes add 0.3 points after the tree. The rise
comes from the clock tree, so a cure reruns the diesel from its placement or
its tree (about 8 hours at 6 threads); it was not attempted.

make signoff
------------

* ``make signoff REVISION=base NUM_CORES=8`` on the cached build, commit
  78ef9b6: every step passed in 2,859 s (every flow stage kept by its
  hash; ``signoff run --record`` SIGNOFF PASS, 30 passed, and
  ``runs/signoff.csv`` unchanged; floorplan check on the final layout,
  west part 63.9 %; xcheck; reset skew; scan shift and its fault test).
* ``make signoff REVISION=diesel NUM_CORES=6`` on the cached build was
  stopped by hand after 1,770 s, inside its sign-off run, when the
  machine's free memory fell to 3 GB beside the clean rebuild below (the
  sign-off's own process held 16 GB). Its outcome is not known from this
  run. Its other steps were then run one by one on the same build: the
  floorplan check on the final layout fails (west part 70.0 %, every other
  line passes, lane bands 60.9 % and 61.2 %); xcheck passes; reset skew
  passes (460 trials, 0 failures, 437 flops with an asynchronous reset);
  scan shift (8 chains, SCAN PASS) and its fault test pass.
* Until this run ``make xcheck`` and ``make reset-skew``, and so ``make
  signoff``, checked the base RTL whatever ``REVISION`` said: the scripts
  read ``designs/base.json`` unless ``DESIGN`` names another. The Makefile
  now passes ``designs/$(REVISION).json``. The diesel's runs above are the
  first on its own RTL (the base's elaborates 323 flops with an
  asynchronous reset, the diesel's 437).
* A rebuild from an empty build folder: a worktree of commit 78ef9b6 with
  ``build`` linked to an empty folder ran ``make signoff REVISION=base
  NUM_CORES=8``. Synthesis took 165 s, the floorplan 102 s, global
  placement 1,075 s, detailed placement 812 s, the tree 291 s and global
  routing 948 s. Against the cached build of runs 009 and 010, the
  synthesized netlist is identical once its source-line attributes are
  removed, and every area, count, slack, wire length and overflow figure
  in the stage metrics of floorplan, placement, tree and global route is
  equal. Detailed routing was still running when this record was written:
  it had made six of the cached run's seven routing rounds (the first and
  the antenna rounds), with the same violation count after every
  iteration (47,714, 10,113, 8,856, 126, 2, 0 in the first).

A stricter antenna deck
-----------------------

Sign-off's ``antenna`` check passes on both revisions. As an extra probe,
the kit's ``antenna.drc`` was run on the base's ``6_final.gds`` in a
stricter copy, which counts no protection from diffusion that only a higher
metal joins (the copy that 'signoff help closing' gives for hardened
blocks; KLayout, 4 threads, 46 min, 7.5 GB). It marked three nets under
rule Ant.b, the cumulative metal to gate area ratio of 200:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Ratio
     - Gate at (um)
     - Instance over the gate
   * - 246.2 (Metal2)
     - 4,301.3, 158.0
     - ``lanes[1].u_lane/u_property_map.u_macro`` (``RM_IHPSG13_1P_512x64``)
   * - 214.4 (Metal2 and Metal3)
     - 4,313.0, 729.0
     - ``lanes[0].u_lane/u_state_unburned.u_macro`` (``RM_IHPSG13_1P_64x64``)
   * - 200.06 (Metal2 to Metal4)
     - 827.6, 349.5
     - ``lanes[1].u_lane/u_burn_rate/place85202`` (``sg13g2_buf_1``)

Two of the gates lie inside SRAM outlines, which sign-off checks as black
boxes. Whether their nets are the SRAMs' own or reach them through the
block's wiring was not traced. The same guide lets a ratio of up to 220
stand, which leaves the 246.2 net over. The
deck's unmodified copy and the diesel's layout were not part of this probe.
