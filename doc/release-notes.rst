==================================
Templemore-CTE release notes
==================================

Release 1.0 (not yet cut)
=========================

Release 1.0 will hand off both revisions of the block, base and diesel, in
one outline with one pin placement. It has not been cut: the diesel
revision has no finished layout, and the base revision is signed off with
items still open. This page lists what exists and what the release waits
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

What release 1.0 waits for
--------------------------

Base revision (run 009, ``make signoff``, which ended SIGNOFF FAIL):

* setup at the slow corner misses by 0.136 ns at 4 clock-gate enables of
  lane 0's cylinder 2 bank (``cte:slack``);
* 2 Metal2 width and 11 Metal2 spacing errors in the DRC deck (``cte:drc``);
* 28,386 minimum-area errors, 24 Metal2 spacing errors and 1 notch in
  sign-off's routing check, because the routed repair's extraction dropped
  the router's patches (``cte:routing``);
* 30 pins over the slew limit and 23 over the capacitance limit at the slow
  corner after the repair's changes were routed (``cte:electrical``).

Run 010 took both revisions to a final layout with the routed repair's
parasitics extracted from written copies, so that the router's patches stay
(flow's final report: base setup -0.511 ns at 2 endpoints, diesel -0.180 ns
at 1, hold met); neither layout has been signed off yet.

Diesel revision:

* its sign-off with ``make signoff REVISION=diesel``, its
  views, and the outline and pin comparison (``make outline-pins``, written
  to ``doc/outline_pins.rst``).

Both revisions must then pass ``signoff run ... --release``, or keep each
open item in ``signoff/pending`` with its reason, before this page names
the release commit.
