==========================================
Run record 10: static drop at the top
==========================================

The top's sign-off in run record 07 read a static drop of 7.17% on VDD and
8.78% on VSS against the top's share of 1.5%, at chain table bank 0 in the
north-west corner of the west block. Each chain table macro counts at
6.18 mW there (4.98 mW from its Liberty view and the 1.2 mW that the
specification adds), so the eight macros draw 49.4 of the top's 64.3 mW,
about 70 mA on each rail, from two columns 8.4 um wide. They reached the M8
and M9 mesh only through the thin M5 and M6 straps over them, and the
nearest bumps of the 50 um pattern stood beside the columns, not over them.

1 Fix
=====

The west block's macros have a grid of their own. M5 straps 0.216 um wide at
a 1.2 um pitch cross the macros' M4 supply pins (126 vias per rail and
macro), M6 straps stand at the macros' own pin pitch of 1.536 um, and four M7
straps per rail and macro, 0.544 um wide, carry the current up to the mesh.
The M5 and M7 straps keep the same margin from both macro edges, which
leaves the pin edge of each column free. Over the whole die the M8 and M9
mesh became 1.5 um straps at a 5 um pitch, which divides the bump pitch, so
that each 16 um bump pad covers three M9 straps of its own rail. No signal
runs above M7, so the mesh costs no routing.

The bumps stand in ten columns 50 um apart from x = 9 um, and down each
column the rails alternate every 25 um from y = 13 um, so that each rail has
a 50 um grid and the first two columns stand over the two macro columns.
The pattern is the chip's, and the integration notes state it. The feed
points are three points on each M9 strap of the bump's rail under its pad
(``make sources``).

2 Results
=========

The table below gives the drop of each step. The estimates are static
analyses of the routed top with the sign-off run's instance power.

=============================================== ======= ======= =================
Case                                            VDD     VSS     Run
=============================================== ======= ======= =================
First pass (old grid, 171 feed points)          7.17%   8.78%   sign-off, run 07
New grid, old bump pattern (estimate)           1.01%   2.23%   estimate
New grid and bump pattern (estimate)            0.79%   0.61%   estimate
New grid and bump pattern, scratch routed top   0.795%  0.621%  sign-off ``ir``
Final top, whole sign-off                       1.09%   1.14%   run T23s
=============================================== ======= ======= =================

The grid alone was not enough: the bump pattern had to stand over the macro
columns too. The worst points moved from the macros to the SRAM clock
buffers beside the west column. The slice keeps its own 0.435% (run S12)
against its 0.5%. On the final top, with its own placement and the feed
points under the new pattern (270 a rail), sign-off reads 7.65 mV on VDD and
8.01 mV on VSS, under the 10.5 mV of the top's share.

The maps below show the cell-level (M1) drop on VSS before and after, on one
colour scale each; the macro columns show blank.

.. image:: ../doc/images/jdu_top_ir_before.png
.. image:: ../doc/images/jdu_top_ir_after.png

3 Unchecked
===========

The flow's own KLayout deck flags every M7 to M8 supply via under its rule
that a V7 cut be as wide as M8 (469 markers in the west block against 147
before). Sign-off's DRC judges the final GDS in the top's whole run T23s.
