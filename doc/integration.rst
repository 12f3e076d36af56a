==============================================
Qatar-JDU job dispatcher: integration notes
==============================================

These notes give what the chip around ``jdu_top`` must provide. The ports,
word formats and registers are in the interface document.

1 Clocks and resets
===================

``core_clk`` runs at 900 MHz and ``apb_pclk`` at 100 MHz, with no phase
relation between them. Both reset inputs are active low and may be asserted
at any time. Each is taken in by a synchronizer, so the clock of its domain
must run for at least 4 cycles while the reset is low. The configuration held
in ``CTRL`` and ``LANE_ENABLE`` reaches the core after a core reset before
the flow-state table clear ends, provided ``apb_pclk`` runs at 100 MHz.

2 Engine lanes
==============

The engine lanes must be reset together with the core domain. A handle is
free again after a core reset, so a completion of a job issued before the
reset could not be told apart from one of a new job on the same handle. Each
lane must return every issue tag exactly once and unchanged, and no tag that
it was not given. Stage order within a flow holds for stages after stage 0
only if each lane completes in issue order. A lane that stops taking words stops every later job of the
slices that have work for it, and then the ingress; completions keep flowing.

3 Software
==========

A lane is taken out of service in three steps: clear its bit in
``LANE_ENABLE``, wait until its bit in ``LANE_BUSY`` reads 0, then stop or
reset the engine. Flows already bound to the lane finish there. ``ERROR``
bits are sticky and are cleared by writing 1. A read of a core register while
the core is in reset ends with ``apb_pslverr``.

4 Scan
======

Scan ports are ``scan_en``, ``scan_in[11:0]`` and ``scan_out[11:0]``. Chains
0 to 2 are in the top's core domain, chain 3 in its APB domain, and chains
``4+2s`` and ``5+2s`` in slice ``s``. In shift mode both clocks run at
100 MHz with ``scan_en`` held at 1. The reset synchronizers are not in any
chain.
