=============================================
Run record 13: cells added after synthesis
=============================================

The top grew from 32,762 synthesized to about 41,800 placed and 47,600 routed
cells in the first pass. ``scripts/cell_growth.py`` counts the cells of a
level's DEFs by the step that added them, from their names and masters;
cells of the synthesized netlist count as synthesized. The table below gives
the routed top of the first pass (run T13), of the gated design before and
after the hold trim (runs T19 and T21) and of the last layout (run T23, the
packed-word netlist), fill and decap cells aside.

==================== ========= ========= ========= =========
Kind                 T13       T19       T21       T23
==================== ========= ========= ========= =========
Synthesized          32,460    27,602    27,602    27,492
Taps                 2,901     2,901     2,901     2,901
Ties                 598       599       599       599
Clock tree           428       305       305       275
Hold buffers         5,811     11,033    4,345     6,341
Setup repair         5,517     4,749     4,749     6,488
Port buffers         1,160     1,163     1,163     1,169
Slew and load repair 1,981     2,696     2,688     4,103
Other                252       410       410       561
Total                51,108    51,458    44,762    49,929
==================== ========= ========= ========= =========

The slice's routed growth is small: 22,193 synthesized cells become 26,675
with 1,258 taps, 1,205 setup repair buffers, 741 port buffers and 714 hold
buffers (run S12).

1 Causes
========

Taps (2,901) follow from the die and the kit's tap distance, and the port
buffers from the 1,160 signal ports, each of which the flow buffers. The
ties are one for each constant input pin of the slices and of the port
logic, which the flow gives a tie of its own. None of these has a cause that
a setting would remove.

Setup repair at placement sits on the long one-cycle wires of the spine:
each lane's four head words meet in one OR under the lane's slice, so that
the words of the far slices cross up to three slices of spine. Slew and
load repair adds buffers on the nets that the detailed router takes round
the crowded middle of the spine (run record 05).

Hold buffers are the largest class, and they grew with the leaf gates. The
repair on global routes puts them in on estimated clock and data wires: on
run T19 it put in 8,245, on 2,655 ends. Most stand behind the OR of the four
slices' heads at a lane FIFO word or issue word, where the nearest slice's
head arrives in a few tens of ps, so they delay the merged word that the far
slices' paths need for setup. On run T19's extracted wires the five ends
that missed setup carried seven or eight hold buffers each, on paths that
held by 290 to 310 ps.

.. code-block:: text

   END u_lane_xbar.g_lane[4].u_fifo.issue_word[15]$_DFFE_PP_/D -13.5
     HOLDBUF hold24770 BUFx2_ASAP7_75t_R hold_slack_fast 308.0
     HOLDBUF hold24771 BUFx2_ASAP7_75t_R hold_slack_fast 308.0
     ...

2 Fixes
=======

The slice clock pins are balanced against the top's registers after the
tree and again on extracted wires (run record 12), and the top's tree takes
SLVT buffers. After the first routed repair, a hold trim
(``flow/hold_trim.tcl``) takes out the hold buffers whose paths hold by more
than 80 ps at both corners, and the hold repair puts back only those that
the extracted wires need. Taking out every such buffer on run T19's
database removed 6,691 of 9,599, put 1,437 back, met setup (+0.8 ps, hold
+8.0 ps) and cut the routed cells by 6,700 (run T21). On the packed-word
netlist the same trim took 2,376 buffers out and the rerouting of the
touched nets did not converge (run T22, 3,017 shorts at extraction), so the
trim now touches only the paths that miss setup or come within 20 ps of it
(run T23: 253 of 845 on 303 paths).

3 Open
======

The skew that the hold repair answers stands mostly within the top's own
tree, between gated and ungated leaves, which the tree builder balances only
coarsely; that cause was not removed. Run T23 misses setup by 94.3 ps in the
flow's final report, with 303 ends near setup after its placement, where run
T21, on the netlist before the FIFO words were packed, met it. Whether every
remaining hold buffer is needed at sign-off, which times one corner at a
time, was not checked.
