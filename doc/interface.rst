===========================================
Qatar-JDU job dispatcher: interface
===========================================

The job dispatcher ``jdu_top`` takes jobs from the packet front end, keeps the
order of each flow, issues engine stages on 16 lanes and reports each finished
job to the host. This document gives what is seen at its ports and registers,
fully enough to verify the block from. The plan behind it is in the
specification (``doc/spec.rst``).

1 Ports
=======

Every port is a scalar or a packed vector. Lane L uses bits ``32L+31:32L`` of
each lane bus. All ports but the APB ones and ``apb_pclk`` are in the
``core_clk`` domain. The ports are listed below by interface.

==================== ====== ======= =========================================
Port                 Dir    Width   Function
==================== ====== ======= =========================================
core_clk             in     1       core clock, 900 MHz
core_rst_n           in     1       core reset, active low, asynchronous
apb_pclk             in     1       APB clock, 100 MHz
apb_presetn          in     1       APB reset, active low, asynchronous
scan_en              in     1       scan shift enable, 0 in function
scan_in              in     12      scan chain inputs
scan_out             out    12      scan chain outputs
ingress_valid        in     1       a job is offered
ingress_ready        out    1       the dispatcher takes the job
ingress_job          in     96      job word (section 2.1)
lane_issue_valid     out    16      an issue word is offered to lane L
lane_issue_ready     in     16      lane L takes the word
lane_issue_word      out    512     issue words (section 2.2)
lane_cpl_valid       in     16      lane L offers a completion
lane_cpl_ready       out    16      the dispatcher takes the completion
lane_cpl_word        in     512     completion words (section 2.3)
host_cpl_valid       out    1       a host completion is offered
host_cpl_ready       in     1       the host takes it
host_cpl_word        out    32      host completion word (section 2.4)
apb_psel             in     1       APB select
apb_penable          in     1       APB enable
apb_pwrite           in     1       APB write
apb_paddr            in     12      APB byte address
apb_pwdata           in     32      APB write data
apb_prdata           out    32      APB read data
apb_pready           out    1       APB ready
apb_pslverr          out    1       APB error
==================== ====== ======= =========================================

A transfer takes place on a rising edge of its clock at which valid and ready
are both high. Valid must not fall, and the word must not change, until the
transfer. Every valid, ready and data input is sampled only at the rising
edge of its clock, and may take any value between edges. Valid, word and
ready outputs come straight from registers, gated only by the reset.
``lane_issue_ready`` and ``host_cpl_ready`` drive only the load enable of the
output register and the pop of the queue behind it, so a lane or the host can
take one word in every cycle. ``ingress_ready`` and
``lane_cpl_ready`` come from two-entry skid buffers, so these inputs take one
transfer in every cycle.

2 Word formats
==============

2.1 Job word
------------

The job word on ``ingress_job`` has the fields below. A stage descriptor has a
valid bit (bit 15) and a 15-bit operation (bits 14:0).

======= ============ ========================================================
Bits    Field        Meaning
======= ============ ========================================================
31:0    flow         flow tag
47:32   requester    requester tag, returned in the host completion
63:48   stage0       descriptor of stage 0; its valid bit is ignored
79:64   stage1       descriptor of stage 1
95:80   stage2       descriptor of stage 2
======= ============ ========================================================

Stage 0 is always run. The chain ends at the first descriptor whose valid bit
is 0, so a job has one stage if ``stage1`` is not valid (``stage2`` is then
ignored), two if only ``stage2`` is not valid, and three otherwise.

2.2 Issue word
--------------

An issue word carries one stage to a lane. Its upper half is the issue tag,
which the lane returns unchanged in the completion.

======= ============ ========================================================
Bits    Field        Meaning
======= ============ ========================================================
14:0    op           operation of the stage descriptor
15      last         1 if this is the last stage of the job's chain
24:16   handle       job handle; bits 8:7 equal the flow's slice
26:25   stage        stage index, 0 to 2
27      way          way of the flow's entry in its set
31:28   seq          sequence number of the job within its flow
======= ============ ========================================================

2.3 Completion word
-------------------

======= ============ ========================================================
Bits    Field        Meaning
======= ============ ========================================================
15:0    tag          issue tag of the stage, as issued
23:16   status       0 for success, any other value ends the job
31:24   (unused)     ignored
======= ============ ========================================================

