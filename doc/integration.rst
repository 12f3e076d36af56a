==============================================
Qatar-JDU job dispatcher: integration notes
==============================================

``jdu_top`` is a hardened block of 457.2 um by 138.5 um in ASAP7. Four
instances of the hardened partition ``jdu_slice`` stand in a row along its
north side, the west block holds the chain table (eight 64x64 SRAMs), the
ingress, the completion pipelines and the APB registers, and the spine under
the slices holds the lane FIFOs and completion skids. The core runs at
900 MHz (``core_clk``) and the APB registers at 100 MHz (``apb_pclk``).
The ports, word formats and registers are given in the interface document,
and the design behind them in the specification.

These notes describe the layouts of release 1.3, slice S25 and top T38
(run record 22), which is the release signed off; its hand-off views are
those of tag ``release-1.3``. The views in ``views/`` at later commits are
those of the latest layouts, now slice S31 and top T44 (run record 24),
which are not signed off. Both levels end SIGNOFF PASS in their whole runs and
their release runs. Of the project's own checks, the idle power of
section 9 misses its bar, and every other passes. The top is timed with
the slice's hand-off views of section 11. The points that the project's
files do not settle are listed in section 13.

Every table of figures below was printed by
``python3 scripts/integration_figures.py`` from the routed databases, the
checks of ``make checks CHECKS_STAGE=final``, the run records and the
sign-off settings and the reports of the whole sign-off runs. The script
stops with an error when a source is missing or cannot be read. The figures
are those of the slice's layout S25 and the top's layout T38, read by the
whole runs S25s and T38s.

1 Outline
=========

The outlines below are those of the routed DEFs written by ``make gds`` and
of the kit's LEF of the memory.

================= ======== ========= ======== ========================================================
Cell              Width um Height um Area um2 Source
================= ======== ========= ======== ========================================================
jdu_top           457.218  138.51    63,329   build/jdu_top/results/asap7/jdu_top/base/6_final.def
jdu_slice         91.26    91.26     8,328    build/jdu_slice/results/asap7/jdu_slice/base/6_final.def
fakeregfile_64x64 8.36     28        234.1    build/sram/fakeregfile_64x64.lef
================= ======== ========= ======== ========================================================

The blocks inside the top are placed as listed below (routed top DEF,
``make gds``). The slices are not mirrored. The chain table macros stand in
two columns of four at the west and east sides of the west block, the west
column mirrored so that both columns face the logic between them.

====================================== ================= ======= ======= ======= ======= ======
Instance                               Cell              x0 um   y0 um   x1 um   y1 um   Orient
====================================== ================= ======= ======= ======= ======= ======
u_slice0                               jdu_slice         60.912  46.17   152.172 137.43  N
u_slice1                               jdu_slice         162     46.17   253.26  137.43  N
u_slice2                               jdu_slice         263.52  46.17   354.78  137.43  N
u_slice3                               jdu_slice         364.608 46.17   455.868 137.43  N
u_chain_table.g_bank[0].u_sram.u_macro fakeregfile_64x64 1.08    109.392 9.44    137.392 FN
u_chain_table.g_bank[1].u_sram.u_macro fakeregfile_64x64 1.08    81.312  9.44    109.312 FN
u_chain_table.g_bank[2].u_sram.u_macro fakeregfile_64x64 1.08    53.232  9.44    81.232  FN
u_chain_table.g_bank[3].u_sram.u_macro fakeregfile_64x64 1.08    25.152  9.44    53.152  FN
u_chain_table.g_bank[4].u_sram.u_macro fakeregfile_64x64 52.002  109.392 60.362  137.392 N
u_chain_table.g_bank[5].u_sram.u_macro fakeregfile_64x64 52.002  81.312  60.362  109.312 N
u_chain_table.g_bank[6].u_sram.u_macro fakeregfile_64x64 52.002  53.232  60.362  81.232  N
u_chain_table.g_bank[7].u_sram.u_macro fakeregfile_64x64 52.002  25.152  60.362  53.152  N
====================================== ================= ======= ======= ======= ======= ======

Each slice holds four more macros of its own, so the block contains 24.

2 Pins and layers
=================

2.1 Top level
-------------

The signal pins of ``jdu_top`` are listed below by interface, from the
routed top DEF (``make gds``). From and to give the span along the edge, x
on the south and north edges and y on the west edge. No pin is on the east
edge.

