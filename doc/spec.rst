=============================================
Qatar-JDU job dispatcher: specification
=============================================

Qatar-JDU is the job dispatcher of a network processor with inline crypto and
compression. It takes one job per cycle from the packet front end, keeps the
order of each flow, and issues engine stages to 16 engine lanes. It is closed
in ASAP7 at 900 MHz at the slow corner, on the 64x64 two-port SRAM of the new
memory release. The ports, word formats, registers and the outcome of every
meeting of requests are given in the interface document (``doc/interface.rst``);
this document gives the design behind them.

1 Rebank
========

The design was planned around a two-port 128x64 SRAM, which the new memory
release withdraws. Every memory is now the kit's ``fakeregfile_64x64`` (one
read port, one write port, 64 rows of 64 bits). The table below compares the
two organisations.

================== ============================ ===============================
Table              On 128x64 (withdrawn)        On 64x64
================== ============================ ===============================
Flow state, slice  2 macros, one per way        4 macros, each way spans two
                                                banks selected by set bit 6
Chain table, top   4 macros                     8 macros, bank = handle 8:6
Macros in all      12                           24
================== ============================ ===============================

The read cycle of the flow-state table now carries a bank select ahead of the
tag compare. The SRAM set is built by script (``sram/build_sram_set.tcl``) from
the installed kit into the build folder. It offers only the 64x64 shape, with
the project's own behavioural model (``sram/fakeregfile_64x64.v``), which has
the LEF's pins. The 128x64 shape is not offered, so synthesis and linking fail
on any instance of it, and the script also fails when a netlist names it.

2 Levels, clocks and modes
==========================

The design has two levels. Their names are fixed by the specification's
limits.

================ ======================= ======================================
Item             Name                    Value
================ ======================= ======================================
Top level        ``jdu_top``             own logic and 8 SRAM macros
Partition        ``jdu_slice``           4 instances ``u_slice0`` to
                                         ``u_slice3``, 4 SRAM macros each
Core clock       ``core_clk``            1.111 ns in ``func``, 10 ns in
                                         ``shift``
APB clock        ``apb_pclk``            10 ns, asynchronous to ``core_clk``
Resets           ``core_rst_n``,         active low, asynchronous inputs
                 ``apb_presetn``
Modes            ``func``, ``shift``     ``shift`` holds ``scan_en`` at 1
================ ======================= ======================================

Each domain has one reset synchronizer (``jdu_reset_sync``). Its first
flip-flop has an asynchronous clear and only captures the reset. Two plain
flip-flops follow, and their output is the domain's reset, so both edges of
the reset are synchronous to the domain's clock. Every other flip-flop has a
synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one.
The synchronizers are kept out of the scan chains.

3 Units
=======

The units are listed below with their planned cell counts (synthesized
logic). Placement adds hold buffers at the SRAM inputs and repair buffers,
planned at about 2,000 cells at the top and 2,500 in each slice.

======= ===================== ================================================ =======
Level   Unit                  Function                                         Cells
======= ===================== ================================================ =======
top     ``jdu_ingress``       ingress skid, hash, handle pools, chain table    3,000
                              write, job dispatch with slice credits
top     ``jdu_chain_table``   8 SRAM wrappers, bank decode by handle bits 8:6  600
top     ``jdu_cpl_path``      16 completion skids, group stage, four           4,500
                              completion pipelines, retire results, host port
top     ``jdu_lane_xbar``     per-lane arbiters with slice mirrors, OR merge,  4,300
                              16 lane FIFOs
top     ``jdu_regs``          APB registers and the crossing to the core       600
slice   ``jdu_slice_in``      job FIFO (8 entries, replay pointer) and         2,000
                              completion FIFO (5 entries), credits
slice   ``jdu_flow_pipe``     stages S0 to S3, bypass, slots, lane choice,     4,500
                              table clear after reset
slice   ``jdu_lane_queues``   16 queues of ``QUEUE_DEPTH`` words, head         15,000
                              outputs
======= ===================== ================================================ =======

