=====================================================
Run record 18: release 1.1, hand-off SDCs as sign-off
=====================================================

Release 1.0 (run record 17) handed over SDCs whose shift-mode setup read
up to 452 ps better than the project's constraints in OpenROAD, and whose
function-mode setup at the top read 4.2 ps worse than sign-off. This record
finds three causes, removes them, and gives the runs that signed the
result off. The layouts are unchanged: slice S14 and top T25. The design
files of the runs are those of commit ``0a27cef``, and later commits change
only documents, records and a script that prints the integration notes'
tables. The release commit is tagged ``release-1.1``.

1 Causes
========

1. **The budgets named a register clock pin.** The written SDCs kept each
   port budget as ``set_input_delay`` or ``set_output_delay`` with
   ``-reference_pin``. Their value depends on the timer's arrival at that
   pin, which is not a plain delay and is lost wherever that pin has no
   clock (cause 2).
2. **A timer trap in the kit's clock gates.** In the kit's ICG cells, one
   falling arc from ``CLK`` to ``GCLK`` holds only ``when (ENA) + (!ENA *
   SE)``. With ``scan_en`` held high, as shift mode holds it, OpenSTA then
   passes no rising edge through the gate, and every register behind a
   clock gate goes untimed: in shift mode OpenROAD found no path from some
   inputs and timed fewer registers than sign-off, which times them.
   Record 17 explained sign-off's shift figures otherwise; that
   explanation was wrong.
3. **Two extraction engines.** The written SDCs were computed on the
   flow's parasitics, which the router extracts with an engine of its own.
   On the same DEF, rules and cut resistances it read 15% more capacitance
   than OpenROAD's on average over the slice's 26,097 nets (from 14% less
   to 108% more on single nets); sign-off extracts with OpenROAD. So each
   session chose its reference register on other parasitics than sign-off
   did: at the top's slow corner the written SDC named
   ``u_cpl_path.g_pipe[2].u_pipe.cpl_op[12]``, sign-off
   ``u_lane_xbar.g_lane[10].u_fifo.entries[11]``, whose arrivals on
   sign-off's parasitics differ by 4.2 ps. This is also the cause of the
   gap of up to 60 ps between the flow's parasitics and the slice's view on
   the lane grants that run record 16 left untraced.

2 Changes
=========

- ``flow/write_mode_sdc.tcl`` adds the reference pin's arrival at its
  corner to each budget and drops ``-reference_pin``. One port at a time
  on the slice's slow corner showed how the timer uses the pin: it adds the
  pin's late arrival to a ``-max`` budget and its early arrival to a
  ``-min`` budget, for inputs and outputs alike (an output's budget counts
  against the clock). Adding the early arrival to an output's ``-max``
  budget read 591 output checks 40.3 ps worse, which is the pin's spread
  between early and late. At an output whose paths all come from
  registers of the other clock (the top's ``scan_out[3]``, which ends the
  APB scan chain), the crossing's maximum delay ignores clock latency, and
  the timer leaves the pin's arrival out; that budget is written as it
  stands. At an input it stays in (``scan_in[3]`` read 505 ps apart when
  left unfolded). An output with paths of both kinds stops the script.
- ``scripts/timer_library.py`` writes a copy of each sequential library of
  the kit with that arc made unconditional, and the sessions that must time
  as sign-off does (the SDC writer and both checks) read the copies.
- The hand-off SPEF is extracted by OpenROAD from the DEF, after the kit's
  RC script has set the cut resistances (``flow/write_spef.tcl``), and the
  SDC sessions read the level as DEF on its LEFs. On S14 and T25 that SPEF
  equals the slow-corner parasitics of runs S15s and T25s line for line
  (all but the date and program lines), and those of S16s and T26s but for
  the date line.
- The Liberty views keep the flow's parasitics: they are the views that the
  top was laid out and signed off with, and they came out byte for byte
  equal to the committed ones.
