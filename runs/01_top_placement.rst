====================================================
Run record 01: top level placement at 1.111 ns
====================================================

The top level was taken from its synthesized netlist (32,048 cells, the
four slices as placed blocks from their run at ``QUEUE_DEPTH`` 6) through
detailed placement, at 1.111 ns with both corners, 5% derates and the
uncertainties. Seven runs decided the floorplan. Slack below is the worst
setup slack at the slow corner after placement, and the trial route is the
router's global routing of the placed design.

========================================================= ========== ===========
Change                                                    Setup (ps) Trial route
========================================================= ========== ===========
Plan floorplan (35 um spine), cells free                  -341.4     overflow
Completion pipelines and ingress fenced to the west block -201.5     overflow
Spine units fenced under their slices, new buffers        -69.2      overflow
regrouped into the fence they stand in
Spine 45 um, scan pins to the channels, ``scan_en`` in    -91.5      clean
the middle
Setup repair before detailed placement                    +57.3      clean
========================================================= ========== ===========

1 Cause and fix
===============

Left free, the placer stretched the completion pipelines along the spine,
and their paths crossed the die three times in one cycle. Fencing the
ingress, completion pipelines and registers to the west block, and the lane
crossbar and completion group stage of lanes 4s to 4s+3 under slice s, took
the slack from -341 ps to -69 ps.

At a 35 um spine the trial route left 11% of the die over capacity, 138%
at worst, in the middle of the spine. Each lane's four head words meet in
one OR at the lane FIFO, so 1,024 head wires cross the middle of the spine,
not the 512 of the plan, which had assumed an OR along the spine. The spine
was raised to 45 um, and the die is 460.2 um by 139.3 um.

The worst paths of the routable run were the fan-out of ``scan_en`` and
the top's registered reset (14 buffer levels), both repaired in the last
step. Function mode, with ``scan_en`` held low, reads +61.5 ps.

2 Open
======

Hold slack is -9 ps to -10 ps before the clock tree. The fences stay in the
database, so buffers added by the clock tree and hold repair must be
regrouped before the next detailed placement. An OR chain along the spine
would let the spine return to 35 um and is not done.