=============== ==== ===== ===== ======= =======
Interface       Pins Edge  Layer From um To um
=============== ==== ===== ===== ======= =======
core clock      1    north M5    262.572 262.572
APB clock       1    west  M6    131.152 131.152
core reset      1    west  M6    130     130
APB reset       1    west  M6    130.576 130.576
scan            25   north M5    11.436  363.324
ingress         98   west  M6    7.312   63.184
lane issue      544  south M5    62.652  444.3
lane completion 544  south M5    72.444  454.092
host completion 34   west  M6    63.76   82.768
APB             81   west  M6    83.344  129.424
=============== ==== ===== ===== ======= =======

The block has 1,330 signal pins and the two supply pins of section 2.3. The
west edge carries, from north to south, ``apb_pclk``, the two resets, the
APB port, the host completion port and the ingress. Its pins are on M6
because the SRAM column along that edge blocks M4.

Each lane's issue and completion pins stand together on the south edge
under the slice that serves the lane, lane 0 westmost. The lanes are placed
as below (routed top DEF, ``make gds``).

==== ==== ===== ===== ========= ======= ========
Lane Pins Edge  Layer From x um To x um Under
==== ==== ===== ===== ========= ======= ========
0    68   south M5    62.652    81.948  u_slice0
1    68   south M5    85.452    104.748 u_slice0
2    68   south M5    108.3     127.596 u_slice0
3    68   south M5    131.1     150.396 u_slice0
4    68   south M5    163.74    183.036 u_slice1
5    68   south M5    186.54    205.836 u_slice1
6    68   south M5    209.388   228.684 u_slice1
7    68   south M5    232.188   251.484 u_slice1
8    68   south M5    265.26    284.556 u_slice2
9    68   south M5    288.06    307.356 u_slice2
10   68   south M5    310.908   330.204 u_slice2
11   68   south M5    333.708   353.004 u_slice2
12   68   south M5    366.348   385.644 u_slice3
13   68   south M5    389.148   408.444 u_slice3
14   68   south M5    411.996   431.292 u_slice3
15   68   south M5    434.796   454.092 u_slice3
==== ==== ===== ===== ========= ======= ========

The north edge carries ``core_clk`` and the scan ports, as below (routed top
DEF, ``make gds``). ``core_clk`` and ``scan_en`` stand over the channel
between slices 1 and 2, each slice's scan ports over the channel west of
it, and the top's own scan ports and those of slice 0 between the west
block's SRAM columns.

============ ===== =======
Port         Layer x um
============ ===== =======
scan_in[0]   M5    11.436
scan_in[1]   M5    14.94
scan_in[2]   M5    18.444
scan_in[3]   M5    21.948
scan_in[4]   M5    25.452
scan_in[5]   M5    28.956
scan_out[0]  M5    32.46
scan_out[1]  M5    35.964
scan_out[2]  M5    39.468
scan_out[3]  M5    42.972
scan_out[4]  M5    46.476
scan_out[5]  M5    49.98
scan_in[6]   M5    153.372
scan_in[7]   M5    155.82
scan_out[6]  M5    158.268
scan_out[7]  M5    160.716
scan_in[8]   M5    254.172
scan_in[9]   M5    255.852
scan_out[8]  M5    257.532
scan_out[9]  M5    259.212
scan_en      M5    260.892
core_clk     M5    262.572
scan_in[10]  M5    355.98
scan_in[11]  M5    358.428
scan_out[10] M5    360.876
scan_out[11] M5    363.324
============ ===== =======

2.2 Slice
---------

The slice is seen only inside the top's views, and its pins matter to
integration only where the top's layout is reopened. Every signal pin of
``jdu_slice`` is on its south edge on M5, facing the spine, as listed below
in the slice's own frame (routed slice DEF, ``make gds``). The clock pin
stands between the pins of lanes 7 and 8.

==================== ==== ===== ===== ========= =======
Interface            Pins Edge  Layer From x um To x um
==================== ==== ===== ===== ========= =======
core clock           1    south M5    54.636    54.636
core reset           1    south M5    9.708     9.708
scan                 5    south M5    9.804     10.188
lane enable          16   south M5    10.284    11.724
job operation        66   south M5    11.82     18.06
completion operation 55   south M5    18.156    23.34
retire result        43   south M5    23.436    27.468
status               2    south M5    27.564    27.66
lane heads           560  south M5    27.756    81.516
==================== ==== ===== ===== ========= =======