- ``scripts/compare_sdc.py`` now also holds the worst setup and hold slack
  at each port of the written SDC to the project's (the timer's slack at
  the port's pin, over every path group: 1,496 port checks at the slice and
  2,656 at the top, each mode and corner), and a port with a path under one
  SDC must have one under the other. On a copy of the slice's function-mode
  slow SDC with one input budget (``job_op[39]``, ``-max``) raised by 5 ps,
  the check failed on that port while the worst slack stayed equal:

  .. code-block:: text

     func   slow   ports: 1496 port checks, 1 differ; largest difference -5.000 ps (job_op[39] setup)
     FAIL written SDC differs by more than 0.5 ps: func slow ports (job_op[39] setup)

  ``scripts/timer_library.py`` fails on a library that holds no such
  clock-gate arc (tried on one of its own copies).
- The views' sessions run three at a time (``VIEWS_JOBS``); both levels'
  SDC checks take about 4 minutes.
- ``make signoff`` runs ``make views-sdc-signoff`` after both whole runs.

3 Runs
======

Both levels were built and signed off by ``make signoff THREADS=8`` from a
clean clone of commit ``0a27cef`` (SRAM set, synthesis, both layouts, the
views, the whole runs with ``--record``, ``make views-sdc-signoff`` and
``make checks CHECKS_STAGE=final``), on a machine of 15 cores that had no
earlier results. The clone's layouts are those of S14 and T25. Its GDS and
netlists have the SHA-256 that run record 17 lists (section 5 below), and
its eight small views per level equal the committed ones (``rebuilt``). Its whole runs wrote ``runs/signoff.csv`` unchanged, so every
recorded figure equals that of runs S15s and T25s. The whole runs are S16s
and T26s. Each level's release run (``--release``) ran in the same clone,
into a folder of its own, beside the other parts.

========= ======== =========================== ========== =====
Level     Run      Verdict                     Wall time  Cores
========= ======== =========================== ========== =====
jdu_slice S16s     SIGNOFF PASS, 29 checks     11 min     8
jdu_slice release  SIGNOFF PASS, 30 checks     22 min     4
jdu_top   T26s     SIGNOFF PASS, 30 checks     36 min     8
jdu_top   release  SIGNOFF PASS, 31 checks     51 min     8
========= ======== =========================== ========== =====

.. code-block:: text

   SIGNOFF PASS jdu_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS jdu_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS jdu_top: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS jdu_top: 31 passed; not applicable: frozen, antenna, faults

``make signoff`` took 1 hour 50 minutes (6,625 s) in all, at
``THREADS=8``. The slice's release run ran beside the top's whole run, and
the top's release run beside the checks. The parts took these times:

=================================== ============== ========
Part                                Clock (UTC)    Minutes
=================================== ============== ========
SRAM set, synthesis, both layouts   14:00 to 14:10 10
views (three sessions at a time)    14:10 to 14:16 6
slice whole run S16s                14:16 to 14:28 11
top whole run T26s                  14:28 to 15:04 36
``make views-sdc-signoff``          15:04 to 15:10 6
``make checks CHECKS_STAGE=final``  15:10 to 15:50 40
=================================== ============== ========

The top's layout stages took under 6 minutes here, against the 16 of run
record 17 on the earlier machine; the stages are pinned to four threads,
and the GDS and netlists came out the same byte for byte.

4 Written SDC against sign-off
==============================

``make views-sdc-signoff`` times each level's project SDC and its written
SDC in OpenROAD on the database and extraction of the level's whole run,
and holds the written SDC to the slack that the run reported. Every
written SDC gives the project's slack and sign-off's worst slack in both
modes and at both timing corners, and the slack at each port equals the
project SDC's within 0.002 ps. Slack in ps:

