=============================================
Qatar-JDU job dispatcher: design review
=============================================

The architecture plan was reviewed twice before design work, each time by
readers who had only the requirements and the plan and who worked concrete
cases through it. The first review gave findings R1 to R15, the second cases
S1 to S6. Verification later gave finding V1, and the clock gating plan for
idle power had a review of its own before its RTL work (C1 to C13), as did
the storage row gates (G1 to G6) and the two-level gating of release 1.4
(D1 to D13). This document keeps the result. Where a fix differs from the one
the review suggested, the specification gives the design that was built.

1 Findings
==========

Each row below gives the failing case, its severity, the fix or the reason
for none, and the bench run or flow step that covers it. Bench runs are named
by their ``+test`` argument.

===== ========================== ======== ==================================== ==========================
Item  Failing case               Severity Fix                                  Covered by
===== ========================== ======== ==================================== ==========================
R1    One completion pipeline    serious  Four completion pipelines, one per   ``peak``
      takes one completion per            slice, fed from that slice's chain
      cycle, but the peak gives           table banks; handles come from the
      two, so three-stage jobs            pool of the job's slice.
      fill the handles.
R2    A 16-bit descriptor and a  serious  15-bit operation, last-stage bit,    every run checks each
      20-bit tag do not fit the           16-bit tag (handle 9, stage 2, way   issue and completion field
      32-bit lane word.                   1, sequence 4).
R3    A completion of a job      serious  None in logic: no state tells the    ``errors``, ``reset_core``
      issued before a core reset          two completions apart. Lanes must be (lane models reset with
      returns on a reused                 reset with the core (integration     the core)
      handle.                             notes). Free handles are dropped,
                                          other lanes' completions rejected.
R4    A registered               serious  The ready input drives only the load ``rate``; port budget at
      ``lane_issue_ready``                enable of the output register and    sign-off
      halves a lane's rate.               the pop behind it.
R5    Two JOBs one cycle apart   serious  The JOB reserves its slot in S2; the ``order``; assertion in
      both see the last free              next operation sees the count.       ``jdu_flow_pipe``;
      slot.                                                                    pipeline model
R6    The slice root gate missed serious  Boundary registers on the ungated    ``workload`` idle window,
      the reset, the clear and            clock; the enable covers reset,      ``reset_core``; gate-level
      the head output.                    clear, inputs, FIFOs, pipeline,      simulation; assertion of
                                          queues and grants.                   one word per lane
R7    A core reset during a      serious  Core-in-reset flag in ``apb_pclk``,  ``reset_core``,
      handshake hangs or half-            ``apb_pslverr`` for core registers,  ``reset_apb``
      applies an APB access.              handshake reset by either reset,
                                          configuration sent again.
R8    Gated port registers sit   serious  Every port register on an ungated    sign-off clocks check and
      84 ps from ungated ones.            leaf; gates drive only storage       the flat skew script
                                          behind them.                         (first full pass)
R9    Hold buffers at SRAM       serious  Write masks tied in the wrapper;     cell counts in ``runs/``
      inputs were missing from            estimates restated as synthesized
      the cell estimates.                 logic plus a placement allowance.
R10   Back-to-back macros face   minor    Two facing columns in each slice,    floorplan check
      opposite ways.                      two facing columns of four at the
                                          top.
R11   The clock pin in the       minor    Clock pin at the north end of the    floorplan check, layout
      middle of the north edge            channel between slices 1 and 2.      picture
      lies over slice 1.
R12   A blocked JOB holds back   serious  None: an in-order port can pass a    ``stopped_lane``
      every later job.                    blocked job only with per-lane input
                                          buffers. Specified.
R13   A second JOB of a new flow minor    S1 also compares the flow tag with   ``order``; pipeline model
      compares against stale              the tags that JOBs in S2, S3 and H1
      tags.                               write.
R14   A ready output read 1 at   minor    Ready outputs fall with the          ``reset_core``,
      the first edge of a reset.          synchronized reset (see S3).         ``reset_apb``