Placed in the top, the slices' pins stand on the line y = 46.17 um, at the
x positions below (routed DEFs, ``make gds``).

======== =============== ============== ============= =============
Instance South edge y um First pin x um Last pin x um core_clk x um
======== =============== ============== ============= =============
u_slice0 46.17           70.62          142.428       115.548
u_slice1 46.17           171.708        243.516       216.636
u_slice2 46.17           273.228        345.036       318.156
u_slice3 46.17           374.316        446.124       419.244
======== =============== ============== ============= =============

2.3 Layers and supply pins
--------------------------

The layers of each level are used as follows.

========== ================ ================== =================================
Level      Signal routing   Supply pins        Obstructed in the LEF
========== ================ ================== =================================
jdu_top    M2 to M7         M9                 M1 to M8 over the die
jdu_slice  M2 to M6         M6                 M1 to M6 over the die
========== ================ ================== =================================

The top crosses the slices on vertical M7 only, and runs east-west signals
on M2, M4 and M6 in the spine. No chip wire can cross ``jdu_top``, because
its LEF obstructs M1 to M8 and its M9 holds the supply straps.

The supply pins are straps over the die, listed below from the routed DEFs
(``make gds``). The position is x for north-south straps and y for
east-west ones, in the level's own frame.

========= ==== ===== ====== =========== ======== ======== ===============
Level     Rail Layer Straps Direction   Width um Pitch um Positions um
========= ==== ===== ====== =========== ======== ======== ===============
jdu_top   VDD  M9    91     north-south 1.5      5        4.5 to 454.5
jdu_top   VSS  M9    91     north-south 1.5      5        2 to 452
jdu_slice VDD  M6    17     east-west   0.416    5.4      2.105 to 88.505
jdu_slice VSS  M6    17     east-west   0.416    5.4      1.593 to 87.993
========= ==== ===== ====== =========== ======== ======== ===============

The top's straps above come from the grid before the present
``flow/top_pdn.tcl``, which sets M8 and M9 to 1.5 um straps at a 5 um pitch
(section 8.1). The top's row must be printed again from the next routed
top.

3 Clocks
========

``core_clk`` has a period of 1.111 ns in function mode and 10 ns in shift
mode. ``apb_pclk`` has a period of 10 ns and no phase relation to
``core_clk``. Sign-off allows 33 ps of uncertainty for setup and 8 ps for
hold on both clocks. In shift mode both clocks run at 100 MHz with
``scan_en`` held at 1.

The clock pins stand as below (routed DEFs, ``make gds``). ``core_clk``
enters at the north end of the channel between slices 1 and 2. That
channel has no rows, so the port's net runs about 100 um down the channel
to the root buffer (``BUFx16f_ASAP7_75t_R``) in the spine, and the tree
feeds the slices' clock pins and the top's register groups from there.

========= ======== ===== ===== ======= =======
Level     Port     Edge  Layer x um    y um
========= ======== ===== ===== ======= =======
jdu_top   core_clk north M5    262.572 138.468
jdu_top   apb_pclk west  M6    0.035   131.152
jdu_slice core_clk south M5    54.636  0.042
========= ======== ===== ===== ======= =======

The arrival of ``core_clk`` at every register clock pin of both levels,
read flat through the hierarchy by ``make checks CHECKS_STAGE=final``, is
given below. The latest arrival is the insertion delay from the port. The
port spread is the largest distance of a register on a port path from the
mean arrival of those registers. The limits are an insertion delay of
595 ps and a skew of 100 ps, SRAM clock pins included, and a port spread
of 55.6 ps (5% of the period, specification section 8).

======= =========== ========= ======= ============== ========== =============
Corner  Earliest ps Latest ps Skew ps Port spread ps Clock pins On port paths
======= =========== ========= ======= ============== ========== =============
slow    383.4       458.3     74.9    38.3           33,495     7,494
typical 287.0       357.7     70.7    35.1           33,495     7,494
fast    234.0       302.8     68.7    34.0           33,495     7,494
======= =========== ========= ======= ============== ========== =============

The whole sign-off runs of each level read the register clock latency at the
slow corner as below (runs S25s and T38s). The slices' clock pins are
balanced so that their registers meet the top's mean arrival.