.. code-block:: text

   jdu_slice (run S16s)
   mode   corner check   project ps  written ps  diff ps  sign-off ps  diff ps
   ---------------------------------------------------------------------------
   func   slow   setup       19.421      19.421    0.000       19.421    0.000
   func   slow   hold        27.439      27.439    0.000       27.439    0.000
   func   fast   setup      234.323     234.323    0.000      234.323    0.000
   func   fast   hold         8.920       8.920    0.000        8.920   -0.000
   shift  slow   setup     8908.421    8908.421    0.000     8908.421    0.000
   shift  slow   hold        27.439      27.439    0.000       27.439    0.000
   shift  fast   setup     9123.323    9123.323    0.000     9123.323    0.000
   shift  fast   hold         8.920       8.920    0.000        8.920   -0.000
   func   slow   ports: 1496 port checks, 0 differ; largest difference -0.001 ps (job_op[39] hold)
   func   fast   ports: 1496 port checks, 0 differ; largest difference -0.001 ps (cpl_op[24] setup)
   shift  slow   ports: 1496 port checks, 0 differ; largest difference -0.001 ps (job_op[39] hold)
   shift  fast   ports: 1496 port checks, 0 differ; largest difference -0.001 ps (lane_grant[0] setup)
   PASS written SDC within 0.5 ps of the project SDC and sign-off at each corner, and of the project SDC at each port

   jdu_top (run T26s)
   mode   corner check   project ps  written ps  diff ps  sign-off ps  diff ps
   ---------------------------------------------------------------------------
   func   slow   setup       30.680      30.680    0.000       30.680    0.000
   func   slow   hold        37.271      37.271    0.000       37.271    0.000
   func   fast   setup      179.234     179.234    0.000      179.234    0.000
   func   fast   hold        15.885      15.885    0.000       15.885    0.000
   shift  slow   setup      458.650     458.650    0.000      458.650    0.000
   shift  slow   hold        37.271      37.271    0.000       37.271    0.000
   shift  fast   setup      590.098     590.098    0.000      590.098    0.000
   shift  fast   hold        15.885      15.885    0.000       15.885    0.000
   func   slow   ports: 2656 port checks, 0 differ; largest difference -0.001 ps (apb_paddr[0] setup)
   func   fast   ports: 2656 port checks, 0 differ; largest difference -0.001 ps (apb_paddr[2] setup)
   shift  slow   ports: 2656 port checks, 0 differ; largest difference -0.001 ps (apb_paddr[0] setup)
   shift  fast   ports: 2656 port checks, 0 differ; largest difference -0.002 ps (host_cpl_word[8] setup)
   PASS written SDC within 0.5 ps of the project SDC and sign-off at each corner, and of the project SDC at each port

The project SDC now gives sign-off's figures in shift mode too, since the
sessions read the timer libraries with the clock gates' arc made
unconditional. Sign-off's shift-mode slack at the slice (+8,908 ps setup at
the slow corner) comes from the 10 ns shift clock; record 17's reading of
it as function-mode figures was wrong. The SDC check against the project
SDC alone (``make views-sdc-check``, part of ``make views``) passed at both
levels in the same clone.

5 Large views
=============

``make views`` lists the large hand-off views, which are not committed,
with their size and SHA-256 (``build/views/manifest.txt``). The GDS and
netlists equal release 1.0's. The SPEF is now OpenROAD's extraction.

.. code-block:: text

   file                                     bytes  sha256
   jdu_slice/jdu_slice.gds               36100854  a051d9a9a554dcee951dc2bd705f938ea64388070e11a0852ab6e2311a8693d1
   jdu_slice/jdu_slice.pg.v               8687752  c0481dd47fb0a06a4d631d8f8c86e7df839c845fe132d37e9101dae94d8369a7
   jdu_slice/jdu_slice.v                  5747486  0f98758f34d2e48b363a9bbb13290a59e5e85b7589f809e2cefd098ce2b3d5a4
   jdu_slice/jdu_slice_nominal.spef      39807406  e8736d91e7026b94bff3421b87dd5fedc585895ae5b7bbdf78027b572e3fc38f
   jdu_top/jdu_top.gds                  134988962  70d240260a81551aac61f74639e14505a54250f051fd252048d38b4f60e8781e
   jdu_top/jdu_top.pg.v                  16925186  e811337edf0a573d5ab23afd0f7e68386c1b70547b0f14c7f2db458f8fde01b5
   jdu_top/jdu_top.v                      8821629  509c91f18f04d10bd73136a690e940c8483d8b63de32e57fda478e4cf3c8ac75
   jdu_top/jdu_top_nominal.spef         122581859  41ac9585238ae193123d44a5666bfbd0d69385c04c6f5d656184d581d6e95256