R15   A 4-entry completion FIFO  minor    6 entries.                           ``peak``
      equals its credit loop.
S1    Two completion pipelines   serious  One pipeline per slice: all          ``order`` (host stalled)
      reorder the stages of one           completions of a flow pass one
      flow when the host stalls.          pipeline in arrival order.
S2    Alternating three-stage    serious  Per-slice pools and pipelines: a     ``peak`` (alternating
      and one-stage jobs load             pipeline's load is bounded by its    part)
      one handle half with 1.5            slice's one operation per cycle.
      completions per cycle.
S3    Asynchronously asserted    serious  The clear only captures the reset;   ``reset_core``,
      resets change logic that            two plain stages follow, so both     ``reset_apb``; sign-off
      is still running.                   edges of every reset and flag are    crossings check
                                          synchronous.
S4    A rejected completion      serious  The slice returns accept or reject   ``errors`` (wrong lane,
      still frees the handle and          for each RETIRE; only accept frees   then the real completion)
      reports to the host.                the handle and reports.
S5    A chain with a gap leaks a serious  The chain ends at the first invalid  ``order`` (gap case)
      slot.                               descriptor, for the last bit and for
                                          NEXT or RETIRE alike.
S6    Disabling a lane with work serious  The mask only stops new bindings;    ``order`` (lane disabled)
      in flight is undefined.             flows finish on their lane;
                                          ``LANE_BUSY`` shows work left.
===== ========================== ======== ==================================== ==========================


2 Checked and held
==================

The first review found these parts sound: the loop depth of 4 with three
forwarding sources, the 64-cycle clear, the 10-bit in-flight count, the held
slot for a NEXT, completions never waiting on replayed jobs, per-flow order
through one slice and one lane, the 9-cycle latency, the slice outline at 52%,
the pin counts per edge, the long one-cycle wires and the spine's track count.
The IR-drop split and idle power against full load need runs and are covered
by the first full pass.

3 Findings from verification
============================

The finding below came from the mutant check of sign-off, which reported the
slice's completion FIFO as never filling. It is numbered apart from the two
reviews.

===== ========================== ======== ==================================== ==========================
Item  Failing case               Severity Fix                                  Covered by
===== ========================== ======== ==================================== ==========================
V1    R15 set the completion     minor    ``CPL_FIFO_DEPTH`` 5, the length of  assertion on the FIFO's
      FIFO to 6 entries, above            the credit loop. The bench asserts   occupancy in every run of
      the credit loop, when one           that the FIFO holds no operation.    an RTL build; ``peak``,
      completion pipeline served                                               ``stopped_lane``
      all four slices (R1). With
      a pipeline for each slice
      no completion waits in the
      FIFO, and its depth only
      sets the top's credits,
      one more than the loop of
      5 cycles needs.
===== ========================== ======== ==================================== ==========================

3.1 Occupancy of the completion FIFO
------------------------------------

S0 takes the head of the completion FIFO whenever there is one, and an
operation in the slice's input register counts as the head in the cycle that
it arrives. Nothing holds a completion back once the table clear has ended.
A JOB is taken only when no completion is there, a replay cancels only JOBs,
a NEXT always finds its queue entry because its job keeps the slot, and retire
results are bounded at the top by the retire result credits. Before the clear
has ended no completion arrives. The top holds every ``lane_cpl_ready`` low
until all four slices have raised ``clear_done`` (and two cycles more), and a
core reset reaches the completion pipelines one cycle before the slices. The
FIFO therefore holds no operation in any cycle, and its occupancy bound is 0.
Sign-off's coverage agrees: at both levels the one branch that no run takes
is the FIFO's stored head (``cpl_stored``).

The bench checks this bound at every rising edge, through the hierarchy, in
each of the four slices. The check is built only on the RTL (define
``JDU_RTL_PROBES``), because netlists and the flattened mutants keep no
hierarchy under the design. All twelve runs pass with it in Verilator and in
the team's simulator (``tools/README.rst``). With S0's completion take in slice 0 forced low for 30 cycles of the
``workload`` run, in a copy of the bench, the check failed at the first edge
after the stall began, with one operation held, and at every edge while
operations waited (up to 2).

3.2 Credit loop
---------------

The depth also sets the completion pipeline's credits, and a credit must
come back before the pipeline can send again. The loop from a send in cycle
t is listed below.

====== ====================================================================
Edge   Register loaded
====== ====================================================================
t+1    ``cpl_valid`` of the completion pipeline, credit count less one
t+2    the slice's input register, taken by S0 in that cycle
t+3    ``cpl_credit`` of the slice
t+4    the credit return register of the pipeline
t+5    credit count plus one, spent again in cycle t+5
====== ====================================================================

Five sends are therefore in flight at one per cycle, so 5 credits sustain one
completion per cycle into each slice, and 4 give at most four in five cycles.
A copy of the bench counted the cycles in which a pipeline held an operation
with no credit. Depth 4 gave 31 in ``errors`` and 264 to 288 for each
pipeline in ``stopped_lane``, and depth 5 gave none in ``peak``, ``errors``
and ``stopped_lane``. Depth 5 also gave the same cycle counts as depth 6 in
``peak``, ``rate``, ``random`` (seed 1) and ``stopped_lane``. The storage
stays, so that the credits still cover every operation that the top can send.
The new depth saves one 53-bit entry in each slice.

4 Clock gating review
=====================

The clock gating plan for idle power (section 8 of the specification) was
read against the requirements and the first pass's figures by a reviewer who
had no part in the change, before the RTL work, with the aim of breaking it.
The findings and their outcome are listed below. Figures are from the first
full pass at the slow corner.

===== ================================ ======== =========================================
Item  Failing case                     Severity Fix
===== ================================ ======== =========================================
C1    A widened enable without the     serious  A hold multiplexer is removed only under
      hold multiplexer changes                  the exact load condition. The lane issue
      ``lane_issue_word`` while the             word, host word and lookup stage keep
      lane stalls.                              their multiplexers.
C2    A gate sees the edge up to       serious  Leaf gates beside their registers, at
      174 ps before its flip-flops and          most 33 flip-flops each; enables from
      needs 55 to 85 ps of enable               flip-flops or input ports, each budgeted
      setup.                                    in synthesis (worst enable +121 ps in
                                                the slice, +167 ps at the top).
C3    The lane grant (14.8 ps of       serious  Head gates open on a queued word or a
      slack) cannot drive the head              head loaded in the last cycle; the D
      gates.                                    input still clears the head.
C4    Slice boundary gates beside the  serious  Boundary gates are leaf gates.
      root see the edge about 280 ps
      early.
C5    Gated data beside an ungated     serious  Valid and data of a port share one
      valid puts one port on two                gate; sections 5.5 and 8 of the
      clock paths.                              specification changed.
C6    Insertion margin (28.6 ps) is    serious  Gates are sized by the layout (ICGx1 to
      less than one gate's delay.               larger drives) and groups are capped at
                                                33 flip-flops.
C7    The idle bar falls with the      serious  Ungated flip-flops counted at each level
      load, to about 7.9 mW.                    (428 at the top, 3 per slice).
C8    Nested gates near the root add   advice   One level of gating.
      a gate delay and see the edge
      250 to 450 ps early.
C9    Enables must take each           advice   Every enable includes its register's
      register's own reset.                     own reset; synchronizers and reset
                                                registers stay ungated.
C10   Gating the APB domain saves      advice   Only the core-side snapshot is gated.
      0.01 mW and may hide a crossing
      qualifier.
C11   Scan chains cross gated leaves,  advice   Flip-flops of one gate are stitched in a
      and each step is a shift hold             row; shift hold is judged by sign-off at
      path.                                     the fast corner.
C12   The flat timing check judged     advice   The flat check judges every gate's
      register paths only.                      enable at both corners.
C13   Equivalence does not show that   advice   Registers that now hold between
      the function is unchanged.                transfers are listed in the run record;
                                                the bench, coverage and mutants run on
                                                the new RTL.
===== ================================ ======== =========================================

5 Storage row gating review
===========================

Release 1.3 gates the slice's storage rows (the lane queue rows and the job
and completion FIFO entries), which sat behind the slice's root gate and
took a clock in every busy cycle (run record 20). A gate in the RTL for each
row, opened by the row's write and the reset, was read by a reviewer who had
no part in the change before it went further. The reviewer proved the
changed RTL equal to the old one from a reset of three cycles with the
gates read as enables, and found no change of latency, rate or port
behaviour. The findings and their outcome are listed below.

===== ================================ ======== =========================================
Item  Failing case                     Severity Fix
===== ================================ ======== =========================================
G1    The rows stay unpacked arrays    serious  Not needed: the RTL form was dropped
      written under per-row gated               (see below), and the rows keep their
      clocks, which sign-off's RTL              RTL form.
      reader could not map before.
G2    Job and completion entries of    serious  Synthesis gates the rows with at most
      64 and 53 flip-flops exceed the           33 flip-flops a gate (154 gates a
      33 a gate of section 8.                   slice).
G3    154 more gate clock pins on      advice   Idle power is measured again on the
      ``core_clk`` load the tree and            released layouts (run record 21).
      toggle at idle.
G4    Sections 5.5, 8 and 10 of the    advice   Updated: the rows' gates, 180 gates a
      specification describe the old            slice, the new sizes and outlines.
      gating and sizes.
G5    The lane decode and pointer      advice   Synthesis budgets every gate enable;
      compare reach 144 gate enables            the flat check judges them at both
      at the gates' early edge.                 corners.
G6    More gated groups give more      advice   Judged by sign-off's shift-mode hold at
      shift hold steps between them.            the fast corner.
===== ================================ ======== =========================================

The RTL form changed the mutants' draw, and the locked testbench of release
1.3 caught 23 of 30 (bar 26). The gates are therefore put in by synthesis
on the unchanged RTL, and the layout flow moves them onto ``core_clk``
ahead of the root gate, whose enable holds every write. Sign-off's
equivalence check and the project's proof of the placed slice judge that
move.

6 Two-level gating review
=========================

Release 1.4 reopens the RTL for idle power (run record 22, section 3). Its
plan, in section 8 of the specification, was read against the
requirements, run records 20 to 22 and the RTL by a reviewer who had no
part in the change, before the RTL work, with the aim of breaking it. The
plan then had branch gates over the slice's storage rows and over three
units of the top, and SRAM port gates opened by the ports' own enables.
The findings and their outcome are listed below.

===== ================================== ======== ====================================== ============================
Item  Failing case                       Severity Fix                                    Covered by
===== ================================== ======== ====================================== ============================
D1    The rows behind a copy of the root serious  The cause of X1's unknown lane words   ``workload`` on the routed
      gate are the form of layout X1,             is traced on a rebuilt X1 (run record  netlists of both levels;
      whose routed netlists gave unknown          23). A small zero-delay case of two    sign-off's gate-level runs
      lane issue words at cycle 249 of            gate levels, buffered branches and
      ``workload``. No cause was found.           flip-flop data showed no race.
D2    The plan gives no idle figure.     serious  Idle and load power are read on the    ``check_idle_power``; the
      S20, with the slices shut the same          new form after the clock tree, before  idle split by class
      way, read 16.0% in a probe.                 routing.
D3    Top branch enables take port and   serious  Top branch gates dropped; the top      flat gating setup check,
      cross-die terms (``issued`` from            keeps one level.                       both corners
      ``lane_issue_ready`` in every
      arbiter's count gate, the slices'
      ``retire_valid``, 64
      ``lane_enqueue`` bits).
D4    With top branches, the top's       serious  Top branch gates dropped. The chain    flat skew, port spread and
      registers stand at three depths             table's SRAM gates are leaf gates on   insertion checks
      against the skew and port spread            ``core_clk``.
      limits; padded, S20's top reached
      689 ps.
D5    The SRAM gate enables are late:    serious  Read gates open on ``s0_valid`` in the flat gating setup check;
      the slice's read enable is the S0           slice and on ``read_active`` (a head   slice setup at the slow
      choice with its bank bit, and the           or a lookup of the completion pipe) at corner
      chain table's the pipe's pick.              the top. Write gates take the write
                                                  enables, which are registers.
