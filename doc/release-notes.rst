==================================
Templemore-CTE release notes
==================================

Release 1.0 (not yet cut)
=========================

Release 1.0 will hand off both revisions of the block, base and diesel, in
one outline with one pin placement. It has not been cut. The base revision
passes sign-off on run 012's layout (``signoff run signoff/cte.toml
-D revision=base --release``, SIGNOFF PASS); the diesel revision passes
every check but one (SIGNOFF OPEN, 31 passed, ``clocks`` open). This page lists what exists and what the release waits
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
* The views of both revisions from run 012 under ``views/base/`` and
  ``views/diesel/``: the LEF abstract, Liberty at the slow, typical and fast
  corners and the SDC of each mode, each checked by ``make views`` (pins
  against the database, each Liberty read in OpenSTA, each SDC read alone
  on the netlist, and a small top timed by the Liberty against the block's
  own port slacks). GDS, final netlist and SPEF are built by ``make views``
  and not committed.
* The outline and pin comparison of the two revisions
  (``doc/outline_pins.rst``, ``make outline-pins``): 0 differences in run
  012.

What release 1.0 waits for
--------------------------

Diesel revision (run 012, ``make signoff REVISION=diesel``):

* 2 clock pins reach 311 ps of slew at the typical corner against 150 ps
  (``cte-diesel:clocks``). They sit on a net of the register tree that
  spans 2.07 mm behind one ``sg13g2_buf_8``, as the tree builder left it,
  so the cure reruns the diesel from its tree stage.
* The west part of its final layout is at 70.0 % density against 65 %
  (the project's floorplan check).

``signoff run ... --release`` allows nothing open, so the diesel's release
run waits for the first item. Once both pass, this page names the release
commit.
