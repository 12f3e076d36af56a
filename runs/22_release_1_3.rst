===============================================================
Run record 22: release 1.3, the SRAM supply vias and idle power
===============================================================

Run record 21 left three items open on layouts S22 and T34: the kit's rule
M4.W.3 at the power vias over the slices' SRAMs, idle power at 30.86% of
full load, and the top's cells against the bar of 38,000. This record
removes the first, gives the third attempt at the second, and finds and
mends a fault of the clock-tree stage that the new top layout showed. The
RTL and the testbench are unchanged. The layouts of this record are slice
S25 and top T38.

1 SRAM supply vias (M4.W.3)
===========================

The kit's rule reads "M4 vertical width may not be an even integer
multiple of its minimum width": an M4 shape may be 24, 72, 120 nm tall, but
not 48, 96 or 144. The SRAM's supply pins are M4 stripes 96 nm tall, and
the SRAM set's GDS is empty, so the M4 enclosure (0.216 um by 0.096 um) of
each M4 to M5 via of the slice's SRAM grid stands alone in the merged GDS,
at the pin's height. There are 576 such vias in each slice.

A small GDS with one via of each candidate form, checked by the sign-off
deck, told the forms apart before any layout run. Heights are those of
the via's M4 in the merged GDS; the pin's own stripe is not in it.

================================================ ============================
Form                                             Markers of the deck
================================================ ============================
two rows of cuts, M4 96 nm (layouts S14 to S22)  M4.W.3 on both edges
two rows, M4 pad to 120 nm, 24 nm above the pin  V4.M4.EN.1 on the lower cut
one row, M4 96 nm (the earlier scratch slice)    M4.W.3 on both edges
one row, M4 pad to 120 nm, above or below        none
one row, M4 lowered to 72 nm inside the pin      none
================================================ ============================

With two rows the lower cut keeps 7 nm of M4 at the pin's bottom edge,
which V4.M4.EN.1 (11 nm on two opposite sides) fails once the M4 around
it is not 96 nm tall and centred. One row keeps the cut 36 nm from the
pin's edges.

The pads came first. Layout S23 had them on two rows of cuts, and the deck
on a window of its GDS (x 80 to 91.26 um, y 20 to 70 um) gave 180
V4.M4.EN.1 markers away from the window's edges. Layout S24 had them on one
row, and the same window showed no marker of M4.W.3 or V4.M4.EN.1. But the
router's own check of S24 (``5_route_drc.rpt``) counted 1,728 violations,
576 shorts between the pads and the SRAM's M4 obstruction and 1,152 "rect
only" markers where pad and pin merge into a shape that is no rectangle.
The pads reach 24 nm past the pin into the obstruction, where a real
SRAM's own M4 may lie, and the merged GDS, without the SRAM's layout,
cannot show that. The pads were dropped.

The slice's grid now connects M4 to M5 over the SRAMs with one row of cuts
(``flow/slice_pdn.tcl``), and ``flow/sram_vias.tcl`` (``POST_PDN_TCL``)
replaces each of these 576 vias a slice by a copy whose M4 enclosure is
24 nm lower at its top: 72 nm tall, three times the minimum, inside the
pin, with its edges on the 24 nm grid and 36 nm and 12 nm of M4 around the
cut. The hook stops the stage if it finds no such via, or if a copy would
leave its cut less than 11 nm inside the M4. Layout S25 is the slice with
it. The router's check of S25 counts no violation, and the deck on the
window above and on one over the other macro column (x 0 to 11 um, y 20 to
70 um) shows no marker of M4.W.3 or V4.M4.EN.1; what it shows away from
the windows' edges is of rules that stock blocks break (M1.S.2, M4.S.3,
M4.S.5, V4.M5.AUX.2, V5.M6.AUX.2 and others). S25's cells and slack are
those of S24: the vias do not change the routing. The top's whole run on
T37 checked the same 129 DRC windows in which T34s had found the 150
markers, and judged none (section 5).

