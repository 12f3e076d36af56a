===========================================================
Run record 23: release 1.4, gating in two levels
===========================================================

Release 1.3 left idle power at 31.27% of full load against 15% (run
record 22, section 3). This record traces the failure of the earlier
attempt X1, reopens the RTL for a second level of clock gates in the
slices and a gate on every SRAM port, finds why the top padded hold on
slice paths and why skew and port spread rose after T34, and lays out
slice S29 and top T42 on the new RTL.

1 X1's unknown lane words
=========================

X1 (run record 22, section 3) hung the slice's storage-row gates on a copy
of the root gate and failed the workload at cycle 249 with unknown lane
issue words. It was rebuilt in a scratch checkout and its netlists were
simulated in every combination with those of S25 and T38. Only the top
matters:

============= ====================================== ===================
Slice         Top                                    Workload
============= ====================================== ===================
X1, placed    T38, placed                            pass
X1, routed    T38, routed                            pass
X1, routed    X1's top, current flow                 pass
X1, routed    X1's top, S24's clock-tree stage       fails at edge 249
S25, routed   X1's top, S24's clock-tree stage       fails at edge 249
============= ====================================== ===================

The X1 layouts were made with S24's flow, before commit ``b85b02e`` mended
the clock-tree stage (run record 22, section 2). In that top the stage hung
two chain-table banks on copies of the cells it took for the leaves nearest
their clock pins: inverters behind the first flip-flops of two
synchronizers. Bank 4's clock rose once in the first 279 ns, so its first
read left the macro's output at its starting value, unknown, and the
unknown reached a slice as a valid completion:

.. code-block:: text

   165.132  bank4 rclk 1   (its only rising edge up to 279 ns; bank5: 251)
   266.324  u_chain_table.g_bank[4].u_sram.u_macro ren_in=1, rdata_out=x
   267.436  bank4 rclk=0 at the read edge: read never done
   268.548  u_cpl_path.g_pipe[2].u_pipe.cpl_op[52] D=x; u_slice2/cpl_valid=1
   272.996  u_slice2 u_pipe.retire_valid x; u_pipe.queue_write x
   275.220  u_cpl_path.u_host.u_host_gate GCLK x -> host_cpl_valid x
   275.887  BENCH FAIL unknown ready or valid output at edge 249
   277.276  BENCH FAIL lane 2 issue word unknown while valid

The fault was in the top's netlist, not in the slice's form nor in the cell
models. With the mended stage, X1's slice in X1's top passes the whole
workload. A small case of two gate levels, buffered branches and
flip-flop data in the simulator without delays showed no race either.

2 Gating in two levels
======================

The plan (specification, section 8) and its review (design review,
section 6) put the slice's 154 storage-row gates behind a branch gate of
their own, a copy of the root gate in the RTL (``u_row_gate``), and a gate
on each SRAM port in the macro wrapper, at both levels. Branch gates over
the top's units were dropped before the RTL (findings D3 and D4). The read
gates open on registered conditions (``s0_valid`` in the slice,
``read_active`` at the top), because the macros' read enables are chosen
late in the cycle (finding D5). The layout no longer lifts the row gates
onto ``core_clk``.

``make equiv-rtl-jdu_slice`` and ``make equiv-rtl-jdu_top`` prove each
level's synthesized netlist equal to the RTL of release 1.3 (commit
``12406f9``), with gates read as enables and the SRAM clock pins tied back
to ``core_clk`` in the checked copy, because a box's clock pin cannot be
read as an enable. Each SRAM gate's enable holds its port's enable by
construction. Sign-off's equivalence check proves each netlist equal to
the current RTL. The bench passes at both levels with latency 10 cycles,
slice rate 1,000 and peak rate 2,000.

3 Layouts
=========

The SRAM gates took three layouts to place in the tree. Left on it, the
top's SRAM gates drew delay chains (T39, 1,024 clock buffers against 281,
stopped after global routing). Hung back on their gates after the tree, the
SRAMs were clocked as late as the gated registers, and an ICGx1 took 93 ps
at the fast corner to drive a macro's clock pin, so hold on the write data
took 370 to 480 more buffers (S27, S28):