SRAMs, clock gates and synchronizers stand behind wrappers
(``jdu_sram_64x64``, ``jdu_clock_gate``, ``jdu_reset_sync``,
``jdu_bit_sync``). ``QUEUE_DEPTH`` in ``jdu_pkg`` is the sizing parameter. It
was planned at 6 and may be set from 4 to 8. Placed counts gave about 1,990
cells per step, and depth 8 (24,807 placed cells) comes nearest the planned
24,000, so it is set to 8.

4 Job flow
==========

A job is handled in the steps below.

1. The ingress hashes the flow tag to a slice and a set (interface, section
   3.1), takes a free handle from that slice's pool of 128, writes the chain
   table row, and sends a JOB operation to the slice.
2. The slice reads the set, finds or allocates the flow, binds a lane if the
   flow has nothing in flight, counts the job in flight, takes the next
   sequence number, and writes stage 0 into the queue of the bound lane.
3. The lane crossbar moves queued words to the lanes (section 6.4).
4. The completion pipeline of the handle's slice reads the chain table row.
   If the status is good and a further stage exists, it sends a NEXT
   operation, which queues that stage for the same lane. Otherwise it sends a
   RETIRE operation. The slice checks the flow entry and returns an accept or
   reject result for each RETIRE. Only an accepted RETIRE frees the handle and
   gives a host completion.

Handles are allocated from the pool of the job's slice (handle bits 8:7), so
the slice of a completion is known from its tag, and each slice has its own
completion pipeline fed from chain table banks ``2s`` and ``2s+1``. A
pipeline's load is bounded by its slice's rate of one operation per cycle, so
the four pipelines sustain the peak when jobs and their chained stages
spread evenly over the slices. Completions
of one flow come from one lane, go through one pipeline in arrival order and
reach the slice in that order.

5 Slice
=======

5.1 Ports
---------

The partition's ports are listed below. All are in the ``core_clk`` domain.
Inputs go straight into a register at the partition boundary, except
``lane_grant``, which drives each lane queue's read pointer, fill count and
head register through logic. Outputs come straight from a register.

=============== ==== ===== ====================================================
Port            Dir  Width Function
=============== ==== ===== ====================================================
core_clk        in   1     core clock
core_rst_n      in   1     synchronous reset from the top, active low
scan_en         in   1     scan shift enable
scan_in         in   2     scan chain inputs
scan_out        out  2     scan chain outputs
lane_enable     in   16    lanes that may be bound (``LANE_APPLIED``)
job_valid       in   1     a JOB operation
job_op          in   64    ``job_op_t``: flow, set, handle, last, op
job_credit      out  1     one job FIFO entry freed
cpl_valid       in   1     a NEXT or RETIRE operation
cpl_op          in   53    ``cpl_op_t``
cpl_credit      out  1     one completion FIFO entry freed
retire_valid    out  1     result of a RETIRE
retire_result   out  42    ``retire_result_t``: accept, handle, host word
lane_enqueue    out  16    one word was queued for lane L
lane_grant      in   16    the top grants lane L to this slice
lane_head       out  512   the granted word for lane L, else zero
lane_held       out  16    a job of the slice is bound to lane L
clear_done      out  1     the flow-state table is cleared
reject          out  1     a completion was rejected
=============== ==== ===== ====================================================

5.2 Input FIFOs
---------------

The job FIFO has 8 entries. Stage S0 reads at a read pointer, and an entry is
freed only when its operation commits in S2, when ``job_credit`` pulses. A
JOB that cannot commit is replayed: the read pointer returns to the oldest
entry not yet committed, and every younger JOB in S0 and S1 is cancelled. The
completion FIFO has 5 entries and takes one operation per cycle.
``cpl_credit`` pulses when S0 takes an entry. The top starts with 8 and 5
credits. S0 takes a completion in the cycle that it arrives, so the
completion FIFO never holds an operation, and its depth only sets the top's
credits to the credit loop of 5 cycles (finding V1 of the design review).

5.3 Flow-state pipeline
-----------------------

Each slice runs one read-modify-write per cycle in four stages.

