=====================================
Run record 11: mutants at both levels
=====================================

The first pass caught 24 of 30 mutants at the slice and 25 of 30 at the top,
against a bar of 26 (run records 06 and 07). Every survivor was taken as a
gap in the testbench, and no logic was changed for the sake of a mutant.

1 Changes to the testbench and interface
========================================

The interface left two reset values free: the lane choice and the free-map
group priority. It now states them (section 5): after a core reset handles
are taken in ascending order from 128s in slice s, and the lane pointer
starts at lane 0 and steps in every cycle that the pipeline holds an
operation. The ``latency`` run checks the first job of each slice after
reset (handle 128s, lane 2), and ``reset_core`` checks the first job after a
reset with lanes 0xF0F0 (lane 5) and 20 held jobs of slice 1 (handles 0x080
to 0x093 in order).

The testbench drives the inverse of every valid, ready and data input from a
quarter to three quarters of each period and the true value at the edge, so
that a register that samples on the wrong edge takes junk. The junk pauses
over the power windows of ``workload``, whose activity sign-off and the idle
check read. ``+clean_inputs`` turns it off.

The slice's completion FIFO was the subject of finding V1 of the design
review: S0 takes every completion as it arrives, so the FIFO never holds an
operation, and its depth was cut from 6 to the credit loop of 5. A bench
assertion on the occupancy of all four FIFOs, built on the RTL only, holds
in every run and failed when S0's take was forced low for 30 cycles.

2 Results
=========

The table below gives the catch before and after. The middle column is the
old testbench on the new RTL, because the clock gating changed which
mutants are drawn.

========= ============ ================ =============== ====
Level     First pass   Old testbench,   New testbench   Bar
                       gated RTL
========= ============ ================ =============== ====
slice     24 of 30     24 of 30         25 of 30        26
top       25 of 30     25 of 30         26 of 30        26
========= ============ ================ =============== ====

The slice figure is from its whole sign-off run S12, the top's from its
whole run T23s and the clean-clone CI run. The new ``latency`` checks catch the slice's lane choice
reset (8), the top's free-map group priority (12) and the top's lane choice
in an idle slice (100).

3 Open
======

Five of the slice's mutants survive, and each changes no port behaviour that
the interface fixes.

.. code-block:: text

   survivor 2:  rst_n stuck at 0 in 'cpl_store[entry] <= '0'
   survivor 4:  clk inverted at pin CLK of u_pipe.u_held_gate.u_gate
   survivor 10: rst_n stuck at 1 in 'slot_release <= 1'b0;'
   survivor 11: constant address bit inverted in the reset of the queue store
   survivor 25: bit 47 of cpl_stored_head inverted
   survivor 96: 'cpl_write_ptr == CPL_LAST_PTR' stuck at 1 (control)

Survivors 2, 25 and 96 sit in the completion FIFO, which never holds an
operation (finding V1). Survivor 10 is a slot release pending at a reset,
which the top covers by holding every grant low, and 11 is the reset of
queue storage, which is always written before it is read. Survivor 4 clocks
the held flags on the falling edge, so that ``lane_held`` moves one cycle
early. Only ``LANE_BUSY`` shows it, and the interface does not fix the cycle
in which a lane's busy bit falls, since the register is read over the clock
crossing. The junk inputs do not reach it, because the flags load from the
slot counts inside the slice. The slice stays one short of its bar, and the
item is open in ``signoff/pending``.

The old top survivor 20 (the ingress skid's second entry on the falling
edge) left the draw with the gating change. Built into the present RTL by
hand, the same fault passes with and without junk, because that entry loads
from the port register and not from the port.

4 Lane busy edges
=================

The interface now states the cycle of a core register read (the third
``core_clk`` edge after the access phase begins) and the edges at which a
``LANE_BUSY`` bit rises and falls after a port transfer (interface, section
6). The ``apb`` test places an ingress transfer, a final completion and an
early-retire completion at each of nine offsets around the capture edge of
a ``LANE_BUSY`` read and checks the read exactly. The check fails on the RTL
with the held-flag gate on the falling edge:

.. code-block:: text

   BENCH FAIL JOB_IN: LANE_BUSY reads 00000800 after edge 4387, expected 0000 with lane 11 changing at edge 4388
   BENCH FAIL EARLY_RETIRE: LANE_BUSY reads 00000000 after edge 5835, expected 0200 with lane 9 changing at edge 5836

Survivor 4 is caught by ``test=apb``. The slice catches 26 of 30 (run
S15s) and the top 27 of 30 (run T25s), so the slice's pending row was
removed. Survivors 2, 10, 11, 25 and 96 stand as described above.
