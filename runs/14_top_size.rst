======================================
Run record 14: the top's planned size
======================================

The top's own logic was planned at 15,000 cells, and the first pass
synthesized 32,762. The plan counted neither the output inverter that
ASAP7's inverted-output flip-flops need for a register read at its RTL
polarity, nor the storage of the lane FIFOs, completion skids, group links,
result FIFOs and handle pools, which hold three quarters of the top's 8,066
registers. The leaf clock gates replaced most hold multiplexers, and the
synthesized count fell to 28,169 at commit ``a5eaa6f`` and 27,997 at the
frozen RTL (``0e51ac9``), which the packed FIFO words left unchanged.

The specification (section 10) now gives the planned size from the
registers by unit: 28,000 synthesized cells. Neither the function nor the
sizing parameter changed for it. The table below compares the counts.

=========================== ========== ========== ========== ========
Count                       First pass Gated, T19 Final, T23 Plan
=========================== ========== ========== ========== ========
Registers                   8,065      8,066      8,066      8,066
Output inverters            5,311      3,816      3,816
Clock gates                 9          302        302
Other logic                 19,358     15,794     15,794
Synthesized cells           32,762     27,997     27,997     28,000
Placed cells (without fill) 44,419     39,274     41,241
Routed cells (without fill) 51,108     51,458     49,929
=========================== ========== ========== ========== ========

Sign-off's size check passes on the synthesized netlist against the
specification's limit of 30,000 cells (run T23s, 2 of 2 items). The routed
count (49,929 without fill, run T23) is dominated by the repair and hold
buffers of run record 13.
