=============================================
Run record 04: clock trees of both levels
=============================================

Both levels were taken from detailed placement through the clock tree and
the repair after it, at 1.111 ns with both corners. Six runs of the slice
and four of the top decided the settings. Setup is read in function mode
(``scan_en`` held low) and hold with ``scan_en`` free. Latencies are those
of the tree builder's report at the slow corner.

1 Slice
=======

The tree builder would give the four SRAMs a macro tree of their own, so
their clock pins are taken off before the tree and hung on it afterwards.
The table below gives the three ways of hanging them that were tried. The
registers sat at 305 ps to 308 ps in every run.

=============================================== =========== ====== =========
SRAM clock pins                                 SRAM clock  Hold   Setup
                                                (ps)        bufs   (ps)
=============================================== =========== ====== =========
On the nearest register leaf                    456         1,559  +44.8
On a buffer of their own beside that leaf       364         868    +42.4
On a buffer of their own one level up           296         803    +37.8
=============================================== =========== ====== =========

The two clock pins of an SRAM load 50 fF, as much as 60 registers. On a
leaf they slowed its edge to 212 ps and came 150 ps after the registers,
so that every SRAM input needed hold buffers. Each SRAM now has a buffer
of the leaves' size beside the branch buffer that feeds the leaf nearest
its pins, and is clocked about 10 ps ahead of the registers. Its input
paths keep 206 ps of setup slack, so that could go further.

``-max_skew 30`` keeps the tree balanced (2.7 ps by the builder). Sign-off
read a register latency of 287 ps, 24 ps of skew and 19 ps between the
port registers and their mean, against the limit of 30 ps. A slew target
of 50 ps at the registers (``-max_slew``) cut the tree from 8 levels to 5,
but the latency only from 305 ps to 282 ps and hold slack from 31.7 ps to
16.4 ps, so it was not kept.

2 Top
=====

The top's registers are balanced against the slices' registers, whose
latency comes from the views (``max_clock_tree_path``, 261 ps to 302 ps at
the slow corner). The table below gives the runs.

=============================================== ============ ======= ========
Change                                          Latency      Hold    Setup
                                                (ps)         bufs    (ps)
=============================================== ============ ======= ========
Default root cell (BUFx3)                       285 to 605   1,452   -6.8
Root BUFx16f, slew target 50 ps                 246 to 566   1,800   -100.0
Root BUFx16f                                    230 to 551   1,146   -55.2
Root BUFx16f, setup repaired in function mode   230 to 551   1,276   +12.0
=============================================== ============ ======= ========

The clock port sits on the north edge over the channel between slices 1
and 2, which has no rows, so the port's driver runs 100 um of wire to the
root buffer in the spine (47 ps, 117 ps edge). The builder chose a BUFx3
there, which took another 75 ps. A BUFx16f as root took 40 ps off the whole
tree.

The repair after the tree had timed ``scan_en``'s fan-out at the full rate,
which the flow's constraints leave free for hold repair. Sign-off holds
``scan_en`` low in function mode and shifts at 10 ns, so those ends never
bind, but they took the repair's effort (TNS -72.9 ns) away from the
function paths. Setup is now repaired with ``scan_en`` held low, and hold
with it free. The same holds after global routing.

3 Open
======

The top's placement reads the routed slice views with its own clock still
ideal, so its placement figures (-607 ps) count each slice's 280 ps of
clock latency against the paths out of the slice. They carry no meaning
until the tree is built.