========= ========== ======= ============== ====
Level     Latency ps Skew ps Port spread ps Run
========= ========== ======= ============== ====
jdu_slice 169.8      28.7    21.2           S25s
jdu_top   439.6      42.8    14.4           T38s
========= ========== ======= ============== ====

The hand-off Liberty written by ``make views`` gives the clock tree path
from each clock port to the registers, as below for an ideal input edge.

========= ======== ========== ========== ==========
Level     Port     Slow       Typical    Fast
========= ======== ========== ========== ==========
jdu_top   core_clk 332 to 455 256 to 360 213 to 311
jdu_top   apb_pclk 41 to 49   33 to 38   29 to 33
jdu_slice core_clk 148 to 240 112 to 180 92 to 149
========= ======== ========== ========== ==========

The port budgets of section 5 count from the mean clock arrival at the
block's registers, not from the clock port. The chip's tree must therefore
deliver ``core_clk`` to the port early by the block's insertion delay
against the registers that the block talks to, or the chip's timing must
read the Liberty's clock tree paths.

4 Resets
========

Both reset inputs are active low and may be asserted at any time. Each is
taken in by a synchronizer (``jdu_reset_sync``) whose first flip-flop is
cleared asynchronously, so both edges of the reset reach the logic on its
own clock. The clock of the domain must run for at least 4 cycles while its
reset is low. Inside the block, each reset input is bounded by one core
period (1.111 ns) to the synchronizers it clears, and has no hold or
removal check. The reset synchronizers are in no scan chain. Each reset
acts alone as given below.

=============== ========== ====================================================
Reset           Domain     Effect when asserted alone
=============== ========== ====================================================
``core_rst_n``  core_clk   Empties every queue and FIFO, frees every handle,
                           clears the counters and ``ERROR``, then clears the
                           flow-state table (64 cycles). The APB registers keep
                           their values.
``apb_presetn`` apb_pclk   Returns ``CTRL`` and ``LANE_ENABLE`` to their reset
                           values, which the core then takes up. Core work goes
                           on. ``apb_pready`` as in the interface, section 5.
=============== ========== ====================================================

After a core reset, ready and valid outputs fall after the second
``core_clk`` edge that follows the fall of ``core_rst_n``, or after the
third when the fall comes close to an edge. From the fourth edge until the
clear has ended, ``ingress_ready``, every ``lane_cpl_ready``,
``lane_issue_valid`` and ``host_cpl_valid`` are low, so no transfer takes
place. The configuration held in ``CTRL`` and ``LANE_ENABLE`` reaches the
core before the clear ends, provided ``apb_pclk`` runs at 100 MHz. APB
accesses during a core reset are answered as the interface gives (section
6). After either reset ends, the APB side sends the configuration to the
core again.

The engine lanes must be reset together with the core domain. A handle is
free again after a core reset, so a completion of a job issued before the
reset could not be told apart from one of a new job on the same handle.

5 Port budgets
==============

A port budget is the share of a path that lies outside the block, given as
the input or output delay. Every budget counts from the mean clock arrival
at the block's registers on that clock. The project's constraints name a
register clock pin near that mean (``-reference_pin``); the hand-off SDCs
(section 11) add that pin's arrival at their corner to each budget, so
they hold plain delays against the clock's edge. Inputs are driven by a
``BUFx2_ASAP7_75t_R`` and outputs load 4 fF. The budgets below are printed
from ``signoff/jdu_top.limits.toml``, ``signoff/jdu_top.toml`` and
``signoff/jdu_slice.toml``. The entry for ``*`` covers every port that no
other entry of the mode names.

========= ===== ======== ========= ================= ======= =========================== =========================================================================================
Level     Modes Input ns Output ns Driver            Load fF File                        Ports
========= ===== ======== ========= ================= ======= =========================== =========================================================================================
jdu_top   func  0.5      0.5       BUFx2_ASAP7_75t_R 4       signoff/jdu_top.limits.toml ingress_*
jdu_top   func  0.61     0.61      BUFx2_ASAP7_75t_R 4       signoff/jdu_top.limits.toml lane_*
jdu_top   func  0.445    0.445     BUFx2_ASAP7_75t_R 4       signoff/jdu_top.limits.toml host_cpl_*
jdu_top   func  4.0      4.0       BUFx2_ASAP7_75t_R 4       signoff/jdu_top.limits.toml apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr
jdu_top   all   0.1                BUFx2_ASAP7_75t_R 4       signoff/jdu_top.toml        scan_en scan_in*
jdu_top   all   0.444    0.444     BUFx2_ASAP7_75t_R 4       signoff/jdu_top.toml        *
jdu_slice all   0.555              BUFx2_ASAP7_75t_R 4       signoff/jdu_slice.toml      lane_grant*
jdu_slice all   0.667    0.667     BUFx2_ASAP7_75t_R 4       signoff/jdu_slice.toml      *
========= ===== ======== ========= ================= ======= =========================== =========================================================================================

