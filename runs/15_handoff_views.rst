============================================
Run record 15: hand-off views of both levels
============================================

``make views`` writes the hand-off views of each level from its routed
database: the GDS, the LEF abstract, Liberty at the slow, typical and fast
corners (each from a session of its own corner), the netlist with and
without supply pins, the SPEF of the kit's one extraction corner, and one
SDC per mode for each timing corner. The views below are those of the
slice's run S12 and the top's run T23. They are not a release: neither
level is signed off.

1 Stand-alone SDC
=================

The project's constraints take the port budgets from a helper of the
sign-off tool, which chip integration does not have. Each written SDC holds
every budget as a plain ``set_input_delay`` or ``set_output_delay`` with
its reference pin, and is written from a session of one corner alone, as
sign-off times it, because the register nearest the mean clock arrival is
not the same at every corner. ``make views-sdc-check`` times each level in
each mode and corner with the project's SDC and with the written one, and
fails beyond 0.5 ps.

The comparison of each level is below, slack in ps. Both sides are timed in
one tool on the flow's own extraction, so they agree with each other to the
picosecond but not with sign-off, whose own extraction reads the top's worst
setup slack as -58.0 ps (run T23s) where this reads -94.3 ps. That the
written SDC gives sign-off's figures in sign-off's own timing was not
checked.

.. code-block:: text

   jdu_slice (run S12)
   mode   corner check   project ps  written ps  diff ps
   -----------------------------------------------------
   func   slow   setup       22.150      22.150    0.000
   func   slow   hold        18.604      18.604    0.000
   func   fast   setup      233.899     233.899    0.000
   func   fast   hold         8.945       8.945    0.000
   shift  slow   setup     8911.149    8911.149    0.000
   shift  slow   hold        18.604      18.604    0.000
   shift  fast   setup     9122.898    9122.898    0.000
   shift  fast   hold         8.945       8.945    0.000
   PASS written SDC within 0.5 ps of the project SDC at each corner

   jdu_top (run T23)
   mode   corner check   project ps  written ps  diff ps
   -----------------------------------------------------
   func   slow   setup      -94.271     -94.271    0.000
   func   slow   hold        31.840      31.840    0.000
   func   fast   setup      107.540     107.540    0.000
   func   fast   hold        10.640      10.640    0.000
   shift  slow   setup      409.134     409.134    0.000
   shift  slow   hold        31.840      31.840    0.000
   shift  fast   setup      597.903     597.903    0.000
   shift  fast   hold        10.640      10.640    0.000
   PASS written SDC within 0.5 ps of the project SDC at each corner

2 Large views
=============

The large views are listed below with their size and SHA-256
(``make views-manifest``).

.. code-block:: text

   file                                     bytes  sha256
   jdu_slice/jdu_slice.gds               36628424  a5ceb07ecc683d09bfe72345658fe5db63a59d20419ddce4cb06562712347a36
   jdu_slice/jdu_slice.pg.v               8666090  597713a3bbda60ec0900a6fc8bb22ddb7acd6bfc60aab9da9c49afde53dd443a
   jdu_slice/jdu_slice.v                  5729469  af2893b7b2f8e189686682e24fe508ffa2b6e6138b0b7487045284323bea255b
   jdu_slice/jdu_slice_nominal.spef      30605304  93d785c637f9969f3f1bb373da5ae12db27176b12b5b629da11410f976238857
   jdu_top/jdu_top.gds                  146032888  0dfe3f16e89dcbdd525574c02e0d596838bceb0e29a8a5584227dbbaf8280b9b
   jdu_top/jdu_top.pg.v                  17362281  ce8a6fb727d5ec98d98cd139882b7d1f193a62e2d0b7f87625d50c61deaf06f2
   jdu_top/jdu_top.v                      9022825  5a8ac10120cdfc22c635d859a9c7465157421b541ffcc65fa035e62cf2552c24
   jdu_top/jdu_top_nominal.spef         161257446  64726db9ba0efa2b55988e7ec73321349eed7143a59cb1630255bb7b63d2fc89

3 Small views
=============

The LEF, Liberty and SDC files of each level are committed in ``views/``
(``make views-commit``), and each level's sign-off configuration compares
them with the ones just built (``[[rebuilt]]``, 8 of 8 items at both
levels, runs S12 and T23s).