The top's eight chain-table macros hang on the same kind of grid
(``flow/top_pdn.tcl``), with the same two-row vias. The deck on a window
of T37's GDS over the west macro column (x 0 to 11 um, y 25 to 75 um) gave
868 M4.W.3 markers: T37s passed only because none of its sampled windows
lay there. The top's grid now takes one row of cuts and the same hook
(``POST_PDN_TCL``), and layout T38 is T37 with them. The same window of T38's GDS and one over the
east column (x 50 to 62 um) show no M4.W.3 marker, only rules that stock
blocks break. In the DEFs of S25 and T38 every via with an M4 enclosure is
now 24 or 72 nm tall.

2 Clock-tree stage: SRAM clock buffers
======================================

The top's first layout on S24, T35, failed sign-off's structure check:

.. code-block:: text

   FAIL  structure  undriven: 1 undriven nets and pins not listed under
                    [[allow]] what = "undriven": clkbuf_sram_4.CLK

``flow/cts_repair.tcl`` hangs each SRAM's clock pins on a buffer of its own
beside the branch buffer of the nearest leaf. It told buffers by their
single signal input, and a flip-flop's clock pin is no signal pin, so the
walk from ``core_clk`` passed through the flip-flops of the synchronizers
into their data nets. In T35 the nearest "leaves" of two chain-table SRAMs
were a synchronizer's flip-flop (``u_regs.u_request_sync.stage2``) and an
inverter behind a reset synchronizer, and the stage copied them: bank 4 was
clocked from a copy of the flip-flop (``DFFHQNx3``, clock pin open) and
bank 0 from a copy of the inverter on a data net. Earlier layouts chose
real buffers by chance of distance; sign-off's structure check passed on
all of them, and the slice's 16 SRAM buffers of S24 sit beside leaf
buffers.

A cell now counts as a buffer only with one input, clock pins counted, and
the stage stops if the cell it copies is no buffer. On T35's clock-tree
database the walk then finds 47 leaves, all driven by clock buffers
(``BUFx4``, ``BUFx8``, ``BUFx16f``). The slice's choices do not change, so
its stages give the same layout: a clean checkout of the fix rebuilt
layout S24 byte for byte (DEF and GDS).

3 Idle power
============

Breakdown
---------

The idle window of ``make checks`` on T34, split by level and class with
``scripts/power_classes.tcl`` (now ``make power-classes CHECKS_STAGE=final
POWER_WINDOW=idle``), against the load window, in mW:

====== =========================== ====== ======
Level  Class                       Load   Idle
====== =========================== ====== ======
slice  clock buffers, tree         5.13   3.58
top    clock buffers, tree         2.19   1.99
slice  clock gates                 1.20   0.87
slice  SRAM clock buffers          0.49   0.49
top    registers                   2.70   0.36
top    clock gates                 1.00   0.25
top    SRAM clock buffers          0.23   0.23
slice  registers                   5.84   0.02
all    other                       6.71   0.08
all    total                       25.49  7.87
====== =========================== ====== ======

