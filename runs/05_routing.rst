==================================================
Run record 05: both levels routed to their GDS
==================================================

The slice and then the top were taken from their clock trees through
global routing, detailed routing, fill, the final report and the GDS, the
top on the routed slice's views and GDS. Slack is the worst setup slack
at the slow corner in function mode and the worst hold slack at the fast
corner with ``scan_en`` free, both read again by the project's constraints
on the stage's wires (``flow/figures.tcl``).

1 Slice
=======

The slice routed in one pass. The first global route left 5,871 tracks
over capacity, and its own rounds cleared them. The router left no
violation, and no antenna was found. The table below gives the stages.

========== ======= ========= ======== ======== ======= ======== ==========
Stage      Cells   Area um2  Setup    TNS      Hold    Overflow DRC
                             (ps)     (ps)     (ps)
========== ======= ========= ======== ======== ======= ======== ==========
Placement  24,677  n/a       +104.8   0        -6.2    none     n/a
Tree       25,589  4,166.6   +44.7    0        +9.7    n/a      n/a
Global     26,009  4,200.1   +17.2    0        +12.8   none     n/a
Final      26,009  4,200.1   +25.9    0        +12.2   n/a      0
========== ======= ========= ======== ======== ======= ======== ==========

Sign-off's own timing of the final DEF (``slack``, ``electrical`` and
``clocks``) passed, with +28.3 ps of setup at the slow corner and +11.5 ps
of hold at the fast one. It read a clock latency of 286 ps, 39 ps of skew,
and 33.9 ps between the port registers and their mean, within 5% of the
period. The final figures' setup (+25.9 ps) came within 3 ps of it.

The stages took 17 s (tree), 15 s (global route), 9 s (detailed route),
1 s (fill) and 7 s (final report), and the slice runs from its netlist to
its views in about 4 minutes.

2 Top
=====

Five runs of the top decided its settings. The table below gives them,
with the setup slack of the final layout without the paths from the scan
inputs (see section 3) and sign-off's count of slew faults at the slow
corner.

========================================================= ========= ======= =======
Run                                                       Setup     Hold    Slew
                                                          (ps)      (ps)    faults
========================================================= ========= ======= =======
Flow's repair after global routing                        stopped   n/a     n/a
                                                          at global
                                                          route
No repair_design on global routes, capacity 0.85          -22       +7.4    23
Noise cures off from placement, tree evened on routes     -139      +6.1    n/a
Noise cures off on global routes only, port buffers kept  +7.1      +9.0    102
Two rounds of repair on extracted wires after routing     +7.1      +9.0    0
========================================================= ========= ======= =======

2.1 Congestion
--------------

The flow's repair after global routing buffered every net into or over a
slice for sharper edges (12,917 nets), which no limit asks
for. With 34,256 new buffers the spine reached 285% of its capacity under
the channel between slices 1 and 2, and global routing stopped. With the router's cures of such nets turned off for that
repair, it added 539 buffers for slew alone.

Even before repair, the first global route left 1,769 tracks over capacity
on 1,757 gcell edges in the middle of the spine, each of which still had
free tracks, because the platform holds back a quarter of every layer.
With 15% held back it left 25 tracks on 25 edges, and the router then
routed the top without a violation. Its 12 markers were spacing faults
between the obstructions of the east SRAM column and slice 0, which stood
10 nm apart; the column now stands a halo's width (0.54 um) off the slice.

2.2 Timing
----------

Setup repair after global routing had stopped at a path from a scan input
that it could not mend, and then took back all its other work.
Paths from the scan inputs are therefore left out of setup repair, as is
``scan_en``. The tree is built on estimated wires, and on the global routes
its long trunks across the spine came out slower (the net at the root's
first branch grew from 22.8 fF to 63.1 fF), so skew rose to about 180 ps
and 3,000 to 5,700 hold buffers followed. The router's clock tree repair on
the global routes halved that skew, but hold buffers on the shared segment
of the lane head paths then cost 139 ps of setup, so it was not kept.

Long nets near the channel between slices 1 and 2 met the slew limit on the
global routes, but the detailed router took them round the crowded spine
(a net of 57 um got 240 um of wire) and they missed the limit by up to
230 ps once extracted. Two rounds of repair on extracted wires after
detailed routing (``flow/route_eco.tcl``) took the faults from 137 to 5,
each within 4 ps of the limit. A 10% margin on the limit left 8 and cost
65 ps of setup.

2.3 Stages
----------

The table below gives the stages of the final run. Setup leaves out the
paths from the scan inputs. The placement's slack counts each slice's own
clock latency against the paths out of it, since the top's clock is still
ideal there.

========== ======= ========= ======== ======== ======= ================ =====
Stage      Cells   Area um2  Setup    TNS      Hold    Overflow         DRC
                             (ps)     (ps)     (ps)
========== ======= ========= ======== ======== ======= ================ =====
Placement  41,506  n/a       -564.5   n/a      -3.7    none (trial)     n/a
Tree       43,155  6,314.1   +5.8     0        +10.0   n/a              n/a
Global     47,499  6,713.3   -66.5    -488.8   +10.3   17 tracks, 17    n/a
                                                       edges, all free
Final      47,597  6,720.5   +7.1     0        +9.0    n/a              0
========== ======= ========= ======== ======== ======= ================ =====

The top took 2.5 minutes to place, 36 s for the tree, 55 s for global
routing, 88 s for detailed routing with the two rounds of repair, and 13 s
for fill and the final report, about 11 minutes from its netlist to its GDS.
Its GDS holds the slice's, and the SRAMs stay empty as the platform allows.


3 Open
======

The path from ``scan_in[2]`` to the scan input of ``slice_rst_n[3]`` misses
setup by 124 ps in function mode, and is the only one of the top that does.
Its input delay of 444 ps counts from the mean register arrival (550 ps),
and its data is never taken with ``scan_en`` low. The constraints would need
a false path from the scan inputs in function mode. The top's clock latency
is 549 ps at the slow corner (mean, against the plan's 450 ps), because the
top's registers are balanced against the slices' own 286 ps.
