=================
Qatar-JDU runs
=================

Each row is one run of the layout flow that decided something. Slack is the
worst setup (WNS) and hold slack at the slow corner, TNS the total negative
setup slack, all in ps. Overflow is the trial route's. A record of each row
is in the file named.

======= ========= ============ ======== ====== ====== ========= ===== ======== ==========================
Run     Level     Stage        WNS      TNS    Hold   Overflow  DRC   Area um2 Record
======= ========= ============ ======== ====== ====== ========= ===== ======== ==========================
P1      top       placement    -341.4   n/a    n/a    yes       n/a   n/a      ``01_top_placement.rst``
P4      top       placement    -201.5   n/a    n/a    yes       n/a   n/a      ``01_top_placement.rst``
P5      top       placement    -69.2    n/a    n/a    yes       n/a   n/a      ``01_top_placement.rst``
P6      top       placement    -91.5    n/a    n/a    none      n/a   n/a      ``01_top_placement.rst``
P7      top       placement    +57.3    0      -8.7   none      n/a   n/a      ``01_top_placement.rst``
S6      slice     placement    +101.3   0      -6.4   none      n/a   4,349    ``02_slice_sizing.rst``
S8      slice     placement    +83.6    0      -1.5   none      n/a   n/a      ``02_slice_sizing.rst``
T8      top       placement    -101.2   n/a    +6.0   none      n/a   n/a      ``03_top_queue_depth_8.rst``
T8b     top       placement    -32.5    -52.5  +37.0  none      n/a   47,055    ``03_top_queue_depth_8.rst``
S8b     slice     placement    +81.7    0      -0.5   none      n/a   5,006    ``03_top_queue_depth_8.rst``
S9      slice     clock tree   +37.8    0      +31.7  n/a       n/a   4,145    ``04_clock_trees.rst``
T9      top       clock tree   +12.0    0      +16.7  n/a       n/a   6,264    ``04_clock_trees.rst``
S10     slice     final        +25.9    0      +29.9  none      0     4,200    ``05_routing.rst``
T10     top       global route n/a      n/a    n/a    stopped   n/a   n/a      ``05_routing.rst``
T11     top       final        -22.4    n/a    +17.5  16 tracks 0     6,911    ``05_routing.rst``
T12     top       final        -138.9   -6,412 +26.6  1 track   0     6,878    ``05_routing.rst``
T13     top       final        +7.1     0      +22.4  17 tracks 0     6,713    ``05_routing.rst``
T14     top       final        +7.1     0      +22.9  17 tracks 0     6,721    ``05_routing.rst``
S10s    slice     sign-off     +28.3    0      +11.5  n/a       0     4,214    ``06_slice_signoff.rst``
T13s    top       sign-off     -132.3   -132.3 +10.9  n/a       0     6,713    ``07_top_signoff.rst``
S11s    slice     sign-off     +26.8    0      +8.5   n/a       0     4,132    ``11_mutants.rst``
S12s    slice     sign-off     +26.8    0      +8.5   n/a       0     4,132    ``08_reproducible.rst``
S13s    slice     sign-off     +26.8    0      +8.5   n/a       0     4,132    ``08_reproducible.rst``
T15     top       final        -21.3    -32.1  -8.8   13 tracks 0     6,229    ``12_idle_power.rst``
T16     top       final        -272.3   -7,176 +1.6   14 tracks 0     6,613    ``12_idle_power.rst``
T17     top       final        -50.6    -82.7  +7.8   n/a       0     6,458    ``12_idle_power.rst``
T18     top       final        -4.9     -11.9  +10.6  n/a       0     6,887    ``12_idle_power.rst``
T19     top       final        -23.7    -51.4  +12.1  n/a       0     6,950    ``13_cell_growth.rst``
T20     top       final        -57.3    -59.2  +12.1  n/a       0     6,950    ``13_cell_growth.rst``
T21     top       final        +0.8     0      +8.0   n/a       0     6,315    ``13_cell_growth.rst``
T22     top       final        n/a      n/a    n/a    n/a       3,017 n/a      ``13_cell_growth.rst``
T23     top       final        -94.3    -1,010 +10.6  n/a       0     6,719    ``13_cell_growth.rst``
T23s    top       sign-off     -58.0    -169.4 +10.5  n/a       0     6,746    ``12_idle_power.rst``
S14     slice     final        +13.4    0      +8.9   n/a       0     4,146    ``16_routed_repair.rst``
T24     top       final        +11.8    0      +16.2  n/a       0     6,439    ``16_routed_repair.rst``
T25     top       final        +30.2    0      +16.2  n/a       0     6,439    ``16_routed_repair.rst``
S14s    slice     sign-off     +19.4    0      +8.9   n/a       0     4,160    ``17_release.rst``
S15s    slice     sign-off     +19.4    0      +8.9   n/a       0     4,160    ``17_release.rst``
T25s    top       sign-off     +30.7    0      +15.9  n/a       0     6,465    ``17_release.rst``
S16s    slice     sign-off     +19.4    0      +8.9   n/a       0     4,160    ``18_plain_budgets.rst``
T26s    top       sign-off     +30.7    0      +15.9  n/a       0     6,465    ``18_plain_budgets.rst``
S17s    slice     sign-off     +19.4    0      +8.9   n/a       0     4,160    ``19_liberty_views.rst``
T27s    top       sign-off     +30.7    0      +15.9  n/a       0     6,465    ``19_liberty_views.rst``
T28     top       final        +6.7     0      +16.0  n/a       0     6,530    ``21_area_power.rst``
T29     top       final        +11.6    0      +13.7  n/a       0     6,266    ``21_area_power.rst``
T30     top       final        +13.8    0      +13.5  n/a       0     6,133    ``21_area_power.rst``
S21     slice     final        +52.0    0      +9.7   n/a       0     3,418    ``21_area_power.rst``
T32     top       final        +9.7     0      +16.1  n/a       0     6,007    ``21_area_power.rst``
T33     top       final        +8.6     0      +13.3  n/a       0     5,979    ``21_area_power.rst``
S21s    slice     sign-off     +59.8    0      +10.8  n/a       0     3,432    ``21_area_power.rst``
S22     slice     final        +42.9    0      +10.2  n/a       0     3,429    ``21_area_power.rst``
T34     top       final        +11.6    0      +13.5  n/a       0     5,978    ``21_area_power.rst``
S22s    slice     sign-off     +46.9    0      +10.0  n/a       0     3,442    ``21_area_power.rst``
T34s    top       sign-off     +16.1    0      +10.8  n/a       150   6,004    ``21_area_power.rst``
S23     slice     final        +42.9    0      +10.2  n/a       1,728 3,429    ``22_release_1_3.rst``
S24     slice     final        +5.8     0      +14.7  n/a       1,728 3,446    ``22_release_1_3.rst``
T35     top       final        +10.8    0      +15.1  n/a       0     6,056    ``22_release_1_3.rst``
T36     top       final        +13.1    0      +11.5  n/a       0     6,074    ``22_release_1_3.rst``
S25     slice     final        +5.8     0      +14.7  n/a       0     3,446    ``22_release_1_3.rst``
T37     top       final        +13.1    0      +11.5  n/a       0     6,074    ``22_release_1_3.rst``
S25s    slice     sign-off     +16.8    0      +13.5  n/a       0     3,460    ``22_release_1_3.rst``
T37s    top       sign-off     +14.5    0      +10.8  n/a       0     6,100    ``22_release_1_3.rst``
T38     top       final        +12.4    0      +12.9  n/a       0     6,066    ``22_release_1_3.rst``
T38s    top       sign-off     +19.0    0      +12.4  n/a       0     6,092    ``22_release_1_3.rst``
S26     slice     final        +25.5    0      +10.6  n/a       0     3,420    ``23_release_1_4.rst``
T39     top       global route n/a      n/a    n/a    n/a       n/a   n/a      ``23_release_1_4.rst``
S27     slice     final        +11.8    0      +10.7  n/a       0     3,506    ``23_release_1_4.rst``
S28     slice     final        +10.1    0      +10.6  n/a       0     3,508    ``23_release_1_4.rst``
S29     slice     final        +7.6     0      +10.2  n/a       0     3,442    ``23_release_1_4.rst``
T40     top       final        +9.6     0      +8.8   n/a       0     6,182    ``23_release_1_4.rst``
T41     top       final        +11.3    0      +5.0   n/a       0     6,006    ``23_release_1_4.rst``
S29s    slice     sign-off     +12.8    0      +10.2  n/a       0     3,456    ``23_release_1_4.rst``
T42     top       final        +12.0    0      +15.0  n/a       0     6,057    ``23_release_1_4.rst``
T42s    top       sign-off     +18.0    0      +11.5  n/a       0     6,083    ``23_release_1_4.rst``
S30     slice     final        +12.9    0      +11.0  n/a       0     3,572    ``24_lane_busy.rst``
T43     top       final        +12.4    0      +14.7  n/a       0     5,858    ``24_lane_busy.rst``
S30s    slice     sign-off     +20.0    0      +11.0  n/a       0     3,586    ``24_lane_busy.rst``
T43s    top       sign-off     +18.2    0      +12.7  n/a       0     5,884    ``24_lane_busy.rst``
S31     slice     final        +13.1    0      +10.9  n/a       0     3,557    ``24_lane_busy.rst``
T44     top       final        +5.1     0      +15.2  n/a       0     5,997    ``24_lane_busy.rst``
S31s    slice     sign-off     +18.6    0      +10.7  n/a       0     3,571    ``24_lane_busy.rst``
T44s    top       sign-off     +17.3    0      +10.9  n/a       0     6,024    ``24_lane_busy.rst``
T45     top       final        +8.4     0      +14.3  n/a       0     5,886    ``25_lane_drop_capture.rst``
S31s2   slice     sign-off     +18.6    0      +10.7  n/a       0     3,571    ``25_lane_drop_capture.rst``
T45s    top       sign-off     +17.8    0      +13.0  n/a       0     5,912    ``25_lane_drop_capture.rst``
======= ========= ============ ======== ====== ====== ========= ===== ======== ==========================

From the clock tree on, setup is read in function mode (``scan_en`` held
low), and from T11 on without the paths from the scan inputs, for the
reason given in run record 05. Overflow is that of the first global route
over the reduced capacity, with free tracks at every edge. DRC is the
router's count. ``n/a`` marks a figure that the run did not report. From
T15 on, hold is the worst at the fast corner, and the top has the leaf clock
gates of run record 12; the slice's sign-off rows give its whole runs.