For the chip this means the following budgets at ``jdu_top``.

=============== ================ ============= ===================================
Interface       Clock            Function mode Shift mode
=============== ================ ============= ===================================
Ingress         core_clk         0.5 ns        0.444 ns at 10 ns
Engine lanes    core_clk         0.61 ns       0.444 ns at 10 ns
Host completion core_clk         0.445 ns      0.444 ns at 10 ns
APB             apb_pclk         4.0 ns        0.444 ns at 10 ns
Scan inputs     core_clk         0.1 ns        0.1 ns
Scan outputs    core_clk         0.444 ns      0.444 ns at 10 ns
=============== ================ ============= ===================================

The hand-off SDC of shift mode keeps the function-mode budgets at the
10 ns period, which leave the outside at least 0.444 ns on every port but
the scan inputs, so it is not looser on the block than sign-off. The scan inputs are static in
function mode, and their 0.1 ns lets the first flip-flop of a chain stand
anywhere on the die. Valid, word and ready outputs come straight from
registers, and ``lane_issue_ready`` and ``host_cpl_ready`` drive only the
load enable of an output register and the pop of the queue behind it
(interface document, section 1).

6 Engine lanes and software
===========================

Each lane must return every issue tag exactly once and unchanged, and no
tag that it was not given. Stage order within a flow holds for stages after
stage 0 only if each lane completes in issue order. A lane that stops
taking words stops every later job of the slices that have work for it,
and then the ingress, while completions keep flowing.

A lane is taken out of service in three steps: clear its bit in
``LANE_ENABLE``, wait until its bit in ``LANE_BUSY`` reads 0, then stop or
reset the engine. Flows already bound to the lane finish there. ``ERROR``
bits are sticky and are cleared by writing 1.

7 Scan
======

The scan ports are ``scan_en``, ``scan_in[11:0]`` and ``scan_out[11:0]``,
all on the north edge (section 2.1). Chains 0 to 2 are in the top's core
domain, chain 3 in its APB domain, and chains ``4+2s`` and ``5+2s`` in
slice ``s``. The clock gates take ``scan_en`` as their test enable, so
shift mode clocks every register. The chains below were read by
``make checks CHECKS_STAGE=final``, which also shifted a pattern through
each of them (Shift). In / out gives the x positions of ``scan_in`` and
``scan_out`` of the chain on the north edge. An inverting chain returns
its pattern complemented at ``scan_out``.

========= ===== ================ ====== ========= ================= =====
Level     Chain Flip-flops of    Length Inverting In / out x um     Shift
========= ===== ================ ====== ========= ================= =====
jdu_top   0     jdu_top          2,648  no        11.436 / 32.46    PASS
jdu_top   1     jdu_top          2,648  no        14.94 / 35.964    PASS
jdu_top   2     jdu_top          2,647  yes       18.444 / 39.468   PASS
jdu_top   3     jdu_top          107    yes       21.948 / 42.972   PASS
jdu_top   4     u_slice0 chain 0 3,193  yes       25.452 / 46.476   PASS
jdu_top   5     u_slice0 chain 1 3,193  yes       28.956 / 49.98    PASS
jdu_top   6     u_slice1 chain 0 3,193  yes       153.372 / 158.268 PASS
jdu_top   7     u_slice1 chain 1 3,193  yes       155.82 / 160.716  PASS
jdu_top   8     u_slice2 chain 0 3,193  yes       254.172 / 257.532 PASS
jdu_top   9     u_slice2 chain 1 3,193  yes       255.852 / 259.212 PASS
jdu_top   10    u_slice3 chain 0 3,193  yes       355.98 / 360.876  PASS
jdu_top   11    u_slice3 chain 1 3,193  yes       358.428 / 363.324 PASS
jdu_slice 0     jdu_slice        3,193  yes                         PASS
jdu_slice 1     jdu_slice        3,193  yes                         PASS
========= ===== ================ ====== ========= ================= =====