D6    The SRAM model checks ``wen_in``   advice   No change: both gated clocks rise at   ``order``, ``peak``
      at ``rclk``; the clocks are now             the same edge, and a read and a write
      two gated nets.                             of one row in one cycle never occur.
D7    Arbiter free flip-flops would      advice   Not applicable once the top branches   equivalence with gates as
      share the crossbar's branch clock.          were dropped.                          enables
D8    Insertion grows by the branch      advice   Read after the clock tree on the new   flat insertion check
      gate and its net (458.3 against             form, before routing.
      595 ps).
D9    X1 took 956 hold buffers (S24:     advice   Counted for each layout of the new     ``make hold-chains``; cell
      765) and its top 42,760 cells.              form.                                  counts in the run record
D10   The plan called the root gate a    advice   Section 8 now lists the root gate as   reading of section 8
      branch with flip-flops beneath.             a gate beside ``u_row_gate``.
D11   Gates read as enables do not       advice   Section 8 states that the gates rest   bench on the RTL
      prove a black-box macro unchanged.          on the macro ignoring a port whose
                                                  enable is low.
D12   Unknown enables at the start, or   none     A branch output is low while           four-state reset run
      in reset, through two latches.              ``core_clk`` is low, so both latches
                                                  open in the same phase.
D13   The root enable holds every row    none     None needed.                           equivalence; scan shift run
      write, the clear, scan, latency
      and rate.