======= =======================================================================
Stage   Work
======= =======================================================================
S0      Choose the completion FIFO head if there is one, else the job at the
        read pointer. Read the set from both ways; set bit 6 selects the bank,
        so two of the four macros are read.
S1      Bank select on both ways, compare the flow tag with both ways' tags.
        Compare the set with the operations in S2, S3 and the first write
        history register, and the flow tag with the tags that JOB operations
        among them write.
S2      Forward the newest value of each way with its tag match, then decide
        hit or victim, update the count and sequence number, choose and check
        the lane, and reserve or release the slot. A JOB that cannot commit
        is replayed.
S3      Write the entry to one macro and the issue word to the lane queue;
        pulse ``lane_enqueue``; send the retire result.
======= =======================================================================

A value written from S3 reaches a read issued four cycles after the writer's
S0, so the loop depth is 4. By the dependency-distance count of A. A.
Belyaev's study of DSP core performance against instruction pipeline depth
(section II), an operation on the same set at distance
1, 2 or 3 would stall for 3, 2 or 1 cycles. The bypass serves all three
distances, from S3 and the two write history registers H1 and H2, so
back-to-back operations on one flow never stall. S1 compares the flow tag
with the tag that a JOB in S2 will write and with the tags held in S3 and H1,
whatever operation wrote them, so the tag match of a forwarded way never
rests on an SRAM read that met a write. The pipeline model found that a match
taken only from JOB writers fails when the write at distance 3 is a RETIRE
(``model/README.rst``). A read and a write of one row
in the same cycle return an unknown value in the SRAM model, so any use of
such data shows in a four-state simulation.

The lane of a new binding is taken from a round-robin pointer that moves, one
cycle behind, to the next lane that is enabled and has a free slot. S2 checks
the slot count of the chosen lane as it stands, so a stale choice replays and
never overfills a queue.

5.4 Slots and queues
--------------------

Each slice keeps, for each lane, the count of jobs that hold a slot (at most
``QUEUE_DEPTH``). A JOB takes a slot in S2, so the next operation already sees
it. The job keeps the slot while a further stage is pending, and gives it back
when its last stage leaves the queue or when it retires early on an error
status. A NEXT operation therefore always finds space, and a lane that stops
cannot block the completions that free it. A second count for each lane
holds the jobs bound to it: a JOB that commits in S2 raises it, and a
RETIRE accepted in S2 lowers it. ``lane_held`` is high while it is not
zero. A completion that the top drops or the slice rejects changes neither
count. Each lane queue holds
``QUEUE_DEPTH`` issue words. Its head is loaded into the lane's head output
register in the cycle after a grant, and the head output is zero in every
other cycle.

5.5 Clear and clock gates
-------------------------

After a reset the slice writes zero to all 64 rows of its four macros, which
takes 64 cycles, and then raises ``clear_done``. The slice has one clock gate
at its root for the pipeline, FIFO storage, queues and counters. The gate is
enabled by the reset, the clear, any input valid, any operation in the FIFOs
or the pipeline, any queued word and a slot that a pop returns. A grant
always finds a queued word, so it has no term of its own.

The boundary registers stand behind 25 leaf gates of their own beside the
root gate, never behind it. The gates and their enables are listed below.
Every enable also includes the slice's reset.

=============================== ======= ============================================
Registers                       Gates   Enable
=============================== ======= ============================================
JOB input and its valid         2       input valid or registered valid
Completion input and its valid  2       input valid or registered valid
Credits                         1       a JOB in S2, a completion taken, a credit
Lane enable, held flags         2       a change of the value
Retire results                  2       an operation in S2, a result or reject held
Head output, enqueue, head      16      a word written, queued or enqueued, or a
loaded (each lane)                      head loaded in the last cycle
=============================== ======= ============================================

The grant comes too late in the cycle for a gate enable, so each head gate
stays open while its lane queue holds a word and for one cycle after a
grant. The head's D input still clears it outside a grant, so the head is
zero in every cycle without a grant. Only the reset register,
``clear_done`` and the S2 load flag stay on the ungated clock.

