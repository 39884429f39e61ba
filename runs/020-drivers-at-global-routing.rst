Run 020: stronger drivers and split clock buffers at global routing
===================================================================

The build folders of run 019 did not survive into this run's session, so
both revisions were laid out again from synthesis, on the RTL of commit
1ed1a5d (the same as runs 018 and 019), in the worktrees ``/work/wt-base``
(10 threads) and ``/work/wt-diesel`` (4 threads). Both ran the flow of
commit 5d9e160 from global routing on; the stages before it are those of
commit 156a86e, unchanged since, and gave the same figures as run 019 up
to the tree (placement is the same at 8 and 10 threads: setup +0.154 ns,
bands 52.0 % and 51.4 %, west part 57.9 % in the base).

Flow changes
------------

All four act from the global-route stage on, and were made before either
layout reached it.

* Commit 1c40917 (``flow/scripts/grt_drivers.tcl``): after the repair at
  global routing, in a session of its own, each output pin on a path under
  0.3 ns at slow whose slew passes 0.6 ns gets a stronger driver, by the
  route ECO's rule (buffers and inverters twice their size, other drivers
  an ``sg13g2_buf_8`` beside them on their whole net). Cause: in run 019's
  base an ``sg13g2_nand2b_1`` of the register port's table read drove
  0.189 pF at 1.77 ns of slew on the global routes and 0.278 pF at 2.59 ns
  routed, and its path went from -0.092 to -1.683 ns. The buffer goes in by
  database edits (``flow/scripts/buffer_net.tcl``): in a trial on a small
  block of the platform, the resizer's ``insert_buffer`` stopped with a
  segmentation fault, with and without its options; the edits were timed
  and routed incrementally there.
* Commit 3dff52d: the repair at global routing takes the routed repair's
  slew and capacitance margins (20 %, from 10 %) and a hold margin of
  0.1 ns (from the tree's 0.05 ns). Run 019's base read 9 slew and 23
  capacitance misses once routed, and its worst hold went from -0.074 to
  -0.188 ns at fast.
* Commit 3f40a79: the route stage repairs antennas once, after its last
  repair round, not after each round's routing; each antenna round routes
  again.
* Commit 5d9e160: a clock buffer that stays over 0.19 ns at its largest
  size (``sg13g2_buf_16``) is split: a copy on the same input drives the
  half of its sinks beyond the median along the wider side of their
  extent, each buffer at the centre of its half, in up to five passes. In
  run 019's diesel ``clkbuf_6_40__f_clk_regs`` stayed at 0.675 ns as
  ``sg13g2_buf_16``: its net of 0.414 pF is about 2 mm of Metal4 and
  Metal5, so its slew comes from the wire. A trial on a small block with a
  low limit split 24 buffers and routed and timed them.

Global routing
--------------

Figures are the flow's (its constraints, slow corner unless named, global
routing estimate), from ``5_1_clock_drivers.txt``, ``5_1_grt_summary.txt``
and ``5_1_grt_drivers.txt``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Step
     - Base
     - Diesel
   * - Clock drivers over 0.19 ns
     - 2 changes: ``clkbuf_5_22_0_clk_regs`` (``sg13g2_buf_8``, 0.440 ns)
       made ``sg13g2_buf_16`` (0.385 ns), then split
     - 130 changes, 129 made stronger and ``clkbuf_6_40__f_clk_regs``
       (0.675 ns as ``sg13g2_buf_16``) split; 2 kept, each with one sink:
       ``clkbuf_3_5_0_clk_regs`` at 0.478 ns and ``sram_clkbuf_3_0`` at
       0.192 ns
   * - Before repair
     - setup -0.536 / -0.919 ns (2 endpoints); hold slow -0.239 ns, fast
       -0.190 ns (33)
     - setup -3.456 / -27.539 ns (112); hold slow -0.375 ns, fast
       -0.270 ns (193); run 019: hold slow -0.602 ns
   * - After slew, capacitance and setup repair
     - met at both corners, hold too
     - setup met; hold slow -0.376 ns, fast -0.270 ns
   * - After hold repair
     - met
     - setup -0.116 / -0.472 ns (6); hold slow -0.300 ns, fast -0.246 ns
       (40); run 019: setup -0.347 ns, hold slow -0.603 ns
   * - Stronger drivers (paths under 0.3 ns, slew over 0.6 ns)
     - 10 buffers or inverters made stronger, 26 ``sg13g2_buf_8`` added,
       among them on ``u_regfile/table_select[3]`` and
       ``u_regfile/_2909_`` (``sg13g2_nand2b_1``, 1.194 ns); setup and
       hold met
     - 6 made stronger, 30 added, 8 stages left over the limit; setup met,
       hold slow -0.300 ns, fast -0.246 ns (40)
   * - Overflow; Metal2 and Metal3 use
     - none; 54.9 % and 61.0 %
     - none; 63.3 % and 72.1 %

Stage times (base at 10 threads, diesel at 4): global placement 24 and
29 min, buffering 8 and 8 min, legalization 10 and 12 min, the tree 7 and
8 min, the global router 13 and 26 min.

.. image:: img/base-grt-20.png
   :alt: Base revision at global routing, run 020: SRAMs orange, integrators dark blue, geometry units light blue, burn-rate units green, wall-heat units yellow-green, result FIFO red

.. image:: img/diesel-grt-20.png
   :alt: Diesel revision at global routing, run 020, same colours

Route stages
------------

Figures from ``5_2_repair_summary.txt`` (extracted at both corners,
constraints of the functional mode as sign-off holds them).

Base: detailed routing ended with 0 violations after its 4th optimization
iteration. Extracted: setup -0.018 ns on 1 endpoint, hold met at both
corners, 2 slew and 15 capacitance misses (run 019: setup -1.683 ns on 27
endpoints, hold -0.188 ns at fast on 55, 9 slew and 23 capacitance
misses). Repair round 1 added, resized or moved 329 cells (run 019:
1,687); after its routing, extracted: setup and hold met at both corners,
no slew miss, 3 capacitance misses. Round 2 changed one cell.
Antenna rounds after the last round: 2 (68, then 11 nets found). The
route stage took 10,256 s.

Diesel: detailed routing ended with 0 violations after its 4th
optimization iteration. Extracted: setup -0.569 / -17.978 ns on 83
endpoints, hold slow -0.864 / -7.369 ns, fast -0.484 / -15.111 ns (141
endpoints), 2 slew and 40 capacitance misses. Hold was -0.300 ns at slow
after the repair at global routing. Repair round 1 added, resized or moved
1,520 cells and dropped the wires of 2,273 nets.

Base route ECO
--------------

Figures from ``5_4_eco_summary.txt``. The route ECO judges with the flow's
constraints, with the test controls free, so that the shift mode's paths
are timed too; the route stage's repair judges the functional mode as
sign-off holds it. The pin check found all 235 pins on the pin map.

On the route stage's database, extracted: setup -0.353 / -10.969 ns on 85
endpoints, hold met at both corners, 3 capacitance misses, no clock sink
over 0.19 ns (worst 0.145 ns). Round 1: 20 drivers made stronger, 10 of
them SRAM outputs driving 0.056 to 0.063 pF; 432 cells added, resized or
moved, wires dropped on 741 nets.