The top's 12 chains hold 33,737 flip-flops. The longest chain sets the
shift of one pattern at 3,211 cycles. The last flip-flop of chain 3 is in
the APB domain and drives ``scan_out[3]``, which is read only in shift
mode.

8 Supply and IR drop
====================

8.1 Grids
---------

The slice has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and
M5 straps of 0.216 um over its SRAMs, joined to the SRAMs' M4 supply pins
by one row of cuts under an M4 enclosure 72 nm tall inside each pin (run
record 22). Its supply pins are its M6 straps,
which meet the top's M7 straps. The top adds M5 and M6 straps outside the
slices, M7 straps over the whole die, and an M8 and M9 mesh whose M9
straps are the block's supply pins. M8 and M9 are 1.5 um straps at a 5 um
pitch, which divides the 50 um bump pitch, and each chain table macro has
its own M5, M6 and M7 straps down to its M4 supply pins.

8.2 Bumps
---------

The bump pattern is the chip's, and ``scripts/bump_sources.py`` writes it.
The bumps stand in columns 50 um apart, the first at x = 9 um, and VDD and VSS
alternate down each column every 25 um from y = 13 um, VDD first, so each
rail has a 50 um grid. A bump is a 16 um pad, and it feeds every M9 strap
of its own rail that lies wholly under the pad, at the pad's centre line
and 16/3 um either side of it. The bumps that the script places on the
routed top's die are given below.

==== ===== ======= =========== ==== ===========
Rail Bumps Columns Column x um Rows Row y um
==== ===== ======= =========== ==== ===========
VDD  27    9       9 to 409    3    13, 63, 113
VSS  18    9       9 to 409    2    38, 88
==== ===== ======= =========== ==== ===========

The feed points in ``signoff/jdu_top.sources.toml``, which the top's
sign-off reads, are written by ``make sources`` from the routed top, three
on each M9 strap of the bump's rail under its pad, as the count below
shows.

==== ===== ====== ===========
Rail Layer Points Under a pad
==== ===== ====== ===========
VDD  M9    243    243
VSS  M9    162    162
==== ===== ====== ===========

The chip must place its bumps, or its own grid's feeds onto the block's
M9, at these positions.

8.3 Static drop
---------------

The static drop may reach 2% on each rail from the bumps to the cells. The
slice takes 0.5% of it and the top 1.5%, and every macro counts as 1.2 mW.
The percentages are of 0.7 V. The whole sign-off runs of the two levels
(runs S25s and T38s) found the drop below, with the feed points of the bump
pattern of section 8.2.

========= ==== ===== ====== ======= ====
Level     Rail Share Drop   Drop mV Run
========= ==== ===== ====== ======= ====
jdu_slice VDD  0.5%  0.371% 2.59 mV S25s
jdu_slice VSS  0.5%  0.342% 2.40 mV S25s
jdu_top   VDD  1.5%  1.23%  8.60 mV T38s
jdu_top   VSS  1.5%  1.49%  10.4 mV T38s
========= ==== ===== ====== ======= ====

The 2% counts from the bumps, so any drop in the package and above the
bumps is outside it.

9 Power
=======

Power is read at the typical corner by ``make checks CHECKS_STAGE=final``,
flat over both levels, with the activity of the workload in its load window
and in the idle window that follows it. The idle window runs with both
clocks running, the resets released and no job, operation or completion in
flight. The figures by group, in mW, are below. Sequential, combinational
and clock make up the standard cells.

====== ============ ========== ============= ===== ====== ==============
Window Time ns      Sequential Combinational Clock Macro  Standard cells
====== ============ ========== ============= ===== ====== ==============
load   246 to 4012  8.53       6.87          10.48 119.43 25.89
idle   4106 to 5218 0.38       0.08          7.63  119.31 8.09
====== ============ ========== ============= ===== ====== ==============

The standard-cell power at full load and idle is summarized below, with the
workload power that the whole sign-off runs of the two levels reported
(runs S25s and T38s). Idle power must be at most 15% of full load, and is
31.27% of it on run T38, which fails the bar (run record 22).

