=====================================================
Run record 19: release 1.2, timing views as sign-off
=====================================================

Release 1.1 (run record 18) handed over Liberty views that the router
characterised on its own parasitics, which read 15% more capacitance than
the parasitics that sign-off extracts. The top was signed off with the
slice's views of the same kind. Release 1.2 writes the hand-off Liberty of
both levels on sign-off's parasitics, and the top's sign-off now reads the
slice's hand-off views. The layouts are unchanged: slice S14 and top T25.
The design files of the runs are those of commit ``f5d8f92``, and the
release commit is tagged ``release-1.2``.

1 Change
========

The Liberty sessions of ``make views`` read the hand-off SPEF, which
OpenROAD extracts from the DEF as sign-off does, in place of the flow's
``6_final.spef``. The session, its constraints and its one corner are
unchanged. The top's configuration names the slice's hand-off views in
``build/views/jdu_slice``, so sign-off times the top by the views that
integration receives. The flow's own views in ``build/jdu_slice/views``
stay on the router's parasitics, and the top's layout stages read them, so
the layout did not change. ``make early`` builds the slice's hand-off views
before the top's early run, because that run reads them.

``make views-liberty-spread`` now compares the flow's views with the
hand-off views, arc by arc at the first entry of each table. The hand-off
views equal, but for their header lines, those that run record 18 (section
7) wrote as a probe, and the target prints the tables given there: clock-to-output up to 7.6 ps shorter at
the slow corner and 2.7 ps at the fast one, setup requirements up to
8.1 ps longer and hold requirements up to 2.8 ps longer than in the flow's
views. The top's Liberty moved too, since its sessions read the top's
hand-off SPEF and the slice's new views. The LEF and SDC views are
unchanged.

2 Runs
======

``make signoff THREADS=8`` ran in the clone of run record 18 after it was
brought to commit ``f5d8f92``. The layout stages found their inputs
unchanged and were not redone. ``make views`` wrote the six Liberty views
again and the top's SDCs (9 minutes, run beforehand), and ``make signoff``
then ran both whole runs with ``--record``, ``make views-sdc-signoff`` and
``make checks CHECKS_STAGE=final``. The whole runs are S17s and T27s. Each
level's release run ran in the same clone into a folder of its own, the
slice's beside the whole runs and the top's beside the checks, so the
times below are longer than those of record 18.

========= ======== =========================== ========== =====
Level     Run      Verdict                     Wall time  Cores
========= ======== =========================== ========== =====
jdu_slice S17s     SIGNOFF PASS, 29 checks     19 min     8
jdu_slice release  SIGNOFF PASS, 30 checks     34 min     4
jdu_top   T27s     SIGNOFF PASS, 30 checks     54 min     8
jdu_top   release  SIGNOFF PASS, 31 checks     55 min     8
========= ======== =========================== ========== =====

.. code-block:: text

   SIGNOFF PASS jdu_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS jdu_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS jdu_top: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS jdu_top: 31 passed; not applicable: frozen, antenna, faults

The whole runs changed one figure of ``runs/signoff.csv``: the top's power,
from 198.545 to 198.539 mW. Setup and hold slack, IR drop, clock latency and
the rest equal those of runs S16s and T26s. The slack check of T27s gives
the figures of the probe in run record 18 (section 7), which read the same
views. ``make views-sdc-signoff`` gave the tables of run record 18
(section 4) again, every written SDC within 0.001 ps of sign-off's worst
slack, and the large views have the sizes and SHA-256 listed there
(section 5), since only the Liberty views changed.

``make checks CHECKS_STAGE=final`` read layouts S14 and T25 with the
extraction of runs S17s and T27s, and every line equals that of run record
18 (section 6): flat setup +30.3 ps at the slow corner, flat hold +8.9 ps
at the fast corner, skew 80.3 ps, insertion 515.4 ps, port spread 41.2 ps,
idle power 8.68% of full load, and the scan, reset, SLVT, utilization and
port-driver checks pass. ``make signoff`` took 2 hours 5 minutes (7,473 s)
in this clone, 40 minutes of them in the checks. The integration notes'
clock tree table moved by up to 5 ps, because it reads the hand-off
Liberty.

``bash .ci/run`` ran from a clean clone of commit ``f5d8f92`` with an empty
``HOME`` and only ``PATH`` set, beside run T27s, and passed in 1,017 s
(17 minutes). Its early run of the top read the slice's hand-off views,
which ``make early`` built first.

3 Open
======

- The top's layout stages time the slices by the flow views on the
  router's parasitics, so the flow's last repair saw slightly other arcs at
  the slice's pins than sign-off does. Both views give the top's sign-off
  the same setup and hold slack, so the layout was not redone.
- The slice's five surviving mutants stay as listed in run record 11, and
  the top's five as listed in run record 18 (section 8).