2.4 Host completion word
------------------------

======= ============ ========================================================
Bits    Field        Meaning
======= ============ ========================================================
15:0    requester    requester tag of the job
23:16   status       status of the job's final completion
25:24   stage        stage index of the job's final completion
27:26   (zero)       0
31:28   seq          sequence number of the job
======= ============ ========================================================

3 Operation
===========

3.1 Flow hash
-------------

The flow tag is folded to nine bits,
``fold = flow[8:0] ^ flow[17:9] ^ flow[26:18] ^ {4'b0, flow[31:27]}``. The
slice of a flow is ``fold[1:0]`` and its set is ``fold[8:2]``.

3.2 Accepting a job
-------------------

The dispatcher accepts jobs in order. A job is given a free handle from the
128 handles of its slice (handle bits 8:7 equal the slice), and its chain is
stored under that handle. Which free handle is taken is free, except after a
core reset (section 5). A handle stays in use until the slice has accepted the
job's retire (section 3.4). A job waits in the ingress, and holds back every
later job, while its slice has no free handle or no space for a job. A
blocked job (section 3.3) waits in its slice with every later job of that
slice, and jobs of other slices go on. ``ingress_ready`` is
low while the dispatcher is disabled (``CTRL.enable`` = 0), during a core
reset and until the flow-state table has been cleared after it.

3.3 Flow state and lane binding
-------------------------------

Each slice keeps a flow entry for up to two flows in each of its 128 sets. An
entry holds the flow tag, the next sequence number, the count of jobs in flight
and the bound lane. A job of flow F is handled as follows.

1. If F has an entry with jobs in flight, the job goes to the entry's lane.
2. If F has an entry with no job in flight, or no entry, the slice binds a
   lane. If F has no entry, it takes way 0 of its set if that way is free or
   idle (no job in flight), else way 1 if that is free or idle. A new entry
   starts at sequence number 0.
3. The job is given the entry's sequence number, which then counts up by one
   (modulo 16), and the entry's in-flight count rises by one.
4. Stage 0 is queued for the entry's lane.

A lane is bound only among lanes whose bit in ``LANE_ENABLE`` is 1 and that
have a free slot in the slice. The choice among them is free, except for the
first job that a slice takes after a core reset (section 5). The slice holds a slot on the lane for each job from
its stage 0 until its last stage leaves the slice's queue, or until the job
retires early on an error status. A slice holds at most ``QUEUE_DEPTH`` (8)
slots for each lane. Clearing a lane's enable bit only stops new bindings to
it: flows with jobs in flight finish on their lane. ``LANE_BUSY`` shows which
lanes still have work.

A job is blocked, and waits with every later job of its slice, while both ways
of its set hold other flows with jobs in flight, while its flow's lane has no
free slot, or while a lane must be bound and none is enabled with a free slot.
Completions are never held back by a blocked job.

3.4 Completions
---------------

A completion from lane L with issue tag (handle, stage k, way, seq) and status
S is handled in this order.

1. If the handle is free, the completion is dropped. ``DROPS`` counts it and
   ``ERROR.free_handle`` is set.
2. If stage k does not exist in the job's chain (k = 3, or k = 1 with stage 1
   not valid, or k = 2 with stage 1 or stage 2 not valid), the completion is
   dropped. ``DROPS`` counts it and ``ERROR.bad_stage`` is set.
3. The slice checks the flow entry at the tag's way. If the entry is not
   valid, has no job in flight, or is bound to a lane other than L, the
   completion changes no state and sets ``ERROR.reject`` for the slice. In
   particular a rejected final completion gives no host completion, and the
   handle stays in use.
4. If S is 0 and stage k+1 exists, stage k+1 is queued for lane L with the
   same handle, way and seq. The job keeps its slot.
5. Otherwise the job retires. The entry's in-flight count falls by one, the
   slot is given back if stage k was not the job's last stage, a host
   completion is sent with the requester tag, S, k and seq, and the handle is
   freed.

A lane must return each issue tag exactly once and only tags it was given.
The dispatcher cannot tell a stray completion from a real one in two cases,
which the protocol model shows. A completion on a free handle that is read
after the ingress has given the handle to a new job acts on that job. A tag
returned twice can reach the slice after its job has retired while another
job of the same flow holds the entry on that lane, and it is then accepted.