=============================== ===== =================== ========================================
Case                            mW    Share               Note
=============================== ===== =================== ========================================
full load                       25.89                     2600 jobs, 4945 issue words, 4802 cycles
idle                            8.09  31.27% of full load FAIL
workload, sign-off of jdu_slice 28.7                      run S25s
workload, sign-off of jdu_top   173.8                     run T38s
=============================== ===== =================== ========================================

The Macro group comes from the kit's Liberty of ``fakeregfile_64x64`` and
is nearly the same in both windows. It is no figure of the memory release,
and the IR analysis counts 1.2 mW per macro instead. The chip's power
budget must take the memory's power from the memory release.

10 SRAM set and views
=====================

10.1 Set script
---------------

Every memory is the kit's ``fakeregfile_64x64``. The withdrawn two-port
128x64 macro must not appear anywhere. ``make sram`` runs
``tclsh sram/build_sram_set.tcl build/sram``, which copies the kit's LEF
and Liberty of the 64x64 macro and the project's behavioural model
(``sram/fakeregfile_64x64.v``) into ``build/sram``, and removes the views
of any other kit memory that an older set left there. With ``-check``, the
script reads netlists instead and fails (exit 1) when one of them
instantiates or names a kit macro other than ``fakeregfile_64x64``, or
instantiates a cell that is neither a kit cell, a module of the files
read, nor a block given with ``-allow``. Synthesis runs this check on each
netlist it writes. The test case names the withdrawn macro and must fail:

.. code-block:: text

   $ tclsh sram/build_sram_set.tcl -check tests/cases/sram_128x64_instance.v
   build_sram_set: tests/cases/sram_128x64_instance.v: instance u_macro is the kit macro fakeregfile_128x64, which the SRAM set leaves out
   build_sram_set: 1 fault(s); the only SRAM is fakeregfile_64x64

10.2 Views of the memory
------------------------

The kit has a typical timing view of the macro only, and no layout. The
block's views carry the macro as listed below.

=================== ================================= =========================================
View                Source                            In the block's hand-off views
=================== ================================= =========================================
LEF                 kit, 8.36 um by 28 um, supply     abstract used for placement and routing
                    pins on M4
Liberty             kit, typical only (0.7 V, 25 C)   read at every corner, with its delays
                                                      derated by 10% against 5% for the cells
Behavioural model   ``sram/fakeregfile_64x64.v``      simulation only
GDS                 none                              an empty cell ``fakeregfile_64x64`` in
                                                      the GDS of both levels, which the flow
                                                      allows for ``fakeregfile`` cells
LVS netlist         none                              a black-box instance in both netlists
=================== ================================= =========================================

Chip integration must merge the memory's own layout and its LVS netlist
from the memory release into the empty cell and the black box, and must
time the block with the release's timing views of the slow and fast
corners in place of the derated typical one.

11 Hand-off views
=================

``make views`` routes both levels to their GDS if needed and then writes
the views of each level into ``build/views/jdu_slice`` and
``build/views/jdu_top`` (``scripts/views.mk``). The views of the top are
listed below, and the slice has the same set.

========================== ============================================================
File                       Content
========================== ============================================================
jdu_top.gds                the flow's merged GDS, which holds the slices' layout, the
                           kit's cells and empty SRAM cells
jdu_top.lef                abstract of the block
jdu_top_slow.lib           timing at the slow corner
jdu_top_typ.lib            timing at the typical corner
jdu_top_fast.lib           timing at the fast corner
jdu_top.v                  netlist without supply pins and without taps, fillers,
                           end caps and decaps
jdu_top.pg.v               netlist with supply pins and every cell, for LVS
jdu_top_nominal.spef       parasitics of the kit's single extraction corner, read by
                           every timing corner, extracted as sign-off extracts them
jdu_top.func.slow.sdc,     constraints of function mode at the slow and fast corners,
jdu_top.func.fast.sdc      every port budget written as a plain delay
jdu_top.shift.slow.sdc,    constraints of shift mode at the slow and fast corners
jdu_top.shift.fast.sdc
sdc_check.rpt              comparison of each SDC with the project's constraints
========================== ============================================================