6 Project checks
================

``make checks CHECKS_STAGE=final`` ran in the clone on layouts S14 and T25
with the extraction of runs S16s and T26s. Every figure equals run record
17's:

.. code-block:: text

   PASS flat clock insertion at fast: 322.2 ps (at most 595.0)
   PASS flat clock insertion at slow: 515.4 ps (at most 595.0)
   PASS flat clock insertion at typical: 384.0 ps (at most 595.0)
   PASS flat clock port spread at fast: 35.1 ps (at most 55.5)
   PASS flat clock port spread at slow: 41.2 ps (at most 55.5)
   PASS flat clock port spread at typical: 35.8 ps (at most 55.5)
   PASS flat clock skew at fast: 67.3 ps (at most 100.0)
   PASS flat clock skew at slow: 80.3 ps (at most 100.0)
   PASS flat clock skew at typical: 64.8 ps (at most 100.0)
   PASS flat gating hold slack at fast: 62.0 ps on 406 gates
   PASS flat gating hold slack at slow: 135.2 ps on 406 gates
   PASS flat gating setup slack at fast: 426.4 ps on 406 gates
   PASS flat gating setup slack at slow: 123.1 ps on 406 gates
   PASS flat hold slack at fast: 8.9 ps
   PASS flat hold slack at slow: 30.8 ps
   PASS flat setup slack at fast: 406.2 ps
   PASS flat setup slack at slow: 30.3 ps
   PASS idle power: 8.68% of full load (at most 15%)
   PASS port drivers: every output port has a net of its own
   PASS reset jdu_slice: 37 control outputs known from reset on
   PASS reset jdu_top: 36 control outputs known from reset on
   PASS scan shift jdu_slice: 2 chains, 6386 flip-flops
   PASS scan shift jdu_top: 12 chains, 33594 flip-flops
   PASS slvt share jdu_slice: 125 of 25639 cells, 0.49% (at most 25%)
   PASS slvt share jdu_top: 4143 of 43488 cells, 9.53% (at most 25%)
   PASS utilization jdu_slice: 51.52% of 9322.3 um2 at the floorplan (52% planned, within 1 point)
   PASS utilization jdu_slice: 55.06% routed, reported only

7 Slice views on sign-off's parasitics
======================================

The slice's timing views are written on the router's parasitics, which read
15% more capacitance than sign-off's. ``make views-liberty-spread`` writes
them again, by the same script and session, on the SPEF that OpenROAD
extracts as sign-off does, and compares the two views arc by arc at the
first entry of each table (``scripts/liberty_spread.py``, which fails on a
view without tables or with another time unit). The figures below are the
new view minus the hand-off view, in ps, over 2,992 tables at each corner:

.. code-block:: text

   corner timing type     mean      min      max
   slow   rising_edge    -2.28    -7.62     0.46
   slow   setup_rising   -0.09    -6.71     8.08
   slow   hold_rising    -0.10    -7.95     2.76
   fast   rising_edge    -0.29    -2.67     1.15
   fast   setup_rising    0.04    -2.85     6.80
   fast   hold_rising    -0.34    -7.05     1.46

