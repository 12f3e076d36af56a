======================================================================
Run record 25: a LANE_BUSY read that shares a lane-enable send
======================================================================

A ``LANE_BUSY`` read that shared its request with a ``LANE_ENABLE`` send
took its snapshot one edge after the apply, before a job that a slice had
bound to the disabled lane under the earlier enables showed in the status
(design review, finding L1). This record gives the test that shows it, the
mend in the registers, and layout T45 of the top on slice layout S31 with
the sign-off of both levels.

1 The fault
===========

The bench's ``apb`` run now ends with two sweeps. Only lane L (6) is
enabled, and every lane takes its words and holds their completions. On
the APB, with no idle cycle between them, the sweep with two writes writes
``LANE_ENABLE`` = L (the value it holds), then M (9), and reads
``LANE_BUSY``; the sweep with one write writes M alone and reads. One
one-stage job of a new flow is taken at core edge t, counted from the first
core edge after the first write's access-phase edge, and every t from -20
to 160 must be met (181 edges; a trial whose measured edge falls elsewhere
is tried again, up to four times). A word issued on L after the read has
begun belongs to a job that is bound there at the read's snapshot, so bit
L must then read 1. Added in ``67ac51b`` ahead of the mend and run on the
RTL of that commit in the simulator (``make bench-rtl TEST=apb``):

.. code-block:: text

   enable race, 2 write(s): 200 trials, 181 of 181 edges met, 59 jobs on
                lane 6, 3 issued there after a read of 0
   BENCH FAIL enable race, 2 write(s), t = 32: LANE_BUSY bit 6 read 0, and
              the lane then took 1 word(s)
   (also t = 33 and 34)
   enable race, 1 write(s): 198 trials, 181 of 181 edges met, 32 jobs on
                lane 6, 0 issued there after a read of 0

The second write's send stays pending while the first one's is in flight,
and the read behind it starts the next request together with it. The core
applied the new enables and captured the status at the next edge. A slice
that took the job in the edges before reads the enables through its own
register, so it could still bind the job to L at the edge after the apply;
the binding then reaches ``lane_busy`` through the slice's bound-job count
and held flag and the lane's busy register, three edges after the apply.
The apb watchdog went from 80,000 to 240,000 cycles; the run takes
144,253.

2 The mend
==========

At the apply the core records whether the new enables clear a lane that
the applied ones hold (``dropping`` in ``rtl/jdu_regs.sv``, loaded on the
apply from the request data like ``lanes_applied``, and listed with it as
qualified crossing data). If they do, the capture of the status and the
acknowledge wait ``SETTLE_EDGES`` = 3 more edges (``settle``); any other
apply captures one edge after, as before. Since the rule compares with the
applied enables, it holds for a send that any write or either reset
started. With ``SETTLE_EDGES`` = 2 the two-write sweep failed at t = 34,
so three edges are needed.

A shared read's snapshot now comes three ``core_clk`` edges later than
before, which interface section 6 gives in its sentence on accesses that
wait for a send. The APB side waits no longer: the request leaves at an
``apb_pclk`` edge, the core sees it two or three edges later and applies it
at the next, and the acknowledge now toggles at most eight core edges
(8.9 ns) after the request's edge, ahead of the next ``apb_pclk`` edge at
10 ns. The clear of an ``ERROR`` write is applied at the apply, as before.

After the mend the sweeps read 0 of 200 and 0 of 198 trials wrong, all 12
bench runs pass in sign-off (27.7 s of runs, the ``apb`` run 11.8 s), and
the bench figures stay at latency 10, slice rate 1,000 and peak 2,000.

3 Layout
========

The slice's RTL, constraints and flow are those of layout S31, and the
flow rebuilt S31 to the same figures and views, byte for byte in every
hand-off view. Only the top was laid out again, as T45, from commit
``1a19e2b``. The table gives it by the flow's final report (setup at the
slow corner, hold at the fast one) and its cells, fill, decap, taps and
macros aside (``scripts/cell_growth.py``).

====== ============================================== ====== ======= ====== ======
Run    Change                                         Cells  Hold    Setup  Hold
                                                             buffers ps     ps
====== ============================================== ====== ======= ====== ======
S31    bound-job counts, core 89.1 um by 91.26 um     17,198 627     +13.1  +10.9
T44    top on S31                                     40,030 1,445   +5.1   +15.2
T45    T44 with the lane-drop capture                 38,736 2,157   +8.4   +14.3
====== ============================================== ====== ======= ====== ======

