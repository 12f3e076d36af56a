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
======= ========= ============ ======== ====== ====== ========= ===== ======== ==========================

DRC counts come with routing, which no run has reached yet. ``n/a`` marks a
figure that the run did not report.