.. code-block:: text

   S28, hold at the fast corner to u_pipe.u_way0_bank0.u_macro/wdata_in[5]
    26.1   67.0 ^ clkbuf_2_1_0_core_clk/Y (BUFx24_ASAP7_75t_R)
    92.9  159.9 ^ u_pipe.u_way0_bank0.u_write_gate.u_gate/GCLK (ICGx1_ASAP7_75t_R)
    16.8  176.7 ^ u_pipe.u_way0_bank0.u_macro/wclk (fakeregfile_64x64)
   (launch at u_pipe.s3_entry[5]/CLK 108.5 ps, seven hold buffers on the path)

The clock-tree stage now sets the SRAM gates' clock inputs aside during the
tree, hangs each on the branch net that feeds the leaf buffer nearest it,
and sizes it to ICGx4 (``flow/cts_prepare.tcl``, ``flow/cts_repair.tcl``).
S29 has them so. The tree builder traces through the gates and balances
every register to the storage rows, which now sit behind two gates and
three levels of buffers on the row branch, so the slice's tree is shorter
but later: 114 buffers and 262.9 to 276.5 ps at the tree stage, against
209 buffers and 176.7 to 188.2 ps on S25. The slice's view gives a latest
clock tree path of 277.2 ps at the slow corner (S25: 239.7 ps).

The table gives each layout by the flow's final report (setup at the slow
corner, hold at the fast one) and its cells, fill, decap, taps and macros
aside (``scripts/cell_growth.py``).

====== ============================================== ====== ======= ====== ======
Run    Change                                         Cells  Hold    Setup  Hold
                                                             buffers ps     ps
====== ============================================== ====== ======= ====== ======
S25    release 1.3                                    16,374 765     +5.8   +14.7
S26    new RTL, SRAM gates on the tree                n/a    n/a     +25.5  +10.6
S27    SRAM pins hung back on their gates             16,921 1,393   +11.8  +10.7
S28    SRAM gates on branch nets                      17,006 1,468   +10.1  +10.6
S29    SRAM gates on branch nets, sized to ICGx4      16,307 759     +7.6   +10.2
T38    release 1.3                                    40,444 2,513   +12.4  +12.9
T39    T38's flow on S26                              n/a    n/a     n/a    n/a
T40    on S29                                         41,373 3,606   +9.6   +8.8
T41    T40, hold repaired at missed ends only         39,295 1,530   +11.3  +5.0
T42    T41, hold margin 15 ps                         39,870 2,105   +12.0  +15.0
====== ============================================== ====== ======= ====== ======

S26's DEF was replaced before its cells were counted. T39 was stopped
after global routing, once its tree was read.

4 Hold padding at the top
=========================

On T38, 473 of the top's hold buffers stood on slice paths whose chains
ended about 60 ps above the margin of 5 ps. The cause is the router's hold
repair, which by default pads ends that already meet the margin, both in
the first round on extracted wires (silently) and in its routed repair:

.. code-block:: text

   5_2_route.log  [INFO RSZ-0046] Found 482 endpoints with hold violations. ... Inserted 1881 hold buffers.
                  [INFO RSZ-9495] 646 endpoints meet hold too narrowly for coupling and variation. They are padded ...
                  [INFO RSZ-0032] Inserted 404 hold buffers.

The first round was rerun from T38's routed state three ways. With the
flow's settings it put in 1,155 buffers, 120 of them on slice ends that
already held, 119 of those by 5 ps or more. With the repair kept to ends
that miss the margin it put in 382, two of them on slice ends, and the
worst hold after it was +5.45 ps. A session with both corners loaded and
one with the fast corner alone read the same slack on all 1,048 chain
ends, so the views and corners were not the cause. The top's hold repairs
now keep the margin at ends that miss it alone (``tools/flow.mk``,
``tools/route_repair.tcl``): T41 has 1,530 hold buffers where T40 had
3,606 on the same slice. The margin of 5 ps then proved too small for the
flat check, which reads the slices' own trees: on T41 a slice head word to
a lane FIFO entry held by +5.0 ps through the slice's view and by -6.9 ps
flat (slice 2 clocked 109 ps ahead of the capturing register at the fast
corner). T42 keeps 15 ps at the ends that miss it, with 2,105 hold
buffers. The lane completion words still miss hold before
repair (a median of -16.8 ps on T38), which their input budget of 0 ps
against the mean arrival explains (run record 20).

5 Skew and port spread
======================

