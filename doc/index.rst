===============================
Templemore-CTE documentation
===============================

Templemore-CTE is the two-zone cylinder thermodynamics engine of the engine
hardware-in-the-loop simulator ASIC. It integrates sixteen cylinders in two
lanes, with ten SRAMs, in IHP SG13G2 at 117.5 MHz.

* `Specification <specification.rst>`_ gives the function, the fixed-point
  arithmetic, the state loop and its stage budget, the memories, clocks and
  resets, the size estimate and the floorplan.
* `Interface <interface.rst>`_ gives the ports, the register map, the word
  formats and the outcome wherever requests meet.
* `Design review <design_review.rst>`_ lists the findings of the review of
  the plan and of its second review, their fixes and the runs that cover
  them.
* `Integration <integration.rst>`_ gives the outline, pins, power feed,
  clocks and views that the chip needs.
* `Release notes <release-notes.rst>`_ give what each release holds and
  what release 1.0 still waits for.