===== ================================== ======== ====================================== ============================

7 Lane busy review
==================

The mend of ``LANE_BUSY`` (a count of bound jobs for each lane in each
slice in place of the top's count of words out on the lane) was read
against the interface, the specification and the RTL by a reviewer who had
no part in it, after the RTL change and before the layouts. The reviewer
ran all twelve bench runs and one directed run of their own, and reasoned
the rest. The findings are listed below.

===== ================================== ======== ====================================== ============================
Item  Failing case                       Severity Fix                                    Covered by
===== ================================== ======== ====================================== ============================
L1    Two ``LANE_ENABLE`` writes back to serious  Closed. After an apply that clears a   apb run: the enable-race
      back and a ``LANE_BUSY`` read: the          lane's enable, the core captures the   sweeps, two writes and one,
      read shares the second write's              status and acknowledges three edges    181 ingress edges each;
      request, and its snapshot misses a          later (``jdu_regs``, specification     ``enable_race``
      job bound to the disabled lane in           section 6.5).
      the three edges around the apply.
      The lane then issues the job's
      word after its bit read 0.
L2    A tag returned twice is accepted   minor    No RTL change: the input breaks the    reading of section 6
      against a later job of its flow,            lane protocol. Interface section 6
      and the bit falls while that job's          says so.
      word is out.
L3    The counts take the late S2        advice   No change: the path has the depth of   slice setup, S30s
      decision, like the slot counts,             the slot counts' path.
      with more load.
L4    "A JOB raises it" leaves out the   advice   Specification section 5.4 says a JOB   reading of section 5.4
      replayed JOB.                               that commits.
===== ================================== ======== ====================================== ============================

The count of each lane equals the sum of the in-flight counts of the
entries bound to it, because both change in the same S2 edge and an entry
is replaced only while idle, so it neither wraps nor stays set after the
last retire. Eight bits hold a slice's 128 handles. Drops and rejects,
early and last-stage retires, NEXT operations, replayed jobs, the waiting
room, both resets and the edges 7 and 10 were worked through and held;
the edges and resets were also run.