At idle the slices' root gates are shut, but the tree that feeds the 616
row gates on ``core_clk`` (47 buffers a slice on the tree of S23, whose
layout equals S22's, 29 of them ``BUFx12f``) and
the gates' own clock pins keep toggling: 4.45 of the 7.87 mW. The top's
tree up to its 302 leaf gates, four slice pins and 16 SRAMs (140 buffers)
draws the next 1.99 mW. The bar of 15% of 25.49 mW is 3.82 mW, less than
the top's tree, SRAM buffers, registers and gates draw at idle by
themselves (3.32 mW) plus the slices' root paths.

Third attempt: the row gates behind a copy of the root gate
-----------------------------------------------------------

Run record 21 tried the row gates on ``core_clk`` (S21, S22) and behind the
RTL's root gate (S20: a tree of 519 buffers and 453 ps). This record tried
a third form in a scratch checkout (layouts X1 and its top): the layout
puts a copy of the root gate (same enable, same test enable) beside it, and
hangs the 154 row gates of each slice on the copy's output, so that the
rows sit behind two gates but the root gate's own leaves do not wait for
them. The slice's tree came out with 121 buffers (S24: 209) and a latency
of 170 to 181 ps at the tree stage (S24: 177 to 188 ps), and the slice's
clock tree path in its slow view was 140 to 232 ps (S24: 149 to 236 ps).
The project's proof of the placed slice (``make equiv-jdu_slice``) found
it equal to the RTL in 98 s, with the gates read as enables.

The idle figure could not be read: the workload of ``make checks`` on the
routed netlists of X1 failed at cycle 249 with unknown values on the lanes'
issue words (``unknown ready or valid output``), while the same bench passes
on S25 and T37 (section 6). The cause was not found. A race of the cell models, which
run without delays, between the second gate's clock and the row gates'
enables is suspected and not shown; sign-off's gate-level runs of the final
netlist would meet the same models. The top built on X1 also took 42,760
cells (T35: 40,277), most of it in the routed setup repair (1,509 buffers).
The form was not kept; its change is not in the project.

Figure of this release
----------------------

On layouts S25 and T37 (row gates on ``core_clk``, as on T34) the check
read 8.22 mW against 25.96 mW at full load, 31.67%, and fails. Split by
class (``make power-classes CHECKS_STAGE=final POWER_WINDOW=idle``), the
slices' trees draw 3.93 mW and their gates 0.75 mW at idle, the top's tree
2.26 mW, the SRAM buffers of both levels 0.61 mW and the top's registers
and gates 0.57 mW. The last three alone come to 3.44 mW, against a bar of
3.89 mW. The row
``check_idle_power`` stays in ``signoff/pending`` after three forms of the
gates: on ``core_clk`` (S21 to S25), behind the root gate (S20, whose top
missed the insertion limit) and behind a copy of it (X1, no figure). What
the breakdown leaves as next steps: a form of the second gate that the
cell models simulate without unknowns, so that X1's form can be measured
and signed off, and a top tree whose leaf gates sit nearer the registers
they gate, so that fewer tree buffers run at idle.

4 Runs
======

The table gives each layout by the flow's final report (setup slack at
the slow corner, hold at the fast one) and its cells, fill, decap, taps
and macros aside (``scripts/cell_growth.py``).

====== ================================================ ====== ======= ====== ======
Run    Change                                           Cells  Hold    Setup  Hold
                                                               buffers ps     ps
====== ================================================ ====== ======= ====== ======
S22    release candidate of run record 21               16,119 615     +42.9  +10.2
S23    S22 with M4 pads on two rows of cuts             n/a    n/a     +42.9  +10.2
S24    pads on one row of cuts                          16,374 765     +5.8   +14.7
S25    one row of cuts, M4 lowered inside the pins      16,374 765     +5.8   +14.7
X1     S24's flow, row gates behind a root gate copy    16,552 956     +38.5  +13.3
T34    release candidate of run record 21               39,359 1,647   +11.6  +13.5
T35    T34's flow on S24                                40,277 2,565   +10.8  +15.1
T36    T35 with the SRAM clock buffers mended           40,433 2,479   +13.1  +11.5
T37    T36 on S25                                       40,433 2,479   +13.1  +11.5
T38    T37 with the chain-table vias of section 1       40,444 2,513   +12.4  +12.9
X1 top the top on X1                                    42,760 1,730   +7.5   +11.7
====== ================================================ ====== ======= ====== ======

