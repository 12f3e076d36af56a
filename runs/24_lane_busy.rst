============================================================
Run record 24: a lane stays busy until its retire is applied
============================================================

Release 1.4 let ``LANE_BUSY`` fall two edges after a lane's completion
transfer, before the slice had applied the retire, so the out-of-service
procedure of the integration notes could stop an engine with a job bound
to it. This record gives the test that showed it, the mend in the RTL, two
slips in the flow and the constraints, the review of the mend, and the
layouts S30, S31, T43 and T44 with their sign-off.

1 The fault
===========

The bench's ``apb`` run now takes a lane out of service while job J1 of a
fresh flow finishes on it: J2 of the same flow enters from 3 edges before
to 9 edges after J1's final completion, and ``LANE_BUSY`` is read with its
snapshot at each of the 13 edges from 2 to 14 after it (169 pairs, each
met or the run fails). The run fails when the lane takes a word after its
bit has read 0 with the lane disabled. It then sends one stray completion
of each kind (free handle, stage 3, other way) on a lane that holds a
one-stage job's completion, in every slice, and fails unless the lane's
bit stays set until the job's own completion. On release 1.4's RTL
(``2b80f29``) the run failed as the fault predicts:

.. code-block:: text

   lane service: 201 trials, 169 of 169 pairs (d, r) met, J2 on the disabled
                 lane in 94, issued there after a read of 0 in 30
   BENCH FAIL lane service: LANE_BUSY bit 3 read 0 after edge 520 (r = 2),
              and J2, entered with d = -3, was issued on the disabled lane at edge 525
   BENCH FAIL STRAY_FREE: LANE_BUSY reads 00000000 after a stray completion
              on lane 6, whose job is in flight
   (all 12 stray cases read 0)

The lane arbiter at the top counted the words out on each lane from the
issue to the completion transfer. The slice applies the retire several
edges later, and a job of the same flow handled in between was still bound
to the lane, whose bit had fallen. A stray completion, dropped or rejected,
lowered the same count.

2 The mend
==========

Each slice counts, for each lane, the jobs bound to it: a JOB that commits
in S2 raises the count, and a RETIRE accepted in S2 lowers it. ``lane_held``
is high while the count is not zero. The arbiter's count of words out, its
issue flag and the completion path's transfer pulses went, because the
slice's count covers every word of a bound job in the queues, the lane
FIFO and out on the lane. The bit now falls at the tenth edge after the
completion transfer that retires the job, for a last stage and for an
early retire alike, and still rises at the seventh edge after the ingress
transfer (interface, section 6).

On the mended RTL the lane-service sweep issued nothing on a disabled lane
after a read of 0 (0 of 199 trials), and every stray case kept the bit
set. All twelve bench runs pass in sign-off, with the bench figures
unchanged (latency 10 cycles, slice rate 1,000, peak 2,000). The ``apb``
run's check of a one-stage job whose retire waits behind a full waiting
room now expects the lane's bit set until the slice has applied the
retire, as the rule requires; it had expected 0. The placed slice is
proved equal to the RTL (``make equiv-jdu_slice``). The
netlist-against-release-1.3 targets now report the change, as they must:
``make equiv-rtl-jdu_slice`` fails with a difference at ``lane_held[2]``.

By synthesis's own count the counts cost the slice 128 flip-flops and 636
other cells (13,795 to 14,559 cells, 3,601.9 to 3,697.5 um2, against a
synthesis of ``2b80f29`` made for the comparison). By sign-off's count the
slice has 14,555 cells (S29s: 13,791), and the top, without its 16 counts
of words out, 26,718 (T42s: 28,089).

3 Flow and constraints
======================

``HOLD_REPAIR_ARGS`` reached the setup repair of every stage and no hold
repair but the routed one. It now reaches the hold repairs after the
clock tree and on global routes, and no setup repair. The top sets
``HOLD_REPAIR_ROUTED``, so its hold is still repaired on the routed
database alone, and its setup repairs no longer run with
``-hold_missed_only``.

The slice's constraints and sign-off configuration gave ``lane_grant`` its
half-period budget (555 ps) for the queue pop and the root gate's enable.
The root gate's enable does not take the grant; the grant drives the lane
queue's read pointer, fill count and head register through logic, which
both files now give. Two comments were corrected with them: the top's scan
inputs take 100 ps, and the port registers' bound is 55.6 ps.

4 Review
========

The mend was reviewed after the RTL change (design review, section 7).
Finding L1 is serious and stays open: two ``LANE_ENABLE`` writes back to
back leave the second send pending, the ``LANE_BUSY`` read behind them
shares its request, and the snapshot, one edge after the apply, misses a
job bound to the disabled lane in the three edges around it. The bench's
``enable_race`` run shows it and is not among sign-off's runs:

