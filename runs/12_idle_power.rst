=====================================================
Run record 12: leaf clock gates for idle power
=====================================================

The first pass's idle window drew 15.97 mW against 59.41 mW at full load
(26.9%, bar 15%), standard cells at the typical corner. Flip-flops on
ungated branches took 9.65 mW of it and the clock tree 6.24 mW: every port
register and slice boundary register hung on an ungated leaf, 6,050 of the
top's 8,065 flip-flops and 725 of each slice's 6,422.

1 Change
========

The plan (specification, sections 5.5 and 8) gates every register that
holds state between transfers by the condition that loads it, at leaf gates
beside the registers, one level deep, with the valid and data of each port on
one gate. It was reviewed before the RTL work (findings C1 to C13 of the
design review). The RTL change is commit ``a5eaa6f``: the top has 302 gates
and each slice 26, and 428 of the top's 8,066 flip-flops and 3 of each
slice's 6,439 stay ungated. A hold multiplexer went only where the gate's
enable is exactly the old load, and the top's synthesized cells fell from
32,762 to 28,169.

These registers were loaded in every cycle before and now hold between
transfers, each read only under its valid: ``job_op_q`` and ``cpl_op_q`` of
the slice's input, ``send_word`` of the group stage, ``release_handle`` of
the host stage and ``entry_data`` of the ingress and completion skids. The
lane issue word, the host word and the lookup stage keep their value while
stalled, as before. The bench (12 runs), coverage, equivalence, the
four-state reset check and the scan shift simulation ran again on the new
RTL and its layout.

2 Clock tree
============

Behind the leaf gates the top's tree grew deeper. With RVT buffers it reached
633.5 ps, read flat at the slow corner, against 595 ps, and the tree builder
balanced the slices' pins against the top's gates, which left the slices'
registers up to 80 ps early (flat skew 122.7 ps, run T17). The hold repair on
the lane FIFOs then put chains of up to 11 buffers behind the merge of the
four slices' heads, on the very paths that setup needed, and the top missed
setup by 50.6 ps. The top's tree now takes SLVT buffers, and the slice clock
pins get buffers after the tree and again on extracted wires until the
slices' registers meet the top's mean arrival.

=============================== =========== =========== ===========
Figure (slow corner, flat)      T17         T18         T23
=============================== =========== =========== ===========
Insertion delay                 633.5 ps    540.1 ps    537.7 ps
Skew                            122.7 ps    97.8 ps     58.3 ps
Port-register spread            65.6 ps     50.4 ps     35.7 ps
=============================== =========== =========== ===========

3 Idle power
============

The idle check (``make checks CHECKS_STAGE=final``) runs the workload on the
routed netlists of both levels and reads the power of each window at the
typical corner. On run T23 the idle window draws 4.82 mW against 50.26 mW at
full load, 9.59%, from 15.97 mW against 59.41 mW (26.9%) in the first pass.

.. code-block:: text

   FIGURE load_power_mw 50.2607
   FIGURE idle_power_mw 4.8219
   FIGURE idle_power_pct 9.59
   PASS idle power: 9.59% of full load (at most 15%)

At the typical and fast corners the flat skew is 67.7 and 76.3 ps, the
insertion delay 416.4 and 352.4 ps, and the port spread 39.5 and 42.7 ps.
The scan shift simulation (12 top chains, 33,594 flip-flops; 2 slice
chains, 6,386) and the four-state reset check pass on run T23's netlists,
and sign-off's equivalence, RTL and crossings checks pass on its top
(run T23s) and slice (run S12).

4 Open
======

Read flat at the slow corner, the enables of the 406 clock gates miss setup
by 35.0 ps (``make checks``, run T23), so the gating's timing at its early
edge is not closed at the top.
