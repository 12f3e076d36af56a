========================================================
Run record 21: release 1.3, area and power at the causes
========================================================

Release 1.3 acts on the causes that run record 20 found in layouts S14 and
T25. The RTL is unchanged. The slice's synthesis gates its storage rows,
which removes four fifths of the slice's register power and a third of its
cells and shrinks both outlines. The top repairs hold only once its wires
are extracted, and its repairs keep the margins that measurements need. The
released layouts are slice S22 and top T34.

1 Slice storage rows
====================

Cause (run record 20, section 4): the 4,873 flip-flops of the lane queue
rows and the input FIFO entries sat behind the slice's root gate, which is
open whenever the slice is busy, and held their values through hold
multiplexers. Under load every row took a clock in every cycle.

Three forms of the fix were tried.

``S18``, gates in the RTL. Each row got a ``jdu_clock_gate`` opened by its
write and the reset. An independent review found no functional change and
asked for packed arrays and at most 33 flip-flops a gate. Bench and
coverage passed, but the mutants of the changed RTL are a new draw, and the
locked testbench caught 23 of 30 (bar 26). The testbench cannot change in
this release, so the RTL form was not kept.

``S20``, gates of synthesis behind the root gate. Synthesis gates the rows'
enables (``set_clock_gating``, at most 33 flip-flops a gate, 154 gates a
slice) and the RTL, and so its mutants, stay as they were. The netlist fell
from 22,307 to 13,786 cells. The layout flow ties the gates' test enables to
``scan_en``. With two levels of gates the slice's tree grew to 519 buffers
and its clock tree path to 453 ps at the slow corner (254 ps on S14), and
the top built on it (``T31``) needed a tree of 22 levels and a mean register
arrival of 689 ps, over the 595 ps limit. T31 was stopped.

``S21``, gates of synthesis on ``core_clk``. The root gate's enable holds
every write (a queue write is part of the pipeline's busy, and the FIFO
writes are the input valids), so each row gate can take the clock ahead of
the root gate. ``flow/scan_swap.tcl`` moves them there. The slice's tree
fell to 94 buffers in 6 levels, and its clock tree path to 166 ps. Sign-off's
equivalence check passes, and the project's proof of the placed slice
(``make equiv-jdu_slice``) passes once it reads the gates as enables from a
reset of three cycles. It ended inconclusive at its budget without the reset.

At the floorplan the smaller netlist filled 43.7% of the old core, so the
slice's outline shrank to 91.26 um a side (core 89.1 um), 51.83% at the
floorplan. The top's outline follows from the slice's and became 457.2 um by
138.5 um.

The whole sign-off run of S21 passed every check but the static drop:
0.752% on VDD and 0.779% on VSS against 0.5%, at the SRAM clock buffers.
These stand at the end of their rows beside the macro columns, and on the
smaller core the nearest M5 strap lay 3.7 um away (1.4 um on S14). The
straps of the slice's grid moved by 3.52 um (``flow/slice_pdn.tcl``), so that
one stands about 1 um from the inner edge of each macro column. The drop
read 0.353% with sign-off's ``--only ir`` on that layout, S22.

2 Top hold buffers
==================

Cause (run record 20, section 2): the hold repairs at the clock tree and
global route stages ran on estimates of the top's tree that lay 60 ps early
and 110 ps late against the extraction, and padded the slices' paths and the
inputs for skews that the routed design does not have.

The top now repairs hold only after detailed routing, on extracted wires,
once ``flow/route_eco.tcl`` has balanced the slice clock pins there
(``HOLD_REPAIR_ROUTED``). Balancing the slice pins on the global routes
instead (``T28``) removed about 1,000 hold buffers at that stage but made
setup worse, because the slices were then clocked for the global routes'
late tree. The hold margin went from 10 to 5 ps: on T25 the flow's final
report and sign-off read the top's hold within 0.3 ps, and the constraints
already hold 8 ps of hold uncertainty.

3 Top setup and slew buffers
============================

The setup repair at placement now holds ``scan_en`` low, as the later
repairs do, which removed the 566 buffers of its fan-out. The repair on
global routes prices area at the router's default instead of 20% of area
for 1% of period, and the routed repair keeps 10 ps of setup instead of
30 ps. The flat checks read sign-off's extraction since release 1.0, and on
T25 the flow's final setup, sign-off's and the flat read lay within 0.5 ps
(+30.2, +30.7 and +30.3 ps), so no measurement needs more.