.. code-block:: text

   make bench-rtl TEST=enable_race
   BENCH FAIL enable race, d = 44: LANE_BUSY bit 6 read 0 with the lane
              disabled, and the lane then took issue words (1)
   (also d = 45 and 46; 3 of 120 entries; release 1.4's RTL fails alike)

A snapshot taken three edges after an apply that changes the lanes, with
the acknowledge held until then, would close it. That is outside this
change.

5 Layouts
=========

The table gives each layout by the flow's final report (setup at the slow
corner, hold at the fast one) and its cells, fill, decap, taps and macros
aside (``scripts/cell_growth.py``). T43 is built on S30, T44 on S31.

====== ============================================== ====== ======= ====== ======
Run    Change                                         Cells  Hold    Setup  Hold
                                                             buffers ps     ps
====== ============================================== ====== ======= ====== ======
S29    release 1.4                                    16,307 759     +7.6   +10.2
S30    bound-job counts                               17,432 667     +12.9  +11.0
S31    S30, core 89.1 um by 91.26 um                  17,198 627     +13.1  +10.9
T42    release 1.4                                    39,870 2,105   +12.0  +15.0
T43    no counts of words out, hold options mended    38,314 1,960   +12.4  +14.7
T44    T43 on S31, die 140.7 um high                  40,030 1,445   +5.1   +15.2
====== ============================================== ====== ======= ====== ======

S30's floorplan utilization was 53.17%, past the plan's 52% within one
point (``make checks``, FAIL). The slice's core grew from 89.1 um to 91.26
um from south to north and kept its width, so that the M5 straps stand
where both macro columns need them: on a 90.18 um square core the east
column's inner edge would stand 2.4 um from its nearest strap, against
1.3 um. S31 reads 51.93%, and its die of 91.26 um by 93.42 um (8,525 um2)
meets the bar of 9,750 um2. The top's outline follows from the slice's:
457.2 um by 140.7 um (64,317 um2, bar 71,100). Both routed with no
violation left.

6 Sign-off and own checks
=========================

The slice ran whole with ``--record`` on S30 and S31, and the top on T43
and T44, each at 8 cores, the slice's run ahead of the top's. The first
run on S30 was stopped and run again, because a stash of the bench had
stood in the checkout while it read its sources.

========= ======== ======================================= ========== =====
Level     Run      Verdict                                 Wall time  Cores
========= ======== ======================================= ========== =====
jdu_slice S30s     SIGNOFF FAIL, 29 checks passed,         17 min     8
                   mutants 24 of 30