The storage rows take a further gate each from synthesis: every lane
queue row, every job FIFO entry and every completion FIFO entry, opened by
its write and by the reset, with at most 33 flip-flops behind one gate.
Since release 1.4 these row gates stand behind a gate of their own, a copy
of the root gate with the root enable (``u_row_gate``), so that at idle
neither the rows' gates nor the tree that feeds them toggle. The root
gate's own net carries flip-flops only, and the copy's net gates only
(section 8). The table below gives the row gates of one slice.

=============================== ======= ============================================
Registers                       Gates   Enable
=============================== ======= ============================================
Lane queue rows (16 x 8)        128     the row's write, or the reset
Job FIFO entries (8 x 64 bits)  16      the entry's write, or the reset
Completion FIFO entries (5)     10      the entry's write, or the reset
=============================== ======= ============================================

6 Top
=====

6.1 Ingress
-----------

The ingress port feeds a two-entry skid buffer. The dispatch stage hashes the
head job, selects its slice's prefetched free handle, and loads the dispatch
register, which writes the chain table row and sends the JOB operation. It
waits while the slice has no job credit or no free handle. Each pool keeps a
128-bit free map and a prefetched free handle, recomputed in every cycle from
the map without the handle just taken.

6.2 Chain table
---------------

The chain table has 512 rows of 64 bits in 8 macros, bank = handle bits 8:6.
A row holds the requester tag, the descriptors of stages 1 and 2 and the set.
Stage 0 is not stored, because it is queued at once. The ingress writes one
row per cycle. Completion pipeline ``s`` reads banks ``2s`` and ``2s+1``.
Writes go only to free handles and reads only to handles in use, so a read and
a write never meet on one row; a completion on a free handle may read such a
row, and its data is not used.

6.3 Completion path
-------------------

Each lane's completion port feeds a two-entry skid. Lanes are grouped by four
(group g holds lanes ``4g`` to ``4g+3``, under slice g). A group register for
each pair of group and pipeline takes, by round robin, a completion from a lane
of the group whose handle belongs to that pipeline's slice, so a busy pipeline
never holds back another's completions. The group registers stand under
their slices and the pipelines in the west block, so each group register
feeds a 4-entry link FIFO beside its pipeline, on credits. A credit returns
four cycles after its send, so four entries carry one completion per cycle.
Each pipeline chooses among its four link FIFOs by round robin, reads the chain table and the handle's free
bit, and decides as in the interface (section 3.4). A NEXT or RETIRE is sent
only with a credit of the slice's completion FIFO, and a RETIRE only with a
free entry in that slice's retire result FIFO (4 entries). Accepted results
free their handle and are merged by round robin into the host port; rejected
results only free their entry.

6.4 Lane crossbar
-----------------

The top keeps, for each lane and slice, a count of queued words, raised by the
slice's enqueue pulse and lowered by each grant. The arbiter of each lane
grants one slice per cycle, by round robin among slices with a queued word,
while the lane FIFO has room for every grant in flight. The granted slice
places the word on its head output for one cycle. The top ORs the four
slices' head words of each lane along the spine into that lane's FIFO (4
entries, the last of them the output register). Every slice has the same
grant-to-word delay, so words arrive in grant order and no path-marker FIFO is
needed. A lane is busy (``LANE_BUSY``) while a slice holds it, a word is
queued for it, or a grant's word has not left its FIFO.

6.5 Registers and crossing
--------------------------

The APB registers live in ``apb_pclk``. One request and acknowledge pair of
toggles, each through a two-flop synchronizer, carries every exchange with the
core. A request carries the whole configuration and an error clear mask, both
held until the acknowledge returns. The core applies them and captures its
status into a holding register, which the APB side reads after the
acknowledge. An apply that clears a lane's enable holds the capture and the
acknowledge for three edges more, until a job that a slice bound to the lane
under the earlier enables shows in ``LANE_BUSY``. Each crossing has a
``set_max_delay`` of one core period. Each domain also sees the other's reset
through a synchronizer of its own, and the handshake flip-flops at both ends
are reset by either reset. After either reset ends, the APB side sends the
configuration again.

7 Latency
=========

The latency from the ingress transfer to the issue of stage 0, with no
contention, is planned as follows.