From T34 to T38 the flat skew rose from 39.6 to 74.9 ps and the port
spread from 19.1 to 38.3 ps. On T38 the early end is the registers of
slices 2 and 3, the late end free flip-flops of the lane arbiters. The
slice clock pins are balanced on the view's latest clock tree path
(``flow/slice_clock.tcl``), and on S25 that path was an SRAM clock pin, not
a register: the four SRAMs hung on copies of a BUFx3 that drove 50 fF,
which put the pins 65 to 70 ps after the slice's register mean. The slices
were thus clocked 37 to 51 ps ahead of the top's registers:

.. code-block:: text

   flat, slow: skew 75.8 (check 74.9), insertion 458.3 (458.3), port spread 39.9 (38.3)
   earliest 382.5 u_slice3/u_pipe.lane_enable_q[5]/CLK  (slice, gated)
   latest   458.3 u_lane_xbar.g_lane[8].u_arbiter.busy/CLK (top, free)
   register mean: slice0/1 404.3, slice2/3 390.5, top 441.1; slice SRAM pins 453.3-474.6
   u_slice0/clkbuf_sram_2/Y (BUFx3_ASAP7_75t_SL) cap 50.11 slew 181.24 delay 121.65

Moved onto the top's mean, the same registers give a skew of 45.2 ps and a
port spread of 19.2 ps. On S29 the SRAMs hang on their gates ahead of the
registers, and the slice's earliest clock tree path in its view is an SRAM
pin while the latest is a register.

6 Sign-off and own checks
=========================

The slice ran whole with ``--record`` on S29 and with ``--release``, and
the top ran whole on T42 and with ``--release``. A first whole run of T41
lost 22 checks to errors, because ``make views`` rewrote the slice's views
under it (``there is no file build/views/jdu_slice/jdu_slice_slow.lib``),
and its second run read the top's hold at +1.6 ps, the margin of section 4.

========= ======== ======================================= ========== =====
Level     Run      Verdict                                 Wall time  Cores
========= ======== ======================================= ========== =====
jdu_slice S29s     SIGNOFF FAIL, mutants 25 of 30 (before  27 min     4
                   the gating bench), views not committed
jdu_top   T41s     SIGNOFF FAIL, the slice's report and    40 min     8
                   the views not yet passed
jdu_slice S29s     SIGNOFF PASS, 30 checks                 24 min     4
jdu_slice release  SIGNOFF FAIL, mutants 25 of 30          31 min     3
jdu_top   T42s     SIGNOFF PASS, 31 checks                 45 min     8
jdu_top   release  SIGNOFF PASS, 32 checks                 80 min     5
========= ======== ======================================= ========== =====

.. code-block:: text

   S29s  PASS  slack   setup +12.8 ps (func, SS), hold +10.2 ps (FF)
   S29s  PASS  clocks  port_skew/func/SS 54.1 ps (at most 55.6)
   S29s  PASS  ir      drop/VDD 0.214 %, drop/VSS 0.198 % (at most 0.5)
   S29s  PASS  power   16.73 mW on the workload (S25s: 28.7 mW)
   T42s  PASS  slack   setup +18.0 ps, hold +11.5 ps
   T42s  PASS  ir      drop/VDD 0.716 %, drop/VSS 0.821 % (at most 1.5), at u_slice0
   T42s  PASS  power   100.6 mW on the workload (T38s: 173.8 mW)
   T42s  PASS  mutants all: 27 of 30 caught

Sign-off power fell by the SRAMs' clock power, which the macros' Liberty
counts at every clock edge: the macro group is 12.7 mW of the slice's
16.7 mW and 90.6 mW of the top's 100.6 mW. The top's drop on VSS fell from
1.49% to 0.82% once the chain table's SRAM clock buffers, where it peaked,
gave way to the SRAM gates; the grid is unchanged.

``make checks CHECKS_STAGE=final`` on S29 and T42, with the extraction of
S29s and T42s:

.. code-block:: text

   PASS utilization jdu_slice: 51.91% of 7938.8 um2 at the floorplan
   PASS flat setup slack at slow: 18.6 ps; hold at fast: 7.8 ps
   PASS flat gating setup slack at slow: 9.7 ps on 1074 gates
   PASS flat clock skew at slow: 86.2 ps (at most 100.0)
   PASS flat clock insertion at slow: 494.8 ps (at most 595.0)
   PASS flat clock port spread at slow: 47.4 ps (at most 55.5)
   PASS slvt share: 2.24% in the slice, 4.16% in the top (at most 25%)
   PASS scan shift, reset and port drivers at both levels
   FAIL idle power: 16.67% of full load (at most 15%)
        load 26.37 mW, idle 4.40 mW

