==============================
Templemore-CTE integration
==============================

Templemore-CTE is one flat hardened block of the simulator ASIC. Its
sign-off timing is the flat timing of the block itself, since it has no
partitions of its own. This note gives what you need to place it on the
chip, feed it and time it. The ports and registers are described in
Templemore-CTE interface, and the design in Templemore-CTE specification.

Outline and pins
================

The outline was fixed at RTL freeze (commit 0b5d428) and is the same for
both revisions.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 4,721.76 x 1,364.58 um (6,443,219 um2)
   * - Core
     - 4,701.6 x 1,341.9 um, at (10.08, 11.34) um from the die's origin
   * - Routing layers of the block
     - Metal1 to Metal5. TopMetal2 is left free for the chip.
   * - Supply pins
     - ``VDD`` and ``VSS`` on TopMetal1 straps, north to south
   * - North edge
     - ``clk``, ``rst_n``, ``crank_*``, ``event_*``, over the west free span
   * - South edge
     - ``result_*``, over the west free span
   * - West edge
     - ``reg_*``, ``host_clk``, ``host_rst_n``, ``scan_*``, ``test_mode``

The engine-cycle model should sit north of the block and the
sensor-synthesis block south of it, because their ports have a budget of
3.4 ns. The register port and scan arrive from the far side of the die with
a budget of 11 ns.

Power
=====

The block's grid has Metal1 rails, Metal5 straps over the SRAMs and
TopMetal1 straps of 2.2 um at a pitch of 75.6 um for each net, which are its
supply pins. The chip feeds them from TopMetal2 straps that cross the block
east to west. The block's IR-drop analysis takes its feed points where the
chip's straps of a net cross the block's straps of the same net, with one
strap of each net every 150 um of the block's height. If the chip's grid has
a wider pitch, the block's share of the 3 % drop must be checked again at
that pitch. The drop of the chip's grid above the pins adds to the block's.

The sign-off configuration takes these feed points from
``signoff/cte.sources.toml``, which ``scripts/power_sources.tcl`` writes from
the final database (``make power-sources``). VDD straps of the chip are
assumed 37.5 um above the die's south edge and then every 150 um, and VSS
straps 75 um above each VDD strap, which gives 558 VDD and 567 VSS feed
points. If the chip's straps lie elsewhere, run the script again with the
positions changed and repeat the IR-drop check.

Clocks and timing
=================

``clk`` (8.51 ns) and ``host_clk`` (20 ns) are asynchronous. The register
port crosses between them inside the block, so the chip needs no crossing
of its own. Port budgets count from the mean clock arrival at the block's
registers, as the block's SDC states with ``at_mean_arrival``. On the
routed base revision (run 009, extracted), ``clk`` reaches the flops 2.49 ns
after the pin on average at the slow corner and 1.02 ns at the fast corner,
and ``host_clk`` 0.48 ns and 0.21 ns; the SRAM clocks lead the flops' mean
by 1.23 ns at slow. The chip's tree must balance against these delays. The
flops of ``clk`` spread over 1.28 ns at the slow corner on the routed
database (0.43 ns with placement parasitics after the tree), which is an
open item of the block. The flops on port paths lie within 0.16 ns of the
mean, inside 3 % of the period.

The constraints are ``flow/constraints/cte_func.sdc`` for the functional
mode and ``flow/constraints/cte_shift.sdc`` for scan shift at 25 MHz.

Resets and test
===============

``rst_n`` and ``host_rst_n`` are asserted asynchronously and released
through a synchronizer in each domain, so the chip may drive them from any
clock. ``test_mode`` bypasses the synchronizers for scan. The block has
eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on
``clk`` and chain 7 on ``host_clk``, shifted with ``scan_en`` high.

Views
=====

``make views REVISION=NAME`` writes the hand-off views of the routed block
to ``build/views/NAME/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``cte.lef``
     - Abstract, 4,721.76 x 1,364.58 um, class BLOCK, signal pins on their
       layers, VDD and VSS straps on TopMetal1, the outline obstructed on
       Metal1 to Metal5
   * - ``cte_slow.lib``, ``cte_typ.lib``, ``cte_fast.lib``
     - Timing models at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C,
       each written in a session with only its own corner loaded
   * - ``cte_slow.spef``, ``cte_typ.spef``, ``cte_fast.spef``
     - Extraction with the kit's rules, capacitance scaled by 1.12 at slow and
       0.88 at fast
   * - ``cte_func.sdc``, ``cte_shift.sdc``
     - Constraints of each mode as plain numbers, reading nothing else
   * - ``cte.v``, ``cte.gds``
     - Final netlist and layout

The same target checks the LEF's pins against the database, reads each
Liberty file in OpenSTA and each SDC alone on the netlist, and times a small
top that holds the block by its Liberty and port budgets against the
block's own port slacks. On run 009's base revision all seven checks pass.

The LEF, the Liberty files and the SDC of the base revision from run 009
are committed under ``views/base/`` (``views/README.rst`` names their
generators), and sign-off's ``rebuilt`` check compares them with a fresh
build. That layout still misses setup by 0.136 ns at 4 internal endpoints
and has 13 Metal2 errors in the DRC deck (see the README), so the views
serve the chip's floorplan and budgets, not its sign-off. The GDS (222 MB),
the final netlist (50 MB) and the SPEF files (214 MB each) are built in
``build/views/base/`` and not committed. The diesel revision's views are
not built: its layout has not been finished, so the comparison of the two
revisions' outlines and pins (``make outline-pins``) has not been run.
