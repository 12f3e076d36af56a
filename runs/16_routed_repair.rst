============================================
Run record 16: routed repair of the top
============================================

The top's whole sign-off run T23s failed on three counts: setup missed by
58.0 ps on 12 endpoints, 77 pins were over the slew limit, and
``scan_out[3]`` had no port buffer. The flow's own final report of that
layout (run T23) read setup 94.3 ps short and 93 slew misses.

1 Slew and setup after routing
==============================

The slew misses sat on two-pin nets of 20 to 40 um between buffers that the
second round of repair on extracted wires had put into the spine, just
under the lower edges of slices 1 and 2. The last detailed route took them
round the crowded spine on 190 to 300 um of wire, and nothing extracted
them again before the final report:

.. code-block:: text

   rebuffer3106/A  net net26246  drv load_slew27041 BUFx2  wire 300.0 um  hpwl 26.9 um
   hold22360/A     net net26257  drv load_slew27052 BUFx2  wire 303.5 um  hpwl 22.8 um
   u_slice2/lane_grant[0]  drv load_slew27077 BUFx3  wire 175.2 um  hpwl 36.7 um

Each round of the flow's own repair (``flow/route_eco.tcl``) mended the
misses that it saw and made new ones with the next route: round 1 found 185
slew misses and put in 534 hold buffers, round 2 found 76 more, and the
final route left 93. The worst setup paths, the lane grants into the far
slices, ran through the same buffers.

The route stage now runs one round of the flow's own repair (port buffers
for the scan inputs, the slice clock pins, the hold trim of run record 13,
slew, setup and hold) and then hands over to the router's own repair of a
routed design, named by ``ROUTE_REPAIR_TCL`` (``tools/route_repair.tcl``).
That repair extracts after every round, routes late long nets again on
faster layers first, and takes back a round that leaves slack, hold or
limits worse. Setup is repaired with the paths from ``scan_en`` and the
scan inputs left out, as in function mode, and hold in both modes. Without
the hook the flow keeps its two rounds.

2 Margin for the flat read
==========================

With a setup margin of 10 ps (run T24) sign-off read +19.5 ps, but the
project's flat timing check, on the flow's extraction, read -0.3 ps on the
lane grant of lane 3 into slice 3's head register. The same path reads
+60.4 ps at sign-off through the slice's timing view. The flow's extraction
reads the top's part of that path 24 ps slower than sign-off's, and the
slice's part another 35 ps slower than its view. With 30 ps of margin
(run T25) the routed repair met it with +30.2 ps in the flow, and sign-off
read +30.7 ps; the flat read on the flow's extraction stayed at -0.5 ps,
because the repair does not see the flat path.

Read on sign-off's own extraction of the top, the flat slack of that path
is +26.6 ps. The flat checks now take each level's parasitics from its
whole sign-off run (``scripts/signoff_spef.py``), after checking that the
run read the same DEF; the script refused run T23s against the layout of
T25. The clock-gate enables are read flat from registers only, as the
register paths are, since a flat read moves the reference of the port
budgets: a port path into a gate read -9.0 ps that way on run T24.

3 Scan port buffer
==================

The scan stitcher joined each chain's last flip-flop straight to its port
where the port had no buffer. At the top that flip-flop of chain 3
(``u_regs.apb_prdata[4]``) also drives the read data logic. The stitcher now
puts a buffer of its own between a last flip-flop that drives logic and an
unbuffered port (``scan_out_buffer_N``). This changed the slice too: both of
its chains end that way, so its layout was run again (run S14).

4 Results
=========

The table gives the flow's final report and the sign-off runs with
``--only slack,electrical``. Slacks are in ps at the slow corner, hold at
the fast one.

=============================== ========= ========= =========
Figure                          T23       T24       T25
=============================== ========= ========= =========
Setup, flow                     -94.3     +11.8     +30.2
Hold, flow                      +10.6     +16.2     +16.2
Pins over slew limit, flow      93        0         0
Cell area, um2                  6,719     6,439     6,439
Route stage wall time, min      49        3         3
Setup, sign-off                 -58.0     +19.5     +30.7
Hold, sign-off                  +10.5     +15.9     +15.9
Pins over slew limit, sign-off  77        0         0
Ports without buffer, sign-off  1         0         0
Setup flat, flow extraction     -126.2    -0.3      -0.5
=============================== ========= ========= =========

The slice's layout S14 ends at +13.4 ps setup and +8.9 ps hold in the
flow's final report (run S13: +23.2 and +9.6).

5 Open
======

Why the flow's extraction and the slice's timing view differ by up to
60 ps on the lane grants was not traced further. Run T24 also started its
route stage from a far easier placement than run T23 (40 ends within 20 ps
of setup after the first route, against 303), whose cause was not isolated.
