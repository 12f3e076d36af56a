===============================================
Run record 09: a tie for each constant output
===============================================

The top's LVS in run record 07 found four shorts, one pair of top nets at
each slice. The slice drove ``retire_result[26]`` and ``[27]``, both zero by
the word format, from one tie cell, so the two top nets that read them met
inside the slice. The layout flow had removed the port buffers that
synthesis put behind the tie, and the scan stitcher later renamed the shared
net ``scan_tie_0``.

1 Fix
=====

Synthesis now gives each constant output of a level a tie cell of its own,
so no two output ports share a net. The project's check
``make check-port-drivers`` reads each level's netlist, written from its
DEF, and fails when two output ports reach one net or when a port is
assigned a constant with no driver. On the first pass's routed slice it
failed as below.

.. code-block:: text

   593 output bits, 4 assigns read
   shared net scan_tie_0: retire_result[26] retire_result[27]
   FAIL port drivers: 1 nets with several output ports, 0 constant ports

The top had the same pair at ``host_cpl_word[26]`` and ``[27]``, which its
parent would have found.

2 Result
========

Both levels were routed again with a tie for each constant output. The
check passes on both routed netlists (run T23 and run S12), and sign-off's
LVS passes at both levels, with no short: the slice in its whole run S12
(7 of 7 items) and the top in its whole run T23s (7 of 7 items).

.. code-block:: text

   PASS port drivers: every output port has a net of its own
   PASS  lvs          7 of 7 items passed, 1006 s