jdu_top   T43s     SIGNOFF FAIL, 30 checks passed, levels  31 min     8
                   (the slice's report)
jdu_slice S31s     SIGNOFF OPEN, 29 checks passed,         16 min     8
                   mutants open (pending)
jdu_top   T44s     SIGNOFF OPEN, 30 checks passed, levels  31 min     8
                   open on the slice's report
========= ======== ======================================= ========== =====

.. code-block:: text

   S31s  PASS  slack   setup +18.6 ps (func, SS), hold +10.7 ps (FF)
   S31s  PASS  clocks  port_skew/func/SS 29.1 ps (at most 55.6; S29s 54.1)
   S31s  PASS  ir      drop/VDD 0.211 %, drop/VSS 0.227 % (at most 0.5)
   S31s  PASS  power   16.78 mW on the workload (S29s: 16.73 mW)
   S31s  OPEN  mutants all: 24 of 30 caught (at least 26)
   T44s  PASS  slack   setup +17.3 ps, hold +10.9 ps
   T44s  PASS  ir      drop/VDD 0.716 %, drop/VSS 0.824 % (at most 1.5), at u_slice0
   T44s  PASS  power   100.5 mW on the workload (T42s: 100.6 mW)
   T44s  PASS  mutants all: 28 of 30 caught
   T44s  OPEN  levels  jdu_slice: report.json says OPEN

S30s read setup +20.0 and hold +11.0 ps, IR 0.214% and 0.198%, and T43s
setup +18.2 and hold +12.7 ps. The written SDCs were within 0.5 ps of the
project's SDCs and of sign-off at every corner on both pairs of runs
(``make views``, ``make views-sdc-signoff``).

``make -k checks CHECKS_STAGE=final`` on S31 and T44, with the extraction
of S31s and T44s:

.. code-block:: text

   PASS utilization jdu_slice: 51.93% of 8131.3 um2 at the floorplan
   PASS flat setup slack at slow: 30.0 ps; hold at fast: 10.7 ps
   PASS flat gating setup slack at slow: 21.0 ps on 1074 gates
   PASS flat clock skew at slow: 46.2 ps (at most 100.0)
   PASS flat clock insertion at slow: 446.7 ps (at most 595.0)
   PASS flat clock port spread at slow: 22.4 ps (at most 55.5)
   PASS slvt share: 2.36% in the slice, 6.37% in the top (at most 25%)
   PASS scan shift, reset and port drivers at both levels
   FAIL idle power: 15.50% of full load (at most 15%)
        load 26.28 mW, idle 4.07 mW

On S30 and T43 the same checks stopped at the utilization of section 5.
Idle power fell from 4.40 to 4.07 mW and full load from 26.37 to 26.28 mW
against S29 and T42, with the trees that the new floorplans gave. Split by
level and class (``make power-classes CHECKS_STAGE=final POWER_WINDOW=idle``),
the idle clocks are below in mW, beside T42's of run record 23.

====== ================== ====== =========
Level  Class              T44    T42
====== ================== ====== =========
slice  clock buffers      0.84   0.87
slice  clock gates        0.16   0.18
top    clock buffers      2.40   2.63
top    clock gates        0.21   0.24
top    registers          0.33   0.36
====== ================== ====== =========

The bar of 15% of 26.28 mW is 3.94 mW, 0.13 mW below the idle figure. The
slice's tree came out with 119 buffers on S31, against 412 on S30, and a
register latency of 164.5 ps at the slow corner (S29s: 248.2 ps), which
also took the slice's port-register spread from 54.1 to 29.1 ps and the
flat skew from 86.2 to 46.2 ps.

``bash .ci/run`` passed from a clean clone of ``b0db9d2`` with an empty
``HOME`` and ``CI`` set, in 10.5 minutes beside the project's checks; the
slice's function checks ended with the mutants open on the pending row.
``make signoff THREADS=8`` from another clean clone of ``b0db9d2`` rebuilt
S31's and T44's DEF and GDS files byte for byte, ended the slice's whole
run SIGNOFF OPEN (28 checks passed, ``lock`` not applicable without a
locked copy beside the clone) and the top's SIGNOFF OPEN (29 passed),
wrote ``runs/signoff.csv`` unchanged, and stopped at the idle power check
after 59 minutes.

7 Mutants
=========

The slice's draw moved with the RTL. In release 1.4's draw, mutant 6 (the
slot return left out of the root gate's enable) was caught by the ``apb``
run through the held flags; with the flags on the bound-job counts it
only delays a slot count behind a closed gate, and no port shows it. Mutant
30 of release 1.4 (a bit of ``slot_count`` in the held flag) went with the
expression, and the new mutant 31 holds bit 9 of a flow's in-flight count,
which stops at 128. With the gating bench the slice catches 24 of 30 (bar
26), and 23 by its own bench alone. Every survivor was worked through, and
none changes a port for inputs that the interface allows (pending row
``jdu_slice:mutants:all``).

The top's survivor 8 (bit 2 of slice 2's mirror count left out of lane
13's ``queued_any``) was given in run record 18 as unreachable, "a mirror
of exactly 4 with room in the lane FIFO and no other activity". That was
wrong: a lane that takes one word and pauses, with four words of one slice
in its FIFO and four more in that slice's mirror, reaches it. The arbiter's
counters then stop while it grants, and a word that no job owns is
issued. The ``stopped_lane`` run now fills each stopped lane from each
slice alone and lets the lane take one word at a time. In the simulator
on sign-off's mutated netlist the run passed with mutant 8 before and
fails with it now; the top catches 28 of 30.

8 Open
======

Open, and in the README's open items:

* The slice's mutants, 24 of 30 against a bar of 26 (pending row
  ``jdu_slice:mutants:all``), so neither level can be signed off: the
  slice's runs end SIGNOFF OPEN, and the top's levels check is open on the
  slice's report.
* Finding L1 of the review: a ``LANE_BUSY`` read that shares its request
  with a lane-enable send can miss a job bound to the disabled lane
  (``enable_race``, a failing run outside sign-off's).
* Idle power, 15.50% of full load (pending row ``check_idle_power``).
* Full load, 26.28 mW against the bar of no rise over 25.89 mW.
* The slice's cells, 17,198 on S31 against release 1.4's bar of 2% over
  S25 (16,701): the counts added 764 cells in synthesis. The top's 40,030
  meet that bar and miss release 1.3's 38,000 (pending row
  ``top_layout_cells``).