The head words of the slices remain the largest class. Each lane's four
32-bit head words meet at the lane's FIFO under the lane's slice, so 2,048
nets run along the spine for up to three slices and need repeaters. Only a
change of the crossbar (the order of the merge, or a register stage) would
remove them, and that is a change of the RTL, which the locked testbench
would have to judge anew.

4 Runs
======

The table gives each layout of the top by the flow's final report (slack
at the slow corner, hold at the fast one) and its cells, fill, decap, taps
and macros aside.

====== ================================================ ====== ======= ====== ======
Run    Change                                           Cells  Hold    Setup  Hold
                                                               buffers ps     ps
====== ================================================ ====== ======= ====== ======
T25    release 1.2                                      43,488 5,601   +30.2  +16.2
T28    slice clocks balanced on global routes           44,090 4,667   +6.7   +16.0
T29    T28, default area price, 10 ps routed margin     42,515 4,567   +11.6  +13.7
T30    hold on extracted wires only, with T29's prices  41,272 2,996   +13.8  +13.5
T32    T30 on slice S21, scan_en low at placement       39,495 1,979   +9.7   +16.1
T33    T32 with a hold margin of 5 ps                   39,169 1,653   +8.6   +13.3
T34    T33 on slice S22                                 39,359 1,647   +11.6  +13.5
====== ================================================ ====== ======= ====== ======

Runs T28 to T30 were built on slice S14 in scratch folders. T31 (on S20)
was stopped after its routed repair had put in 9,895 hold buffers.

The slice's layouts are compared below in the same way.

====== ================================================ ====== ======= ====== ======
Run    Change                                           Cells  Hold    Setup  Hold
                                                               buffers ps     ps
====== ================================================ ====== ======= ====== ======
S14    release 1.2                                      25,639 837     +13.4  +8.9
S21    rows gated on core_clk, 91.26 um outline         15,999 509     +52.0  +9.7
S22    S21 with the M5 straps moved                     16,119 615     +42.9  +10.2
====== ================================================ ====== ======= ====== ======

5 Sign-off
==========

Both levels ran whole with ``--record`` on the layouts above, and the
slice's release run (``--release``) ran into a folder of its own. The top's first
whole run on T34 stopped at the static drop with an error: its feed points
under the bumps (``signoff/jdu_top.sources.toml``) were still those of the
old outline, and two of them fell off the new M9 straps. ``make sources``
wrote them again, and the run was made again as T34s.

The runs are listed below. The top's whole run failed one check, so its
release run was not started.

========= ======== ================================= ========== =====
Level     Run      Verdict                           Wall time  Cores
========= ======== ================================= ========== =====
jdu_slice S21s     SIGNOFF FAIL, 29 checks, ir fails 15 min     8
jdu_slice S22s     SIGNOFF PASS, 30 checks           17 min     8
jdu_slice release  SIGNOFF PASS, 31 checks           33 min     4
jdu_top   T34s     SIGNOFF FAIL, 30 checks, drc      52 min     8
========= ======== ================================= ========== =====

.. code-block:: text

   S22s  PASS  ir      drop/VDD: 0.353 % (at most 0.5), 2.47 mV
   S22s  PASS  mutants all: 26 of 30 caught; control: 19 of 20
   T34s  PASS  slack   setup +16.1 ps, hold +10.8 ps
   T34s  PASS  ir      drop/VDD: 1.226 % (at most 1.5); drop/VSS: 1.4453 %
   T34s  FAIL  drc     rule/M4.W.3: 150 of 'M4 vertical width may not be an
                       even integer multiple of its minimum width' at
                       (170.04, 84.14) in jdu_top ... ; stock blocks have none

The markers are the vertical edges (0.096 um long) of the M4 enclosures of
the M4 to M5 vias that the slice's grid puts on the supply stripes of its
SRAMs (``via4_5_216_96``, 0.216 um by 0.096 um). The SRAM set's GDS is
empty, so in the merged GDS each enclosure stands alone. The same via is in
layout S14, and the sign-off deck on a window of S14's GDS beside a macro
column (x 5 to 12 um, y 30 to 75 um) gave 168 M4.W.3 markers, so the
earlier whole runs missed them only by their sampled windows (run T27s
checked 147 windows, S22s 36 of its 100). A scratch slice with one row of
cuts at that connection (``-max_rows 1``) gave 208 markers in the same
window, so that is not the fix. The row ``jdu_top:drc:rule/M4.W.3`` stands in
``signoff/pending``.

