=============================
Run record 17: release 1.0
=============================

Release 1.0 is the slice's layout S14 and the top's layout T25, signed off
by the whole runs S15s and T25s, and released by the sign-off command's
release runs of both levels. The design files of both runs are those of
commit ``c925c44``; later commits change only documents and records. The
release commit is tagged ``release-1.0``.

1 Sign-off and release runs
===========================

Each level's whole run was made with ``--record``, and its release run with
``--release`` into a folder of its own, which compares the figures with
``runs/signoff.csv``. The runs are below.

========= ======== =========================== ========== ===========
Level     Run      Verdict                     Wall time  Cores
========= ======== =========================== ========== ===========
jdu_slice S15s     SIGNOFF PASS, 29 checks     27 min     6
jdu_slice release  SIGNOFF PASS, 30 checks     34 min     4
jdu_top   T25s     SIGNOFF PASS, 30 checks     58 min     8
jdu_top   release  SIGNOFF PASS, 31 checks     59 min     8
========= ======== =========================== ========== ===========

.. code-block:: text

   SIGNOFF PASS jdu_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS jdu_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS jdu_top: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS jdu_top: 31 passed; not applicable: frozen, antenna, faults

The slice's first whole run on layout S14 (S14s) also passed, but its
``rebuilt`` check compared hand-off views that were built before S14, so the
views were built again, committed, and the slice was run again as S15s. The
top's first whole run on layout T25 stopped at ``crossings``: the scan
chain of the APB clock now ends on ``u_regs.request_data[16]``, and the
configuration named the register that ended it before. The entry now names
any register of ``u_regs``, and the run was started again as T25s.

2 Project checks
================

``make checks CHECKS_STAGE=final`` ran on layouts S14 and T25 with the
extraction of runs S15s and T25s:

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

3 Large views
=============

``make views-manifest`` lists the large hand-off views, which are not
committed, with their size and SHA-256.

.. code-block:: text

   file                                     bytes  sha256
   jdu_slice/jdu_slice.gds               36100854  a051d9a9a554dcee951dc2bd705f938ea64388070e11a0852ab6e2311a8693d1
   jdu_slice/jdu_slice.pg.v               8687752  c0481dd47fb0a06a4d631d8f8c86e7df839c845fe132d37e9101dae94d8369a7
   jdu_slice/jdu_slice.v                  5747486  0f98758f34d2e48b363a9bbb13290a59e5e85b7589f809e2cefd098ce2b3d5a4
   jdu_slice/jdu_slice_nominal.spef      31549557  04017b4c8c531fd3e29f277cb8d20c7786ed30883ce88cac9fcd2afb0a5b64e6
   jdu_top/jdu_top.gds                  134988962  70d240260a81551aac61f74639e14505a54250f051fd252048d38b4f60e8781e
   jdu_top/jdu_top.pg.v                  16925186  e811337edf0a573d5ab23afd0f7e68386c1b70547b0f14c7f2db458f8fde01b5
   jdu_top/jdu_top.v                      8821629  509c91f18f04d10bd73136a690e940c8483d8b63de32e57fda478e4cf3c8ac75
   jdu_top/jdu_top_nominal.spef         143427305  7a5d291f1b3999124feecb402d088b73b8596c7bf4a66db1e72e5dbaadb86294

4 Written SDC against sign-off
==============================

``make views-sdc-signoff`` times each level's project SDC and its written
SDC in OpenROAD on the database and extraction of the level's whole
sign-off run, and holds the written SDC to the slack that the run
reported. Slack in ps:

.. code-block:: text

   jdu_slice (run S15s)
   mode   corner check   project ps  written ps  diff ps  sign-off ps  diff ps
   ---------------------------------------------------------------------------
   func   slow   setup       19.421      19.358   -0.063       19.421   -0.063
   func   slow   hold        27.439      27.480    0.041       27.439    0.041
   func   fast   setup      234.323     234.241   -0.082      234.323   -0.082
   func   fast   hold         8.920       8.920    0.000        8.920   -0.000
   shift  slow   setup     8965.806    9154.070  188.264     8908.421  245.649
   shift  slow   hold        48.630      48.630    0.000       27.439   21.191
   shift  fast   setup     9127.715    9561.277  433.562     9123.323  437.954
   shift  fast   hold        23.231      23.231    0.000        8.920   14.311
   FAIL written SDC differs by more than 0.5 ps: shift slow setup, shift slow setup against sign-off, shift slow hold against sign-off, shift fast setup, shift fast setup against sign-off, shift fast hold against sign-off

   jdu_top (run T25s)
   mode   corner check   project ps  written ps  diff ps  sign-off ps  diff ps
   ---------------------------------------------------------------------------
   func   slow   setup       30.680      26.452   -4.228       30.680   -4.228
   func   slow   hold        37.271      37.271    0.000       37.271    0.000
   func   fast   setup      179.234     178.237   -0.997      179.234   -0.997
   func   fast   hold        15.885      15.885    0.000       15.885    0.000
   shift  slow   setup      445.998     898.428  452.430      458.650  439.778
   shift  slow   hold        39.803      39.803    0.000       37.271    2.532
   shift  fast   setup      590.098    1009.447  419.349      590.098  419.349
   shift  fast   hold        16.423      16.423    0.000       15.885    0.538
   FAIL written SDC differs by more than 0.5 ps: func slow setup, func slow setup against sign-off, func fast setup, func fast setup against sign-off, shift slow setup, shift slow setup against sign-off, shift slow hold against sign-off, shift fast setup, shift fast setup against sign-off, shift fast hold against sign-off

In function mode the project SDC gives sign-off's figures exactly at both
levels. The written SDC matches them on hold, and on setup at the slice to
0.1 ps, but reads the top's setup 4.2 ps worse at the slow corner and
1.0 ps worse at the fast one. In shift mode the check fails at both levels.
At the slice, sign-off's own shift figures follow its function-mode ones,
as if ``scan_en`` were held low as the configuration's ``[[inserted]]``
entry holds it, so they cannot be compared with a timing that sets
``scan_en`` high; at the top they lie within 13 ps of the project SDC's.
The written shift SDCs read setup up to 452 ps better than the
project's. OpenROAD finds no path at all from some inputs under the written
SDC (``lane_enable[9]`` of the slice), whose budgets are written as
``set_input_delay -reference_pin`` to a register clock pin. The router's
own timer applies them, and there the written SDCs agreed with the
project's within 0.001 ps (run record 15). The written SDCs are handed over
with this difference open. The likely fix is to write each budget as a
plain clock-relative delay with the reference pin's latency at that corner
added, which changes the committed views and needs new whole runs of both
levels.

5 Open
======

``make signoff`` was not run from a clean checkout in one go; its parts ran
in the project's build folder. The new-user walk of the README ran
``make ci`` from a clean clone (pass, 17 min 50 s, alongside a sign-off run)
and judged the other targets from the makefiles; the README was corrected
from it.