Synthesis gives the top 26,981 cells by sign-off's count (T44s: 26,718).
T45 routed with no violation left (router's count 0), in about 2.5
minutes at four threads for the top's stages.

4 Sign-off and own checks
=========================

Both levels ran whole with ``--record`` at 8 cores, the slice first. The
top's first run on T45 failed ``rebuilt`` alone, because the top's views
had not been committed after ``make views``; with them committed
(``6613a11``) it ran again as T45s.

========= ======== ======================================= ========== =====
Level     Run      Verdict                                 Wall time  Cores
========= ======== ======================================= ========== =====
jdu_slice S31s2    SIGNOFF OPEN, 29 checks passed,         10 min     8
                   mutants open (pending)
jdu_top   T45s     SIGNOFF OPEN, 30 checks passed, levels  22 min     8
                   open on the slice's report
========= ======== ======================================= ========== =====

.. code-block:: text

   S31s2 PASS  slack   setup +18.6 ps (func, SS), hold +10.7 ps (FF)
   S31s2 OPEN  mutants all: 24 of 30 caught (at least 26)
   T45s  PASS  slack   setup +17.8 ps, hold +13.0 ps
   T45s  PASS  clocks  port_skew/func/SS/core_clk 27.5 ps (at most 55.6)
   T45s  PASS  ir      drop/VDD 0.715 %, drop/VSS 0.823 % (at most 1.5), at u_slice0
   T45s  PASS  power   100.1 mW on the workload (T44s: 100.5 mW)
   T45s  PASS  crossings 7 of 7 items
   T45s  PASS  mutants all: 28 of 30 caught; control 18 of 20
   T45s  OPEN  levels  jdu_slice: report.json says OPEN

S31s2 gave S31s's figures to the last digit (``runs/signoff.csv`` unchanged
for the slice). The written SDCs were within 0.5 ps of the project's SDCs
and of sign-off at every corner (``make views-sdc-signoff``).

``make -k checks CHECKS_STAGE=final`` on S31 and T45, with the extraction
of S31s2 and T45s, passed every check:

.. code-block:: text

   PASS utilization jdu_slice: 51.93% of 8131.3 um2 at the floorplan
   PASS flat setup slack at slow: 25.9 ps; hold at fast: 8.2 ps
   PASS flat gating setup slack at slow: 23.0 ps on 1074 gates
   PASS flat clock skew at slow: 70.2 ps (at most 100.0)
   PASS flat clock insertion at slow: 452.2 ps (at most 595.0)
   PASS flat clock port spread at slow: 34.2 ps (at most 55.5)
   PASS slvt share: 2.36% in the slice, 4.00% in the top (at most 25%)
   PASS scan shift, reset and port drivers at both levels
   PASS idle power: 14.73% of full load (at most 15%)
        load 25.88 mW, idle 3.81 mW

Idle power fell from 4.07 to 3.81 mW and full load from 26.28 to 25.88 mW
against S31 and T44. Split by level and class (``make power-classes
CHECKS_STAGE=final POWER_WINDOW=idle``), the idle clocks are below in mW,
beside T44's of run record 24.

====== ================== ====== =========
Level  Class              T45    T44
====== ================== ====== =========
slice  clock buffers      0.84   0.84
slice  clock gates        0.16   0.16
top    clock buffers      2.12   2.40
top    clock gates        0.25   0.21
top    registers          0.33   0.33
====== ================== ====== =========

The change is the top's tree, rebuilt with the new netlist: nothing in the
mend was made for power, and the margins are thin (0.27 points of idle
power, 0.01 mW of full load against release 1.4's bar of 25.89 mW). The
check's pending row ``check_idle_power`` is gone, since the check passes.

``bash .ci/run`` passed in a clean clone of ``86b5e8e`` with an empty
``HOME`` and ``CI`` set, in 9.4 minutes beside the run below; the slice's
function checks ended with the mutants open on their pending row. ``make
signoff THREADS=8`` from another clean clone of ``86b5e8e`` rebuilt S31's
and T45's DEF and GDS files byte for byte, ended the slice's whole run
SIGNOFF OPEN (28 checks passed, ``lock`` not applicable without a locked
copy beside the clone) and the top's SIGNOFF OPEN (29 passed), wrote
``runs/signoff.csv`` unchanged, held the written SDCs within 0.5 ps, and
passed every check of the project's own with the figures above, in 59
minutes.

5 Open
======

Open, and in the README's open items:

* The slice's mutants, 24 of 30 against a bar of 26 (pending row
  ``jdu_slice:mutants:all``), so neither level can be signed off: the
  slice's runs end SIGNOFF OPEN, and the top's levels check is open on the
  slice's report.
* The slice's cells, 17,198 on S31 against release 1.4's bar of 16,701;
  the top's 38,736 meet that bar and miss release 1.3's 38,000 (pending row
  ``top_layout_cells``).
* Idle power and full load meet their bars by thin margins that moved with
  the top's tree from T44 to T45.