3.5 Host completions
--------------------

Host completions from the four slices are merged by round robin. While the
host holds ``host_cpl_ready`` low, completions wait, and once the waiting room
of a slice is full its retires, and the completions behind them, wait too.

3.6 Latency and rate
--------------------

With no contention, a job's stage 0 is offered on its lane 9 core cycles after
the ingress transfer (at most 11). Each slice serves one flow-state operation
(a job, a chained stage or a retire) in every cycle. The dispatcher sustains
one new job and one chained stage in every cycle, that is 2,000 issue words in
1,000 cycles, when jobs and their chained stages spread evenly over the
slices and the lanes are always ready.

4 Where requests meet
=====================

The table below gives the outcome, or says that the order is free, wherever
two requests meet on one flow, set, lane, slice, handle or register.

==================================== ========================================
Case                                 Outcome
==================================== ========================================
Two jobs A, B of one flow, A first   A's stage 0 is issued before B's. Stage
                                     k of A is issued before stage k of B if
                                     the lane completes in issue order. A
                                     and B go to one lane unless every job of
                                     the flow before B had retired in the
                                     slice when B was handled.
Jobs of different flows              The issue order between lanes and flows
                                     is free.
Back-to-back operations on one flow  Served one per cycle with no stall; each
                                     sees the effect of the one before.
Two new flows of one set             Each takes a way as in section 3.3; a
                                     third waits until a way is idle.
Completions of one lane              Taken in arrival order; those of one
                                     flow are applied in that order.
Completions of different lanes       Order free, except as above.
Job and completion in one slice      The completion is served first.
Several slices grant to one lane     One slice per cycle, round robin; the
                                     words of one slice for one lane leave in
                                     queue order.
Host completions of one flow         In the order of the final completions on
                                     its lane.
Host completions of different flows  Order free.
Error and clear at one edge          An error and a write-1-to-clear of its
                                     ``ERROR`` bit at one edge: the bit
                                     stays set.
Completion on a handle being retired The completion is dropped if it reaches
                                     the top after the slice accepted the
                                     retire. Sent earlier, it is a second
                                     completion of one tag (section 3.4).
A reused handle                      Handle values repeat; two jobs never
                                     hold one handle at once.
APB write and status read            Served in APB order; a read after a
                                     write of ``CTRL`` or ``LANE_ENABLE``
                                     sees the new configuration applied.
==================================== ========================================

5 Resets
========

Each domain has its own reset. A reset input is taken in asynchronously and
released through a synchronizer, so the block's logic sees both edges on its
own clock. The clock of a domain must run for at least 4 cycles of its reset.

A core reset alone empties every queue and FIFO, frees every handle, clears
the counters and error flags, and then clears the flow-state table, which
takes 64 cycles. Ready and valid outputs fall after the second
``core_clk`` edge that follows the fall of ``core_rst_n``, or after the third
when the fall comes close to an edge. From the fourth edge until the clear
has ended, ``ingress_ready``, every ``lane_cpl_ready``, ``lane_issue_valid``
and ``host_cpl_valid`` are low, so no transfer takes place. The APB
registers keep their values, and the core takes up ``CTRL`` and
``LANE_ENABLE`` again after the reset, before the clear ends. The engine lanes
must be reset with the core domain (integration notes).

After a core reset each slice gives out its handles in ascending order from
the lowest of its range (``128s`` in slice s), for as long as none of them has
been freed. Each slice binds lanes from a pointer of its own, which is at
lane 0 after the reset. The pointer moves to the next lane above it that is
enabled and has a free slot, or else to the lowest such lane, in every cycle
in which the slice's pipeline holds an operation. The first job that a slice
takes after the reset, with no other operation in the slice, is therefore
bound to the lane two such steps on from lane 0. That is lane 2 when every
lane is enabled, and lane 5 when ``LANE_ENABLE`` is 0x0000_F0F0.

An APB reset alone returns ``CTRL`` and ``LANE_ENABLE`` to their reset values,
which the core then takes up. Core work goes on. ``apb_pready`` falls after
the second ``apb_pclk`` edge that follows the fall of ``apb_presetn`` and
stays low until the third edge after its rise; an access begun in that time
waits, with up to three wait states.