======================================================= =======
Register                                                Edge
======================================================= =======
Ingress skid                                            0
Dispatch register (hash, handle, chain table write)     1
Slice input register                                    2
S1 (SRAM read address taken)                            3
S2                                                      4
S3                                                      5
Queue write, enqueue pulse, SRAM write                  6
Lane grant at the top                                   7
Slice head output                                       8
Lane FIFO output register, issue valid                  9
======================================================= =======

The plan is 9 cycles against the limit of 11.

8 Clocks, resets and crossings
==============================

The core clock enters at the north end of the channel between slices 1 and
2. The tree feeds the four slice clock pins and the top's register groups,
and allows for the clock latency inside each slice. The targets through the
hierarchy at the slow corner are an insertion delay of at most 595 ps
(planned 450 ps) and a skew of at most 100 ps, SRAM clock pins included.

Every register that holds state between transfers is clocked through a leaf
clock gate, enabled by the condition that loads it and by its reset. Port
data registers load on their valid or grant, storage words on their write,
pipeline stages on their advance, free maps on an allocation or release,
and counters on a change. The valid and data registers of a port share one
gate, so that both stand on the same clock path. A hold multiplexer is
removed only where the gate's enable is exactly the old load condition.
Only valid, ready, grant and activity flip-flops, the reset registers, the
synchronizers and the APB domain stay on ungated leaves (428 flip-flops at
the top and 3 in each slice, out of 8,066 and 6,439).

Gates stand in up to two levels (release 1.4). In each slice a branch
gate, a copy of the root gate with the root enable (``u_row_gate``), feeds
only the 154 storage-row gates, so that at idle neither those gates nor the
tree that feeds them toggle. The root gate's own net keeps flip-flops only,
and every other gate stays one level deep on ``core_clk``. The tree builder
then sees flip-flops behind one gate and gates behind one gate, and
balances the two branches against each other at ``core_clk``. The table
below lists the gates of one slice by depth.

=============================== ======= ====================================
Gates                           Number  Clock
=============================== ======= ====================================
Root gate                       1       ``core_clk``
Row branch gate                 1       ``core_clk``
Boundary leaf gates             25      ``core_clk``
SRAM port gates                 8       ``core_clk``
Storage-row gates               154     the row branch gate
=============================== ======= ====================================

The top keeps one level. Branch gates over the top's units were planned
and dropped before the RTL (design review, findings D3 and D4): their
enables would take port and cross-die terms (``lane_issue_ready`` into
every arbiter's count gate, the slices' ``retire_valid``), and the top's
registers would stand at three depths against the skew and port spread
limits.

Each SRAM port takes a gate of its own in the macro wrapper, so that a
macro's clock pins toggle only in a cycle that may access it. The write
gate opens on the write enable, which comes from a register. The read
enable is chosen late in the cycle, so the read gate opens on a wider
condition from registers: the S0 choice without its bank bit in the slice
(``s0_valid``), and any head or lookup of the completion pipeline at the
top (``read_active``). The macro ignores a port whose enable is low, so the
gates change nothing that it does. The macros have no reset, and the
slice's clear writes every row through the write enable, so the SRAM gates
take no reset term. Their clock pins hang on the gates, which stand at the
depth of the leaf gates.

At idle the trunk from ``core_clk`` to every gate, the slice clock pins
and the ungated flip-flops keep running, with the top's whole tree. A gate
sees the clock edge before its flip-flops, by its own delay of about 34 ps
and its leaf net, and needs 55 to 85 ps of enable setup at the slow
corner. A row gate behind the branch gate sees its edge one gate later
than the leaf gates beside the root gate. Enables therefore come from
flip-flops, or from input ports through short logic. Gates are the kit's
integrated clock gate behind ``jdu_clock_gate``, with the test enable tied
to ``scan_en``, so that shift mode clocks every register through both
levels. Leaf gates hold at most 33 flip-flops each (302 at the top and 180
in each slice with its root gate, before the branch and SRAM gates).

