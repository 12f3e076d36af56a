=====================================================
Run record 03: top level with the depth-8 slice
=====================================================

With ``QUEUE_DEPTH`` at 8 the slice grew to 98.7 um square and the die to
486.8 um by 146.1 um. The top, placed with its floorplan unchanged, read
-101.2 ps of setup slack at the slow corner, against +57.3 ps with the
depth-6 slice.

1 Cause
=======

The worst path ran from the lane 15 arbiter, under slice 3, to the
``lane_grant[15]`` pin of slice 0 at the far end of the die. Its arrival
(763.9 ps) was normal for 390 um of wire; the slice's timing view put a
415.3 ps setup on the pin:

.. code-block:: text

   u_lane_xbar.g_lane[15].u_arbiter.grant[0]$_SDFF_PP0_/CLK  (SDFHx1)  0.00
   rebuffer7248/Y (BUFx3)                                             584.14
   u_slice0/lane_grant[15] (jdu_slice)                                763.91
   library setup time                                                -415.31
   slack (VIOLATED)                                                  -101.22

Inside the slice the grant fed the root clock gate's enable besides the
queue pop. A gate's enable is checked against the gate's own clock, which
arrives before the tree's leaves, so that term set the pin's setup. A grant
always finds a queued word, and a queued word holds the gate open, so the
term was redundant.

2 Fix and result
================

The grant was taken out of the gate's enable (``rtl/jdu_slice.sv``). The
table gives the slow-corner setup slack after detailed placement.

============ =============== ===============
Level        Before (ps)     After (ps)
============ =============== ===============
slice        +83.6           +81.7
top          -101.2          -32.5
top, func    -101.2          -5.7
============ =============== ===============

The top's worst path is now ``scan_en``'s fan-out, which sign-off's
function mode holds at 0; with it held, the top reads -5.7 ps. Both levels
are within the issue's bound of -56 ps. The slice placed 24,677 cells and
the top 41,785 of its own (32,762 synthesized).
