=============================================
Place 5: timing-driven placement and a fence
=============================================

Route 2 missed setup by 2.6 ns after routing on paths from the window unit into the event writer.
The window unit had been spread from the centre column into the east strip, and one of its nets,
``net3027`` (a ``sg13g2_buf_1`` fan-out buffer), was routed over 2,589 um for pins within a
box of 250 x 454 um. Its extracted capacitance was 0.53 pF against 0.15 pF estimated at
placement. Two changes to placement were tried on the same netlist and floorplan, judged at
placement with the sign-off constraints of the flow's mode and ideal clocks.

Fence
=====

An inclusive region held the window unit's 311 registers in the centre column (x 965.5 to
1,360 um, y 440 to 900 um from the core origin). Global placement did not converge with it::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
   invalid step length (Inf or NaN).

The region's overflow stayed at 6.90 from the first iteration on. The fence was dropped.

Timing-driven placement
=======================

``GPL_TIMING_DRIVEN`` was on (variant ``tdp``), with the flow's defaults for its weights, and
everything else as in the base variant. Table 1 compares the two placed databases after the
placement repair.

.. table:: Table 1. Placement with and without timing-driven weights

   ======================  ============  ============  ============
   Placement               WNS (ns)      TNS (ns)      HPWL (m)
   ======================  ============  ============  ============
   wirelength only         -4.325        -1,314.7      1.805
   timing-driven           -0.650        -20.3         1.784
   ======================  ============  ============  ============

The median x of the merge registers moved from 1,024 um to 575 um, beside the lane FIFOs, while
the window unit stayed mostly in the east strip (median x 2,013 um against 2,146 um). Place 5
took 266 s on four threads. Timing-driven placement is the flow's setting from this run on.

Not checked
===========

Only the placement stage was run in ``tdp``. Its routed result is route 4.