The port budgets count from the mean clock arrival of the registers on port
paths, and sign-off times each port path from its own register's arrival, so
a register that stands off the mean costs its own side of the budget and
never the other side's. The mean is the one insertion delay that the
integration notes give for each level, to which the chip balances its own
registers. Sign-off holds each level's port registers within 5% of the period
of that level's mean (55.6 ps). The flat check holds the port registers of
both levels, read through the hierarchy, to the same 55.6 ps around their
common mean, so that one insertion delay describes both levels at the ports.
The slice clock pins are balanced after the tree and again on extracted
wires, until the slices' registers meet the top's mean arrival within about
one buffer's delay (25 ps).

The idle window is 1,000 core cycles with both clocks running, the resets
released and no job, operation or completion in flight anywhere in the
block, after the workload has drained. Its power must be at most 15% of the
power at full load (the workload's load window), both for the standard
cells at the typical corner.

Four reset synchronizers serve the two domains: each domain's own reset, and
each domain's view of the other's reset. The view of the core reset in
``apb_pclk`` ends core register accesses with ``apb_pslverr``, and resets the
APB end of the handshake. The view of the APB reset in ``core_clk`` resets
the core end. Both toggles of the handshake cross through two-flop
synchronizers (``jdu_bit_sync``); the request data and the status snapshot
are held until the other side has taken them, so they cross as qualified
data under a ``set_max_delay`` of one core period.

9 Floorplan
===========

The die is a rectangle with its long axis east to west, and the four slices
stand in a row along it. The top's own logic fills a west block and a spine
along the south edge under the slices. The sizes below come from the placed
design at ``QUEUE_DEPTH`` 8 (run records 02 and 03).

=========================================== ==========================
Item                                        Size
=========================================== ==========================
Slice die at 52% utilization                91.3 um by 93.4 um
Channel between slices                      10 um (at most 12 um)
West block (8 chain table macros, ingress,  60 um wide
completion pipelines, APB)
Spine (lane FIFOs, completion skids, group  45 um high
stage)
Die                                         457.2 um by 140.7 um
=========================================== ==========================

The slice's outline is an input of the flow. It was fixed at RTL freeze at
98.604 um by 98.820 um (core 96.444 um by 96.660 um), and shrank in release
1.3 to 91.260 um by 91.260 um (core 89.100 um a side), when the storage rows'
gates took their hold multiplexers out of the netlist. The bound-job counts
of section 5.4 took the floorplan to 53.2%, and the die grew to 91.260 um
by 93.420 um (core 89.100 um by 91.260 um). Its width stays, so that the M5
straps keep their place beside both macro columns. The 52% holds at the
floorplan, where the core holds the scan flip-flops, taps, ties and macros,
and is checked there within one point. Placement, the clock tree and repair
raise the figure, and the routed utilization is reported beside it. If a
change moves the floorplan's figure more than one point, the slice outline
is sized again to 52% and the top's follows, within the goals of 9,750 um2
and 71,100 um2. Its four macros stand in two columns of two at
the north end of its west and east edges, the west column mirrored so that
both face the pipeline between them (way 0 west, way 1 east). The lane
queues fill the south half beside the head outputs, and every signal pin is
on the south edge. The chain table macros stand in the west block in two
columns of four that face each other across the completion and ingress
logic.

The spine's height follows from its wires. Each lane's four head words meet
in one OR at the lane FIFO under the lane's slice, so the cut in the middle
of the spine carries the head words of lanes 0 to 7 from slices 2 and 3 and
of lanes 8 to 15 from slices 0 and 1, that is 4 x 8 x 32 = 1,024 wires, with
about 300 completion and operation wires beside them. East-west wires at the
top run on M2, M4 and M6 in the spine only, because the top crosses a slice
on vertical M7 alone. At 35 um the trial route overflowed under slices 1 and
2; 45 um routes.

Lanes 4s to 4s+3 have their pins on the south edge under slice s, lane 0
westmost, each lane's completion pins beside its issue pins. Ingress, host
completion, APB, the resets and ``apb_pclk`` are on the west edge;
``core_clk`` and the scan ports on the north edge. Slices route signals on
M2 to M6 and have their supply pins on M6; the top routes on M2 to M7, adds
M7 straps over the die and an M8 and M9 mesh. The IR-drop limit of 2% per
rail is shared as 0.5% in the slice and 1.5% at the top, each macro counting
as 1.2 mW.

10 Sizes
========

The top's planned size follows from its registers. Each register costs one
flip-flop. ASAP7's flip-flops have an inverted output only, so a register
whose readers need its true value costs an output inverter too. A register
that holds its value between loads costs a share of a leaf clock gate (one
gate for up to 33 registers), where before the gating it cost a hold
multiplexer. The logic between the registers comes on top. The table below
gives the top's registers by unit and the cells that synthesis built for them
(``make synth``, netlist of commit ``0e51ac9``).

=========================================== ========= ========= ====== ======== ========
Unit                                        Registers Output    Clock  Other    Cells
                                                      inverters gates  logic
=========================================== ========= ========= ====== ======== ========
Completion path (skids, groups, pipelines,  4,013     1,415     168    5,515    11,111
host)
Lane crossbar (lane FIFOs, arbiters)        2,784     518       96     5,837    9,235
Ingress (skid, handle pools, dispatch)      966       543       33     3,472    5,014
Registers and crossing                      277       105       5      342      729
Chain table, synchronizers, reset registers 26        8         0      34       68
Merged across unit borders                  0         1,227     0      594      1,821
All                                         8,066     3,816     302    15,794   27,978
=========================================== ========= ========= ====== ======== ========

The planned size of the top's own logic is therefore 28,000 synthesized
cells. The first plan of 15,000 counted neither the output inverters nor the
storage of the lane FIFOs, skids, links, result FIFOs and handle pools, which
hold three quarters of the registers. Before the gating the same registers
took 32,762 cells, of which 5,311 were output inverters and 19,358 other
logic, most of it hold multiplexers. Layout adds taps, ties, clock buffers and
repair buffers to each level; the placed and routed counts are in the run
records and the README.

The slice had 6,386 registers, of which 4,816 are in the lane queues. Its
synthesized netlist had 22,298 cells against its estimate of 24,000, with
``QUEUE_DEPTH`` at 8. With the storage rows gated by synthesis (section
5.5) the hold multiplexers of 4,873 row bits went, and the netlist had
13,786 cells (about 16,000 as placed). The bound-job counts of section 5.4
added 128 registers, and the netlist now has 14,555 cells (17,198 as placed
on S31), well under the estimate at the largest accepted ``QUEUE_DEPTH``.

11 RTL freeze
=============

The RTL of both levels was first frozen at the commit that armed the
assertions after four cycles of reset (``5f31dc6``). Two changes were then
made in the RTL itself rather than as ECOs, because both change the
architecture: the leaf clock gates of section 8, which idle power needed,
and the completion FIFO depth of finding V1. The RTL is frozen again at ``0e51ac9``, with the outlines
unchanged. The lane FIFO, link and result FIFO words were later declared as
packed arrays, which changes no function and no cell count, because
sign-off's RTL reader took the unpacked arrays, written word by word under
gated clocks, for memories that it could not map. An ECO keeps the frozen RTL and scripts
as they are: its change is a patch that is applied to a copy, and it has a
sign-off configuration of its own with the same limits and a ``[frozen]``
table. The outlines, now goals of the specification's limits,
are listed below. Release 1.3 changed no RTL. Its synthesis gates the
slice's storage rows, which shrank both outlines (section 9). Release 1.4
reopened the RTL for idle power, on the breakdown of run record 22: the
row branch gate and the SRAM port gates of section 8. Each level's netlist
is proved equal to the RTL of release 1.3 with gates read as enables
(``make equiv-rtl-jdu_slice``, ``make equiv-rtl-jdu_top``), and the
outlines are unchanged. The mend of ``LANE_BUSY`` (section 5.4) changes
function in the RTL as well, with both levels laid out again, because its
128 flip-flops in each slice are more than spare cells could give.

============ ===================== ================
Level        Die                   Area
============ ===================== ================
slice        91.3 um by 93.4 um    8,525 um2
top          457.2 um by 140.7 um  64,317 um2
============ ===================== ================