S23 was replaced before its cells were counted; its final report equals
S22's. S24 and S25 differ only in the vias over the SRAMs, which the
router does not use, and T37 is T36 on S25: its DEF is T36's byte for
byte. The X1 runs were made in a scratch checkout and are not in the
project. The slack of the slice's layouts moves by tens of picoseconds
between runs that change nothing on its paths (S22 and S24, the vias
only), because the router and the repairs take other ways.

The top's hold buffers rose from T34's 1,647 to 2,479 (T37) and 2,513
(T38), within the bar of 2,800. ``make hold-chains`` on T38 puts 473 of
them on paths from the slices to gated registers of the top, whose chains
end with a median hold slack of 60.2 ps at the fast corner, far above the
margin of 5 ps, and 1,481 on the lane completion words (median 35.2 ps).
The routed hold repair thus answered paths that the final timing does not
find short; why was not found in this record.

5 Sign-off
==========

The slice ran whole with ``--record`` on S25 and then with ``--release``,
each into a folder of its own. The top took three whole runs.

A first whole run of T37 was started beside S25s. The top's run reads the
slice's report for its power, drop and levels checks, and S25s had
emptied that folder at its start, so those three checks ended in errors
(``there is no file build/signoff/jdu_slice/report.json``); its other 28
checks passed, DRC among them. Made again once S25s had ended, T37s ended
SIGNOFF PASS with 31 checks. Its release run was stopped when the window
of section 1 showed the chain-table vias that its sampled windows had
missed, and T38 was laid out and run whole (T38s) and with ``--release``.
Runs of T36 and S24 had been stopped earlier, when the pads of section 1
proved wrong. The top's first release run on T38 was cut off by a stop of
the machine after its gate-level and drop checks had passed, and its
verdict was lost with the build folder (section 8).

========= ======== ================================= ========== =====
Level     Run      Verdict                           Wall time  Cores
========= ======== ================================= ========== =====
jdu_slice S25s     SIGNOFF PASS, 30 checks           30 min     4
jdu_slice release  SIGNOFF PASS, 31 checks           30 min     4
jdu_top   T37s     SIGNOFF PASS, 31 checks           47 min     8
jdu_top   T38s     SIGNOFF PASS, 31 checks           41 min     12
jdu_top   release  cut off at its gate-level runs    n/a        6
jdu_slice S25s     SIGNOFF PASS, 30 checks, rebuilt  11 min     4
jdu_slice release  SIGNOFF PASS, 31 checks, rebuilt  12 min     4
jdu_top   T38s     SIGNOFF PASS, 31 checks, rebuilt  29 min     6
jdu_top   release  SIGNOFF PASS, 32 checks, rebuilt  34 min     5
========= ======== ================================= ========== =====

.. code-block:: text

   S25s  PASS  slack   setup +16.8 ps (func, SS), hold +13.5 ps (FF)
   S25s  PASS  ir      drop/VDD: 0.371 % (at most 0.5), 2.59 mV
   S25s  PASS  mutants all: 26 of 30 caught; control: 19 of 20
   T38s  PASS  slack   setup +19.0 ps, hold +12.4 ps
   T38s  PASS  ir      drop/VDD: 1.2284 % (at most 1.5); drop/VSS: 1.4929 %
   T38s  PASS  drc     ran 258 rules on 129 of the die's 644 windows;
                       0 judged markers (T34s: 150 of M4.W.3)

The top's DRC windows are drawn by a fixed seed, so T37s and T38s checked
the same 129 of 644 windows in which T34s had found 150 markers of M4.W.3;
they found none. T37s found none either, though T37's chain table held
such markers, so none of these windows covers the chain table's vias. The
top's drop on VSS rose from 1.46% (T37s) to 1.49% (T38s) against 1.5%, at
the chain table's SRAM clock buffers, once those macros' vias took one row
of cuts instead of two. The slice's
sign-off power is 28.7 mW (S22s: 28.6 mW), and the top's 173.8 mW (T34s:
173.4 mW), both
with the SRAMs at the kit's typical view.