The same checks on T41 read the flat hold at -6.9 ps (section 4) and idle
at 16.68%. The workload passed on the routed netlists of both layouts.

Split by level and class (``make power-classes CHECKS_STAGE=final
POWER_WINDOW=idle``, and ``load``), the clock classes are below in mW,
load on T41 and idle on T42, beside T37's idle figures of run record 22.
T42 differs from T41 only after the tree, and its idle classes came out
within 0.001 mW of T41's.

====== ================== ====== ====== ==========
Level  Class              Load   Idle   Idle, T37
====== ================== ====== ====== ==========
slice  clock buffers      5.81   0.87   3.93
slice  clock gates        1.36   0.18   0.75
slice  SRAM clock buffers none   none   0.49
top    clock buffers      2.74   2.63   2.26
top    clock gates        1.09   0.24   with registers
top    registers          2.70   0.36   0.57 with gates
====== ================== ====== ====== ==========

The slices' clocks fell from 4.68 to 1.05 mW at idle, and the SRAM buffers
went. The top's tree, 283 buffers up to its 302 leaf gates and the four
slice pins, now draws 2.63 of the 4.40 mW. The bar of 15% of 26.37 mW is
3.96 mW. At load the slices' trees draw 5.81 mW against 5.13 on T34, since
every register is balanced to the rows behind two gates.

``make signoff`` from a clean clone of release 1.3's last commit
(``6b17656``) rebuilt both layouts, signed both levels off (SIGNOFF PASS,
29 and 30 checks, with ``lock`` not applicable because the clone had no
locked copy beside it)
and stopped at the idle power check of ``make checks``, after 154
minutes at 4 threads, beside other runs. A clean clone of ``ed3de54``
rebuilt S29's and T42's DEFs and GDS files byte for byte.


7 Mutants
=========

The slice's draw changed with the new gate instances. Mutant 4 of release
1.3 (the clock pin of the held gate inverted) was caught. In the new draw it
is the test enable of the root gate inverted, which opens the root gate in
every cycle of function mode:

.. code-block:: text

   survivor 4 (all): rtl/jdu_clock_gate.sv:12: u_queues.g_lane[0].u_queue.u_head_gate.test_enable
                     inverted at pin SE of u_clock_gate.u_gate

The locked bench reads outputs only and does not see it, so the locked
bench catches 25 of 30 (bar 26). Sign-off's proof cuts the gate out and
finds the pins different; a run with ``patience = 4`` left it undecided
too. An equivalence run of the netlist with that pin held high against the
RTL found no relation between the registers (no answer). The project's
gating bench (``tests/gating_tb.sv``, an extra bench of the slice's
configuration) watches both branch gates of each slice against their
enables through the workload, and catches it. Extra benches count in whole
runs and not at a release.

With the gating bench the slice's whole run S29s catches 26 of 30; its
release run, which counts the locked bench alone, catches 25 and fails. The
top's draw is that of release 1.3, and both its runs catch 27 of 30. The
gating bench binds a watcher to every ``ICGx1_ASAP7_75t_R`` of the RTL and
fails when a gated clock rises at an edge whose enable was low; the bench
holds ``scan_en`` low, so the test enable pin is not read. It was seen to
fail on mutant 4 and to pass on the RTL. Its first two forms sampled the
enable at the falling edge and failed on the RTL (port enables change late
in the low phase, and Verilator starts in two states); they were not kept.

8 Open
======

Release 1.4 is not signed off. Open, and in the README's open items:

* Idle power, 16.67% of full load (4.40 against 26.37 mW) (pending row ``check_idle_power``). The top's
  tree is most of what remains; branch gates over its units were dropped
  at review (findings D3 and D4).
* Full load rose from 25.89 to 26.37 mW, against the bar of no rise,
  with the slices' later and larger trees (section 3).
* The slice's release run fails its mutants check (section 7).
* ``make signoff`` as one command from a clean clone was run for release
  1.3, not for release 1.4.
* The slice's port registers spread 54.1 ps at the slow corner in S29s
  (limit 55.6 ps).
* Run T41s lost its first run to a ``make views`` started beside it; the
  views are now made before a whole run, never beside it.
* Continuous integration (``bash .ci/run`` with an empty ``HOME``) passed in a
  clean clone of ``ed3de54``, in 17 minutes beside the release run.
