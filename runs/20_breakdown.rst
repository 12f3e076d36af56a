======================================================
Run record 20: where the cells and the power of 1.2 go
======================================================

Release 1.2 holds the slice's layout S14 and the top's layout T25. This
record counts their cells and their power by kind and by cause before
anything was changed for release 1.3. Both layouts were built again from
commit ``b891911`` with ``make views`` on a new machine, and came out byte
for byte equal to release 1.2's (the GDS checksums of run record 18).

1 Cells by kind
===============

``scripts/cell_growth.py`` counts the cells of each final DEF by the step
that added them. The last row is the count that the README gives: fill,
decap, taps and macros aside.

============================= ========= =========
Kind                          S14       T25
============================= ========= =========
Synthesized (macros included) 22,135    27,463
Taps                          1,258     2,901
Ties                          310       599
Clock tree                    229       471
Hold buffers                  837       5,601
Setup repair                  1,247     5,187
Port buffers                  741       1,162
Slew and load repair          2         2,486
Other                         142       531
Cells, taps and macros aside  25,639    43,488
============================= ========= =========

The top's own growth comes in three steps of the flow. Placement adds the
port buffers and 3,716 repair buffers, 595 of them behind tie cells. The
clock tree stage adds the tree and 1,196 hold buffers, and the repair on
global routes adds 4,375 hold buffers and 898 others. The routed repair adds
69 hold buffers and takes 37 out.

2 Hold buffers by cause
=======================

``make hold-chains`` (``scripts/hold_chains.tcl``) follows each chain of hold
buffers to the pin that it feeds, and reads the worst hold path through that
pin at the fast corner on the flow's extraction of the routed top. The table
groups the chains by launch and capture. A buffer that feeds several ends
counts once. The slack is that of the finished layout, with the buffers in.

============================ ====================== ===== ======== ============
Launch                       Capture                Ends  Buffers  Median slack
============================ ====================== ===== ======== ============
slice                        gated register         1,068 2,186    129.3 ps
slice                        free register          12    36       128.7 ps
port lane_cpl_word           gated register         513   1,960    49.4 ps
port ingress_job             gated register         105   309      32.1 ps
port lane_issue_ready        any register           475   315      60 ps
port lane_cpl_valid          any register           58    111      52 ps
other ports                  any register           8     21       30 to 56 ps
gated register               gated register         156   246      70.2 ps
gated register               SRAM                   218   264      43.8 ps
registers                    shift input (SI)       69    90       29 to 34 ps
other registers              registers              9     12       66 to 86 ps
============================ ====================== ===== ======== ============

Two causes account for most of them.

The first is the tree's delay as each stage estimates it. At the clock tree
stage the estimate of the top's leaf nets (M5's resistance) put the mean
register arrival at 456.9 ps at the slow corner, and the slice clock pins
were balanced against it. The global routes read the same tree 170 ps
slower (626.4 ps), and the extraction after routing lay between them
(513.6 ps in a later run of the same tree, T30). The repair on global routes
therefore saw the slices' words arrive early against a late top and padded
every path from a slice: 4,375 hold buffers on T25, before the routed stage
balanced the slice clock pins again on extracted wires. By then those paths
held by 129 ps, and the hold trim (run record 13) touches only the paths
that come near setup.

.. code-block:: text

   u_lane_xbar.g_lane[8].u_fifo.entries[86]/D, fast corner, flow's extraction
   4_cts    (placement estimate, no hold buffer)     slack  +68.0 ps
   5_1_grt  (global route estimate, 4 hold buffers)  slack  +59.9 ps
   6_final  (extraction, the same 4 buffers)         slack +118.9 ps

The second is the inputs' hold budget of 0 ps against the mean register
arrival. Sign-off's derates (5% early and late) on a tree of about 300 ps at
the fast corner open 30 ps between the early arrival of the reference
register and the late arrival of the capturing one, and the lane
completion and ingress registers sit behind leaf gates whose late edge came
43 ps after the reference. Four buffers stand on each such input, where the
finished layout needs two:

.. code-block:: text

   lane_cpl_word[448] -> u_cpl_path.g_lane[14].u_skid.entry_data[0]/D
   reference (early)  284.1 ps   capture clock (late) 327.8 ps
   data: input buffer, AO32, hold17951 hold17952 hold23063 hold24415
   slack +36.0 ps (hold margin 10 ps)

The skew between gated and ungated leaves that run record 13 named is small
by comparison. At the fast corner the top's gated registers arrive between
278.0 and 302.6 ps (median 285.4 ps) and the free ones between 284.2 and
304.0 ps (median 290.1 ps).

3 Setup and slew buffers by cause
=================================

Of the top's 13,274 repair and hold buffers, 12,039 stand in the spine (the
45 um of rows under the slices). Followed back through buffers to the net
that they serve, most stand on the slices' head words, each of which runs
from its slice to the lane's FIFO under the lane's slice, up to three slices
along the spine:

========================================= ======== =========== ===========
Net served                                Setup    Slew, load  Hold
========================================= ======== =========== ===========
``u_sliceN/lane_head[*]``                 1,800    1,045       879
``scan_en``                               566      0           0
``u_sliceN/retire_result[*]``             215      167         161
completion groups 1 to 3                  486      453         0
========================================= ======== =========== ===========

The 566 buffers on ``scan_en`` come from the setup repair at placement,
which timed the scan enable's fan-out at the full rate. Every later repair
holds ``scan_en`` low as function mode does (run record 16), but the one at
placement did not. The repair on global routes also priced 1% of period at
20% of area (``-area_per_period 20``, run record 16), which let it buffer
far beyond what the ends that missed needed, and the routed repair kept
30 ps of setup for a flat read that now uses sign-off's extraction.

4 Power by cause
================

``make power-classes`` splits the flat standard-cell power of the load
window (typical corner) by level and cell class. On the flow's extraction
of S14 and T25 it reads 51.24 mW (sign-off's extraction read 50.64 mW).

=========================== ========= =========
Class (mW)                  Slices    Top
=========================== ========= =========
Registers                   24.40     2.72
Clock tree buffers          11.61     2.79
Clock gates                 0.37      0.71
SRAM and slice clock        0.43      0.24
Logic                       1.49      1.04
Setup, slew and port repair 1.73      3.06
Hold buffers                0.37      0.25
Total                       40.40     10.81
=========================== ========= =========

The slices draw four fifths of the power, and their registers and trees
most of that. In the load window all 952 clock nets of each slice toggle in
every cycle. The slice's root gate opens while the slice is busy, which is
all the time under load, and the storage rows of the lane queues (4,096
flip-flops), the job FIFO (512) and the completion FIFO (265) sit behind it.
Each row is written once in many cycles but took a clock in every one, and
held its value through a multiplexer. The specification (section 8) gates
storage words on their write. The top's tree (456 SLVT buffers, 2.79 mW)
and its gates come to 3.5 mW, so a shallower tree alone could save little.

5 Open
======

The hold table reads the flow's extraction at the fast corner, not
sign-off's, and a path's slack includes the buffers that were put in. The
wire lengths of the repair buffers' nets against their bounding boxes were
not measured, because the database API of the open tools did not give the
routed length. The congestion map was not read for this record.