6 Registers
===========

Registers are 32 bits wide at word addresses (``apb_paddr[1:0]`` is ignored).
APB registers complete with no wait state. An access to a core register waits
for a handshake with the core domain, which takes about 5 ``apb_pclk`` cycles;
while the core is in reset it ends at once with ``apb_pslverr``, and one that
is waiting when the core reset comes ends with ``apb_pslverr`` too. For these
accesses the core is in reset from the second ``apb_pclk`` edge after
``core_rst_n`` falls until the third edge after it rises; accesses during
the table clear are served, with ``STATUS`` bit 16 at 0. An access to an
address that is not in the map below ends with ``apb_pslverr``. A write to a
read-only register is ignored and completes with no error, except a write
to a core register while the core is in reset.

======= ============== ====== ======= ============== ==========================
Offset  Name           Access Domain  Reset          Fields
======= ============== ====== ======= ============== ==========================
0x000   ID             RO     APB     0x4A44_5501    block identifier
0x004   CTRL           RW     APB     0x0000_0001    bit 0 enable
0x008   LANE_ENABLE    RW     APB     0x0000_FFFF    bits 15:0, one per lane
0x010   STATUS         RO     core    see below      bits 9:0 handles in use,
                                                     bit 16 clear done, bit 17
                                                     enable as applied
0x014   ERROR          RW1C   core    0              bit 0 free_handle, bit 1
                                                     bad_stage, bits 7:4
                                                     reject in slice 0 to 3
0x018   JOBS           RO     core    0              jobs accepted, wrapping
0x01C   RETIRES        RO     core    0              host completions taken,
                                                     wrapping
0x020   DROPS          RO     core    0              completions dropped,
                                                     wrapping
0x024   LANE_BUSY      RO     core    0              bit L: lane L has a job
                                                     bound to it whose retire
                                                     the slice has not applied
0x028   LANE_APPLIED   RO     core    0x0000_FFFF    lane enables as applied
======= ============== ====== ======= ============== ==========================

Bits that the table does not name read as 0, and writes to them are ignored.

A write of ``CTRL`` or ``LANE_ENABLE`` takes effect in the APB register at
once, and is sent to the core in the background. The core always runs the
values that these registers read back, once the sending has ended. Writing 1
to an ``ERROR`` bit clears it in the core. Whether an ``ERROR`` write that an
APB reset cuts short clears its bits is free. ``JOBS``, ``RETIRES`` and
``DROPS`` count from the end of a core reset. ``JOBS`` and ``RETIRES`` count a
port transfer at the ``core_clk`` edge after it.

A core register read returns the values that the core holds after the third
``core_clk`` rising edge following the first ``apb_pclk`` edge of the access
phase (the first edge at which ``apb_penable`` is high). A ``core_clk`` edge at
the same instant as that ``apb_pclk`` edge is not counted. The request crosses
a two-flop synchronizer, so an edge within its setup window may be counted or
not. An access that begins while the configuration is being sent to the core
(after a write of ``CTRL`` or ``LANE_ENABLE``, or after either reset) waits
for that send, so its snapshot, and the clear of an ``ERROR`` write, come up
to two ``apb_pclk`` cycles later, and up to three for an access begun before
the third ``apb_pclk`` edge after ``apb_presetn`` rises; a snapshot taken
with a send that clears a lane's enable comes three ``core_clk`` edges later
again.

Bit L of ``LANE_BUSY`` changes at the ``core_clk`` rising edge given in the
table below, counted from the edge of the port transfer. The counts hold for a
job that meets no contention (section 3.6) on a lane with no other work. The
bit then rises two edges before stage 0 of the job is offered on the lane.

====== ====== ============================================================
Bit L  Edges  Port transfer
====== ====== ============================================================
rises  7      ingress transfer of a job bound to lane L
falls  10     completion transfer on lane L that retires the job: its last
              stage, or a non-zero status before it (section 3.4)
====== ====== ============================================================

A completion that is dropped or rejected (section 3.4) leaves the bit as it
is. A retire that waits at the top behind a full waiting room (section 3.5)
keeps the bit set until the slice has applied it. A tag returned twice and
accepted (section 3.4) counts as the retire of a later job of its flow, so
the bit can then fall while that job's word is still out.