The Liberty arcs are taken with ``scan_en`` free, so one file covers both
modes, on the SPEF of the table, which OpenROAD extracts from the DEF with
the kit's cut resistances, as sign-off extracts it. On layouts S14 and T25
(release 1.2) that SPEF equalled the parasitics of the whole runs line for line, and the
top's sign-off times the slices by the slice's Liberty views given here.
The top's layout stages used the slice's flow views, which the router
characterises on its own extraction (on the slice, 15% more capacitance on
average over all nets, layout S14). On layout S25 the two sets differ by up
to 8.7 ps, on a clock-to-output arc at the slow corner, and by up to 3.8 ps
at the fast one (``make views-liberty-spread``).

The SDCs refer to nothing outside themselves. Each holds one mode at one
corner: every budget is the project's budget plus the clock arrival at its
reference register at that corner (the late arrival for ``-max``, the early
one for ``-min``), as a comment in the file gives it. A port whose paths
all run to registers of the other clock is a crossing, timed by a maximum
delay that ignores clock latency; its budget is written as it stands. The
numbers hold for this layout only. Each SDC must time the block within half
a picosecond of the project's constraints of its mode and corner
(``sdc_check.rpt``), and ``make views-sdc-signoff`` holds each to the worst
slack that the level's whole sign-off run reported. On runs S25s and T38s
every written SDC gave sign-off's worst setup and hold slack of its mode
and corner exactly, to the reported 0.001 ps (run record 22). Both
sessions read the
kit's sequential libraries with the clock gates' conditional falling arc
made unconditional (``scripts/timer_library.py``): with the kit's own, the
timer passes no rising edge through a clock gate whose test enable shift
mode holds high and leaves every gated register untimed, which sign-off
does not. The top's netlists instantiate ``jdu_slice`` and
``fakeregfile_64x64`` as black boxes, so they are read together with the
slice's netlists (``build/views/jdu_slice/jdu_slice.v`` and
``jdu_slice.pg.v``) and the memory's. ``make views-commit`` copies the LEF,
Liberty and SDC files into ``views/``, and sign-off checks that they equal
the built ones. ``build/views/manifest.txt`` gives the size and SHA-256 of
the GDS, SPEF and netlists of both levels.

12 What the block assumes of the chip
=====================================

The block relies on the chip for the items below.

================ ==============================================================
Item             Assumption
================ ==============================================================
Clocks           ``core_clk`` at 900 MHz and ``apb_pclk`` at 100 MHz,
                 asynchronous to each other, both at 100 MHz in shift mode
Clock arrival    ``core_clk`` at the port early by the block's insertion
                 delay, so that the budgets of section 5 hold
Resets           asserted at any time, for at least 4 cycles of the domain's
                 running clock, and the engine lanes reset with the core
Engine lanes     every issue tag returned exactly once and unchanged,
                 completions in issue order where stage order matters
Neighbours       front end, host and APB master on the west side, engine
                 lanes along the south edge under their slices, tester scan
                 and the core clock at the north edge
Port timing      inputs driven like a ``BUFx2_ASAP7_75t_R``, outputs loaded by
                 at most 4 fF, the outside paths within section 5
Routing          no chip wire over the block (M1 to M9 are taken)
Supply           0.7 V from bumps at the positions of section 8.2, with the
                 drop above the bumps budgeted outside the block's 2%
Memory           layout, LVS netlist and corner timing of
                 ``fakeregfile_64x64`` from the memory release
Scan             ``scan_en`` held at 0 in function mode and at 1 through
                 shift, 12 chains of up to 3,211 flip-flops
================ ==============================================================

13 Items for integration to confirm
===================================

The files of the project do not settle the points below.

* The package's or chip's share of the supply drop above the bumps, and
  whether the chip's bumps can take the pattern of section 8.2.
* The clock arrival that the chip's tree can give the ``core_clk`` port,
  and the ``apb_pclk`` insertion at the chip, against the latencies of
  section 3.
* The timing of ``fakeregfile_64x64`` at the slow and fast corners from
  the memory release, against the derated typical view.
* The memory's own power, which replaces the Macro group of section 9.
* What the workload power of the top's sign-off run includes beside the
  standard cells, which its report does not split.
* The SRAM set's GDS is empty. The M4 to M5 vias of the slice's grid on
  the SRAMs' supply pins have M4 enclosures 72 nm tall inside the 96 nm
  pins (run record 22), so the merged GDS meets the kit's rule M4.W.3. The
  memory release's supply pins are themselves 96 nm tall, a height that
  the rule forbids; with the release's own GDS its stripes, not the vias,
  would carry that marker. This was not checked.
