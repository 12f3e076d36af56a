=========================================
Run record 07: sign-off of the top level
=========================================

The routed top of run T13 (the database of the run that ended with two
rounds of repair on extracted wires, 6,713 um2 of cells) was run through
every check of the sign-off command, with the routed slice of run record 06
as its placed blocks and the slice's own sign-off report. The feed points
are three points on the nearest M9 strap under each pad of a 50 um bump
grid for each rail (``signoff/jdu_top.sources.toml``).

1 Results
=========

Most checks pass on the first run. The lines below are from its report.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.13227 ns, scan_in[2] to slice_rst_n[3]$_DFF_P_/SI
   FAIL  structure    4 of 6 items passed
   FAIL  crossings    2 of 3 items passed
   FAIL  lvs          6 of 7 items passed
         fail shorts: 4 shorts: _4188_ to _4189_, _3597_ to _3598_, ...
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 7.1743 % (at most 1.5), 50.2 mV at
         u_chain_table.g_bank[0].u_sram.u_macro (5.26, 130.848)
   PASS  drc          (147 of the die's 735 windows)
   OPEN  mutants      1 of 2 items passed
   FAIL  levels       0 of 1 items passed
         fail jdu_slice: no run of its own has judged this GDS
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL jdu_top (not signed off): 22 passed; failed: structure,
         crossings, ir, lvs, slack, levels, record; open: mutants

2 Causes and fixes
==================

The one setup miss ran from ``scan_in[2]`` to the first flip-flop of chain
2 near slice 3, with the tester side at 40% of the period. The scan inputs
are static in function mode and shift at 10 ns, so their budget is now
100 ps; a second run of ``slack`` passed all 42 items.

``structure`` listed the unused input bits of the word formats and the two
zero bits of the host word, and ``crossings`` the handshake between the
clock domains. Both pass with the entries now in ``signoff/jdu_top.toml``
(7 of 7 items each on a second run).

The four shorts are one pair of top nets at each slice. The slice drives
``retire_result[26]`` and ``[27]``, both zero, from a single tie, so the
two top nets that read them meet inside the slice. One tie for each
constant output in the slice's synthesis would part them; that needs the
slice routed again and is open.

The slice's GDS was streamed again after its own run, with the same
layout, so ``levels`` found no slice run on the GDS the top read. The run
was made without ``--record``, so ``record`` has no row to compare. Both
wait for the next whole runs.

The drop peaks at the chain table macros in the west block, far from the
nearest bumps and fed through the thin M5 and M6 straps over the macros.
The west block needs a grid of its own, with the macros' straps tied to M7
and M8 at a finer pitch. It is open.

3 Figures
=========

The main figures of the run are given below.

=========================== =================
Figure                      Value
=========================== =================
Setup, hold (all corners)   passes after the scan budget
Clock latency, skew         555 ps, 45 ps
Port registers' spread      24.4 ps
Static drop VDD, VSS        7.17%, 8.78%
Power (workload)            64.3 mW
Cell area                   6,746.7 um2
=========================== =================
