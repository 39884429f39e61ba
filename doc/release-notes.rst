==================================
Templemore-CTE release notes
==================================

Release 1.0 (not yet cut)
=========================

Release 1.0 will hand off both revisions of the block, base and diesel, in
one outline with one pin placement. It has not been cut: neither revision passes
sign-off yet (base: run 009, diesel: run 011, both SIGNOFF FAIL). This page lists what exists and what the release waits
for.

What exists
-----------

* RTL of both revisions (``rtl/``; the diesel revision behind
  ``CTE_DIESEL``, with the base netlist unchanged by it), the reference
  model, the bench and its cases.
* Constraints for the functional and scan shift modes
  (``flow/constraints/``).
* The flow to GDS (``flow/``) and the sign-off configuration of each
  revision: ``signoff/cte.toml`` for the base, ``signoff/cte-diesel.toml``
  for the diesel, which adds the comparison of its outline, pins and pin
  order with the base's final layout.
* The base revision's views from run 009 under ``views/base/``: the LEF
  abstract, Liberty at the slow, typical and fast corners and the SDC of each
  mode, each checked by ``make views`` (pins against the database, each
  Liberty read in OpenSTA, each SDC read alone on the netlist, and a small
  top timed by the Liberty against the block's own port slacks). GDS, final
  netlist and SPEF are built by ``make views`` and not committed.
* The diesel revision's views from run 011 under ``views/diesel/``, the
  same set, every check passing.
* The outline and pin comparison of the two revisions
  (``doc/outline_pins.rst``, ``make outline-pins``).

What release 1.0 waits for
--------------------------

Base revision (run 009, ``make signoff``, which ended SIGNOFF FAIL):

* setup at the slow corner misses by 0.136 ns at 4 clock-gate enables of
  lane 0's cylinder 2 bank (``cte-base:slack``);
* 2 Metal2 width and 11 Metal2 spacing errors in the DRC deck (``cte-base:drc``);
* 28,386 minimum-area errors, 24 Metal2 spacing errors and 1 notch in
  sign-off's routing check, because the routed repair's extraction dropped
  the router's patches (``cte-base:routing``);
* 30 pins over the slew limit and 23 over the capacitance limit at the slow
  corner after the repair's changes were routed (``cte-base:electrical``).

Run 010 took both revisions to a final layout; run 011's route ECO took the
base's flow figure from -0.511 to -0.165 ns after one round; its second
round stopped with EST-0104 in the resizer, so the base has no new final
layout or sign-off yet.

Diesel revision (run 011, ``make signoff REVISION=diesel``, SIGNOFF FAIL
with 27 checks passing, among them functional setup and hold, electrical,
routing, DRC, LVS and IR drop):

* its pins are not placed as the base's: 215 of 237 differ
  (``cte-diesel:frozen``);
* recovery in the shift mode misses by 0.877 ns at 333 endpoints behind
  ``rst_n``'s test bypass (``cte-diesel:slack``);
* 2 clock pins reach 311 ps of slew at the typical corner
  (``cte-diesel:clocks``);
* the west part of its final layout is at 70.0 % density against 65 %
  (the project's floorplan check).

Both revisions must then pass ``signoff run ... --release``, or keep each
open item in ``signoff/pending`` with its reason, before this page names
the release commit.