The slice's sign-off power fell from 34.6 to 28.6 mW and the top's from
198.5 to 173.4 mW (both with the SRAMs at the kit's typical view).

Each level now has four ``[[fault]]`` entries for the project's own guards,
with their build steps in ``tests/cases/plant_fault.py``: the withdrawn
128x64 macro against the SRAM check, two output ports on one net against
the port-driver check, an open scan input against the scan shift check and
a reset tied off against the reset check. Every whole run shows all four
caught (slice run S22s: 4 of 4 in 16 s).

``make views-sdc-signoff`` passed at both levels: every written SDC gave
the whole runs' worst setup and hold slack of its mode and corner within
0.001 ps, and matched the project SDC at all 1,496 (slice) and 2,656 (top)
port checks within 0.002 ps.

Continuous integration (``bash .ci/run`` with an empty ``HOME``) passed in
a clean clone of commit ``92c3034`` in about 18 minutes, beside the top's
whole run.

Four checks were not applicable, each for the reason that sign-off printed.
``frozen``: the configuration freezes nothing, because the project holds no
ECO configuration. ``antenna``: the kit has no antenna rules, so no antenna
check stands on either level. ``levels`` (slice only): the slice holds no
hardened block. ``record``: a run with ``--record`` writes its figures to
``runs/signoff.csv`` instead of comparing them; the release runs compare
them.

6 Power and own checks
======================

``make checks CHECKS_STAGE=final`` ran on layouts S22 and T34 with the
extraction of runs S22s and T34s. Every own check passes but the idle
power:

.. code-block:: text

   PASS scan shift jdu_top: 12 chains, 33594 flip-flops
   PASS reset jdu_top: 36 control outputs known from reset on
   PASS utilization jdu_slice: 52.01% of 7938.8 um2 at the floorplan
   PASS flat setup slack at slow: 21.6 ps
   PASS flat hold slack at fast: 12.8 ps
   PASS flat gating setup slack at slow: 17.3 ps on 1022 gates
   PASS flat clock skew at slow: 39.6 ps (at most 100.0)
   PASS flat clock insertion at slow: 392.6 ps (at most 595.0)
   PASS flat clock port spread at slow: 19.1 ps (at most 55.5)
   PASS slvt share jdu_top: 1543 of 39359 cells, 3.92% (at most 25%)
   FAIL idle power: 30.86% of full load (at most 15%)

The table compares the figures with release 1.2's (layouts S14 and T25,
sign-off's extraction in both).

================================== ============ ============
Figure                             Release 1.2  S22, T34
================================== ============ ============
Standard cells at full load, mW    50.64        25.49
Registers (sequential group), mW   27.10        8.54
Clock group, mW                    15.82        10.26
Combinational group, mW            7.72         6.69
Idle, mW                           4.40         7.87
Idle share of full load            8.68%        30.86%
Flat insertion delay, slow, ps     515.4        392.6
Flat skew, slow, ps                80.3         39.6
Port spread, slow, ps              41.2         19.1
SLVT share, top                    9.53%        3.92%
================================== ============ ============

Full load fell by half, so the idle bar of 15% became 3.8 mW, and idle
power rose. In the idle window the slices' root gates are shut, but the
616 row gates that the layout moved onto ``core_clk`` (section 1) and the
part of each slice's tree that feeds them keep toggling: the clock group
alone drew 7.42 mW in idle, against 3.87 mW on release 1.2. A probe with
the rows gated behind the root gates (S20's structure, on T25's top and the
flow's extraction) read 4.54 mW against 28.31 mW, 16.0%, so neither form of
the gating meets the bar as laid out. Gating the top's own free-running
leaves and the slices' tree ahead of the row gates at idle are the next
steps. The row ``check_idle_power`` stands in ``signoff/pending``.

7 Open
======

Release 1.3 is not made. The top's whole run fails the kit's rule M4.W.3,
which release 1.2's layouts carry too, the idle power fails its own check,
and the top's cell count misses its bar (39,359 against 38,000). The top's
release run was not started. Of the bars of release 1.3, the hold buffers
(1,647 against 2,800), the full-load power (25.49 against 45.5 mW), the
slice's size (16,119 against 25,639 cells) and the slice's sign-off power
(28.6 against 34.6 mW) are met.

The hold chains of T34 still hold more than the margin on the lane
completion inputs (1,068 buffers, median slack 20.7 ps at the fast corner).
The top's tree was not tried with RVT buffers: with the slice's shorter
clock path it now has 235 buffers in 10 levels and a flat insertion of
392.6 ps. The routed repair buffers' wire lengths against their bounding
boxes were not measured.
