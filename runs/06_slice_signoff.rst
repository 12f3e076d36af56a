============================================
Run record 06: sign-off of the flow slice
============================================

The routed slice (``QUEUE_DEPTH`` 8) was run through every check of the
sign-off command, in both modes at every corner, with ``--record``. The
verdict is open only on the mutant bar:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN jdu_slice (not signed off): 26 passed; open: mutants

1 Before and after
==================

An earlier full run, on the slice routed before the fixes below, failed
five checks. The table gives the figures of both runs.

============================== =================== ==================
Check                          First run           This run
============================== =================== ==================
structure                      retire_result[26]   pass
                               on two drivers
equiv, rtl                     2 outputs differ    pass
ir (VDD, VSS)                  0.515%, 0.511%      0.347%
gatesim                        0 of 24             24 of 24
setup slack, slow              +60.0 ps            +28.3 ps
hold slack                     +9.4 ps             +11.5 ps
============================== =================== ==================

2 Causes and fixes
==================

The tie that held ``scan_out[0]`` in the netlist also held two constant
bits of ``retire_result``. Scan stitching moved the port to the chain's
last flip-flop but left the tie net with the port's name, so the netlist
written from the routed database joined those outputs to the chain. The
stitch script now renames such a net, and the two zero bits of the host
word are listed as constant outputs.

The drop peaked at the SRAMs' supply pins at the west edge (3.6 mV at
``u_pipe.u_way0_bank1``). The M5 straps over the macros went from
0.120 um to 0.216 um and the slice's M6 straps from 0.288 um to 0.416 um.

Gate-level simulation starts every register at random or at one. The lane
crossbar's assertion that one slice at most drives a lane word fired before
the reset had reached the slices' head registers. The assertions now arm
after four cycles of reset and have no fan-out into logic.

3 Figures
=========

The main figures of the run are given below.

=========================== ===============
Figure                      Value
=========================== ===============
Placed cells                26,318
Utilization                 55.6%
Clock latency, skew         286 ps, 39 ps
Port registers' spread      34 ps
Power (workload)            35.6 mW
Static drop                 0.347% (2.4 mV)
=========================== ===============

Mutants stay at 24 of 30, below the bar of 26; each survivor is given in
``signoff/pending``.