Four checks were not applicable, for the reasons that sign-off printed, as
in run record 21: ``frozen`` (the configuration freezes nothing),
``antenna`` (the kit has no antenna rules), ``levels`` at the slice (it
holds no hardened block) and ``record`` in the whole runs (they write their
figures; the release runs compare them).

Continuous integration (``bash .ci/run`` with an empty ``HOME``) passed in
a clean clone of commit ``425c8d7`` in 19 minutes, beside the whole runs.

6 Own checks
============

``make checks CHECKS_STAGE=final`` ran on layouts S25 and T38 with the
extraction of runs S25s and T38s, in 25 minutes. Every own check passes but
the idle power:

.. code-block:: text

   PASS utilization jdu_slice: 52.01% of 7938.8 um2 at the floorplan
   PASS flat setup slack at slow: 16.8 ps
   PASS flat hold slack at fast: 12.4 ps
   PASS flat gating setup slack at slow: 52.0 ps
   PASS flat clock skew at slow: 74.9 ps (at most 100.0)
   PASS flat clock insertion at slow: 458.3 ps (at most 595.0)
   PASS flat clock port spread at slow: 38.3 ps (at most 55.5)
   PASS slvt share: 3.13% in the slice, 5.41% in the top (at most 25%)
   PASS scan shift, reset and port drivers at both levels
   FAIL idle power: 31.27% of full load (at most 15%)

Against T34, the flat skew rose from 39.6 to 74.9 ps and the port spread
from 19.1 to 38.3 ps at the slow corner, both within their limits, and
the insertion delay from 392.6 to 458.3 ps. The slice's clock latency at
its pins rose from 154.8 to 169.8 ps (S22s, S25s), and the top's from
373.3 to 439.6 ps (T34s, T38s); the wider spread was not traced further.

7 Open
======

Release 1.3 is built on layouts S25 and T38 with the RTL of release 1.2.
Open, and in the README's open items:

* Idle power, 31.27% of full load against 15% (section 3, pending row
  ``check_idle_power``).
* The top's cells, 40,444 against the bar of 38,000 (pending row
  ``top_layout_cells``); the head-word repeaters along the spine remain
  (run record 21, section 3).
* The top's hold buffers rose to 2,513 (bar 2,800), 473 of them on slice
  paths that end 60 ps above the margin; the cause was not found.
* The flat skew and port spread roughly doubled against T34 and stay
  within their limits; not traced.
* X1's failure in simulation was not explained.
* The top's drop on VSS, 1.49% against 1.5% (T38s), leaves almost no
  room.
* The vias' fix is seen by sign-off's sampled windows and by the deck on
  whole windows over the macro columns of both levels, not on the whole
  GDS (a run of the deck on the whole of S24's GDS was stopped after an
  hour, when its pads were dropped).
* ``make signoff`` was not run from a clean clone; section 8 gives the
  rebuild from an empty build folder.

8 Rebuild on a new machine
==========================

The build folder was lost with a stop of the machine. On a new machine,
from commit ``62489be`` with an empty build folder, ``make jdu_slice-views``,
the top's synthesis, ``make jdu_top-gds`` and ``make views`` rebuilt both
layouts: the slice's and the top's final reports equal S25's and T38's
(setup +5.8 and +12.4 ps, hold +14.7 and +12.9 ps, no router violation),
and every committed hand-off view (abstracts, Liberty models and written
SDCs of both levels) came out byte for byte equal to the one in
``views/``. On these rebuilt layouts the runs marked rebuilt in
section 5 were made: S25s and T38s wrote ``runs/signoff.csv`` equal to the
committed one, and the release runs of both levels passed, the top's
beside T38s. ``make views-sdc-signoff`` held the written SDCs of both
levels to the slack of S25s and T38s within 0.001 ps. ``make checks`` was
not made again on the rebuilt layouts; section 6 gives the run of the
earlier machine on the same layouts.