Against the hand-off views, a top timed with views on sign-off's
parasitics could lose up to about 8.5 ps of setup at the slow corner and
4.1 ps of hold at the fast one at the slice's pins, against the margins of
+30.7 ps and +15.9 ps of run T26s. The flat checks (section 6) read both
netlists with sign-off's parasitics and give +30.3 ps and +8.9 ps.

The sign-off command's slack check was also run on layout T25 with the new
views in place of the hand-off ones (``signoff run ... --only slack`` on a
copy of the top's configuration that names them, which is not committed).
All 42 items give the figures of run T26s (setup +30.680 ps, hold
+15.885 ps) except the slices' minimum period, which improves by up to
6.9 ps, and their pulse width, which moves by under 0.1 ps. The views stay
as the top was signed off with them.

8 Top mutants
=============

Run T26s catches 27 of the 30 mutants of the top's draw and 18 of the 20 of
its control draw, as T25s did. Run record 11 explained the slice's
survivors but not the top's five, so each was followed up here. No
testbench change came of it, because none changes behaviour that the
interface fixes. Three were settled by short formal checks (SymbiYosys,
k-induction with yices). The miters of 27 and 28 failed as expected with
the mutated bit moved to one that matters, and that of 6 failed once its
assumption that no completion arrives before the clear ends was dropped.
The miters use copies of the RTL with debug ports and are not in the
repository.

======== ================================================ =====================================================
Survivor Mutant                                           Verdict
======== ================================================ =====================================================
6        ``cpl_fill[2]`` stuck at 0 in slice 1's          unobservable: the completion FIFO never fills
         completion FIFO                                  (finding V1); proven on ``jdu_slice_in`` with S0's
                                                          take, given that no completion reaches a slice
                                                          before its clear ends (read from the RTL)
27       reset address bit 1 inverted in a lane queue's   unobservable: the store is read only at an entry
         store                                            written since reset; proven for all eight entries,
                                                          given the queue's two run-time assertions
28       slice 2's mirror count bit 2 left out of lane    unobservable: a mirror of exactly 4 with room in
         13's ``queued_any``                              the lane FIFO and no other activity cannot be
                                                          reached; proven on the arbiter with the lane FIFO
                                                          and free inputs
92       completion pipe 2's round-robin pointer loaded   a free order: while the lookup stalls, the pointer
         with no request (control)                        steps and the next pop may take another lane group;
                                                          only the order between lanes changes, which the
                                                          interface leaves free (section 4)
109      slice 3's ``h1_write`` stuck at 1 (control)      unobservable: H1 always holds the newest writer of
                                                          distance 2 or more, so forwarding returns the row's
                                                          current value; the port traces of all twelve bench
                                                          runs are equal cycle for cycle, and slice 3's root
                                                          clock gate stays open (power only)
======== ================================================ =====================================================

Mutants 92 and 109 were built into copies of the RTL and run through all
twelve bench runs in the simulator: both pass, and 92 changes the port
traces of 8 of the 12 runs. Verdicts 92 and 109 are reasoned, not proven.
The interface gives no fairness bound between the lane groups of a
completion pipe, and with mutant 92 a host that stalls in a chosen pattern
could starve one group. A test that kills 92 would need such a bound in
the interface first, so the mutant stays a survivor.

9 Continuous integration
========================

``bash .ci/run`` ran from another clean clone of commit ``0a27cef`` with an
empty ``HOME`` and only ``PATH`` set, beside the layouts of ``make signoff``,
and passed in 687 s (11 min 27 s).

10 Open
=======

- The slice's Liberty views, which the top was laid out and signed off
  with, are characterised on the router's own parasitics, and differ from
  views on sign-off's parasitics by up to 8.1 ps (section 7). Writing them
  from sign-off's parasitics changes the views that the top was signed off
  with, and needs the top laid out and signed off again.
- The slice's five surviving mutants stay as listed in run record 11, and
  the top's five as listed in section 8. The interface gives no fairness
  bound between the lane groups of a completion pipe, so the top's mutant
  92 cannot be killed by a test of the interface as it stands.
