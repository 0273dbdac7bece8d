Verification of the retry combiner
==================================

The block is verified at its ports by one self-checking testbench,
``src_tb``, against a transaction-level reference model. Both are written
from the interface document (Interface of the retry combiner) alone. The
bench drives and observes only the ports of ``src_top`` and never looks
inside it, so the same bench also serves the slice: sign-off runs it with
``src_slice`` standing in its eight places (``dut.u_slice0`` to
``dut.u_slice7``). The slice's configuration runs every run except
``handshake``, which exercises only the top's register port.

Reference model
---------------

``model/src_model.py`` holds what the ports and registers make visible: the
contents of each pass, the open capture, the running replay, the active and
pending weights, the latched counts and every register. It works at the level
of transactions, taken in the order in which a scenario issues them, and has
no notion of cycles except where the interface document states a cycle rule.
Those are the skew limit and the idle limit of a capture, which the model
applies to the arrival cycle of every beat as the scenario defines it.

The model reads ``PASSES`` from the package ``src_pkg`` of the RTL, so the
register widths, the reset value of ``PASS_MASK``, ``ID[7:0]`` and the number
of stores follow the value that the RTL is built with. The generator accepts
3 to 5, the range of the specification.

A replay is computed whole when it starts, because its passes, weights and
thresholds are fixed at that moment (Interface of the retry combiner,
section Replays). The function ``combine`` returns the 256 output words and
the counts ``C[t][p]`` that the replay latches when it completes.

A capture is fed by a stimulus: one segment of data and a profile that gives,
per track, the first cycle, the number of beats and one pause. Beat ``i`` of
track ``t`` reaches the pins in cycle ``start + i``, plus the pause length
from the pause beat on. Beats past 256 carry filler data that must never be
stored.

Scenarios and expected results
------------------------------

``model/gen_cases.py`` builds every run as a program, steps the model through
it, and writes the program and the model's answers into ``tests/cases``.
The files are generated and must not be edited. ``make cases`` rewrites them,
and ``make cases-check`` regenerates them into a scratch folder and fails if
they differ from the committed ones. A change of ``PASSES`` in ``src_pkg``
therefore needs ``make cases`` in the same commit.

The runs are written for any ``PASSES`` from 3 to 5. Captures, masks and
refused pass numbers are given relative to ``PASSES`` (the last pass, the pass
just past the last, every pass), and a fifth read of the base segment is drawn
after all other data, so the data of the other segments does not change with
``PASSES``.

====================  =====================================================
File                  Contents
====================  =====================================================
``segments.hex``      detector data, 256 words of 512 bits per segment
``profiles.hex``      arrival profiles, two words per track
``frames.hex``        expected replays, 256 words of 512 bits per replay
``NAME.hex``          the program of run ``NAME``, 32-bit words
``README``            counts, and the steps of every run
====================  =====================================================

Segments and frames are shared between runs, and a frame that two replays
produce alike is stored once, so the folder stays near 3 MB. A program word
carries an opcode in its top byte. The instructions are register writes,
reads with an expected value and a mask, polls, capture stimuli and their
completion, expected frames (one frame, or either of two), waits for a
frame or for one beat of it, ``out_ready`` modes, feedback beats, core and
register-port resets, a core reset placed in one phase of a register
handshake, a request held high across the end of a register-port reset
(raised during the reset, or acknowledged before it with feedback beats
sent while it is low), a register write raced against a feedback beat, a
register-port reset or a core reset placed a set time after a request, an
access whose fields reach the pins after its request, delays and the
latency measurement. Every program begins with the ``PASSES`` that it was generated
for.

Testbench
---------

``tb/src_tb.sv`` reads the run's program (``+test=NAME``) and interprets it.
``clk`` runs at the period given by ``+period_ns`` (0.8888 ns by default) and
``reg_clk`` at 10 ns, starting at ``+reg_phase_ns`` (3.217 ns by default) so
that the two clocks never share an edge. Inputs change 0.1 ns after a ``clk``
edge and 0.2 ns after a ``reg_clk`` edge.

The register master follows the four-phase handshake of the interface
document. It raises ``reg_req`` with address and data, waits for ``reg_ack``,
takes ``reg_rdata`` on that edge, then lowers ``reg_req`` and scrambles
address, data and ``reg_we`` at once, so that a block which samples them late
reads garbage. The detector driver runs in the background, so that captures
overlap replays. Tracks without a beat in a cycle carry random data. The
feedback driver holds each beat until ``fb_ready`` takes it.

These checks run throughout:

===============================  ============================================
Check                            Rule
===============================  ============================================
stream data                      every beat that moves, all 512 bits and
                                 ``out_last``, against the expected frame
either frame                     where a race leaves the order free, every
                                 beat against the one of two frames that
                                 all earlier beats of the replay matched
unexpected beat                  a beat with no replay expected fails, which
                                 covers beats of a replay cut by a reset
stall                            while ``out_valid`` is 1 and ``out_ready``
                                 0, valid, data and last hold
throughput                       a replay with ``out_ready`` held at 1 takes
                                 exactly 256 cycles
latency                          at most 40 cycles from the first ``clk``
                                 edge with ``reg_req`` high to the edge on
                                 which beat 0 moves
core reset                       ``out_valid`` and ``fb_ready`` are 0 from
                                 the fourth ``clk`` edge of a core reset on
register-port reset              ``reg_ack`` is 0 from the fourth ``reg_clk``
                                 edge of the reset on, and in ``handshake``
                                 step 14 whenever ``reg_rst_n`` is 0
acknowledge                      ``reg_ack`` never rises without a request,
                                 and ``reg_rdata`` holds while it is high
feedback ready                   ``fb_ready`` is low for at most 24 cycles
                                 while a beat is offered
registers                        every read against the model, under a mask
capture completion               ``STATUS.CAPTURING`` is 0 in any read that
                                 starts 300 cycles after the close
watchdog                         a run ends with BENCH FAIL after 1,000,000
                                 cycles, and each wait has its own limit
===============================  ============================================

The bench takes ``PASSES`` from ``src_pkg`` and stops at the first word of a
program written for another value, with a message to run ``make cases``.
``ID[7:0]`` is checked against the same value in the reset-value reads of the
handshake run.

A race places a register write against one feedback beat to the ``clk``
cycle. The write's ``reg_req`` rises 0.2 ns after the fourth ``reg_clk`` edge
from the start of the race, so the bench knows in advance which ``clk`` edge
first samples it. The beat is offered so that it is taken ``lead`` edges
before that edge (after it for a negative lead), while ``fb_ready`` is 1. The
bench records both edges and fails when either differs from the plan. Since
the request passes a synchronizer, a command placed with a lead of 0 or more
always reaches the core after the beat. For example, a sweep of the lead from
-3 to 30 moves a command across every cycle from just before a beat to past
the commit of its weights, one cycle a step, without knowing the depth of the
synchronizer or the weight unit.

Where the interface leaves the order free, the race expects either of two
frames, one for each order, as the model computes them. The first beat
picks no frame. Every beat must match a frame that all earlier beats of the
replay matched, so a replay that changes weight set part way fails at the
beat where it changes. Each such race is followed by a one-beat round that
brings both orders to the same weights, and the generator checks that the
two model states are then equal, so the cases can run back to back.

During a core reset the bench offers feedback beats and random detector
beats, which the block must ignore. ``FIGURE replay_cycles`` is the longest
replay among those that ran with ``out_ready`` held at 1 in the workload run.

Runs
----

The eleven runs check 449 replays in 445,334 ``clk`` cycles at
``PASSES`` = 5 on the RTL of commit ``93a3e22``. Step 6 of the weights run
alone takes about 88,000 cycles and 204 replays, and steps 14 to 16 with
the slower register port took the handshake run from 22,085 to 61,657
cycles. ``make bench`` on four cores took 6.3 s of simulation for the
eleven runs, against the 15 s of the design file, of which the weights
run took 1.8 s, and the slice's ten runs took 6.2 s (``signoff run --only
design,bench`` of the slice). Before these steps the runs checked 245
replays in 304,202 cycles.

==================  =========================================================  ==============
Run                 What it covers                                             Findings
==================  =========================================================  ==============
``workload``        four captures, a commanded replay, five automatic          R9
                    replays after feedback, two commanded replays back to
                    back, ``out_ready`` at 1, latency, ``FIGURE``
``ready``           ``out_ready`` random, toggling every cycle, low for 50     R1, R9
                    cycles at beat 100, long random holds, low before the
                    first beat
``skew``            skew up to the limit (a beat at ``c0 + SKEW_LIMIT``        R3
                    taken, one a cycle later dropped), a dead track, a track
                    one beat short, extra beats, idle gaps one cycle under
                    and exactly at the limit, every track stopping early,
                    a reread after an idle close, ``CLOSE``, beats with no
                    capture open, limit writes of 0 to 16 read back
                    across the floor of 8, each slice in turn the last to
                    finish a capture, with the next capture opened at once
``feedback``        feedback during the next replay, a partial round ended     R4
                    by a replay, a full round, a replay commanded right after
                    the last beat, a repeated track, an automatic replay,
                    feedback split by a core reset, ``FB_DROP_COUNT`` and
                    ``ERROR.FB_DROPPED``, a whole round for one replay that
                    arrives during the next
``reset_replay``    core reset at beat 100 and a full replay after it, core    R5
                    reset during a decoder stall with beats frozen inside,
                    core reset in the middle of a capture with an access at
                    its end, a core reset of four cycles while the detector
                    lines hold marks, then a replay at thresholds of 1
``handshake``       reset values, field widths, read-only and unlisted         R2
                    addresses, a core reset in each of the four handshake
                    phases with a write that must happen exactly once, a
                    register-port reset during a replay with a write in
                    flight, a register-port reset in each phase of a write
                    that changes its register, both resets together during
                    a replay (released together and in each order), reads
                    and writes in the first cycle after each reset,
                    requests still high as a register-port reset ends,
                    raised during it or acknowledged before it, a
                    register-port reset at every ns of an access, fields
                    up to 4.9 ns behind the request, and a core reset at
                    every cycle of a write
``capture_replay``  capture into a pass that the replay reads (refused),       R12
                    capture beside a replay, refused and invalid commands, a
                    replay that leaves an open capture's pass out, an
                    automatic replay during a capture, a capture into a
                    pass of the replay raced across the weight writes of
                    a beat
``erasure``         spreading across all seven slice boundaries and at         R9, R11
                    tracks 0 and 31, flagged windows at both segment ends, a
                    collapse in every slice, ``THRESHOLD`` and
                    ``PASS_MASK`` written during a replay, a replay after
                    one that ends in a collapse, five threshold settings, a
                    faded pass, each pass alone at a collapse threshold of 1
``saturation``      LLRs of +31 and -32, small sums that round, weights of     R10, R13
                    0 and 15 through the table, a second capture that
                    overwrites negative values with positive ones
``weights``         weights learned on one segment are reset to 8 for a new    \-
                    capture, also for a capture opened during the feedback
                    wait, a replay raced from the last beat to past the
                    commit with ``AUTO`` 0 and 1, a replay raced across the
                    work on a beat, a replay raced across the round's only
                    beat in both orders, with either weight set accepted
                    but never a mix
``random``          forty random actions: captures with random skew, short      R1, R3, R4
                    and dead tracks, replays with random masks, thresholds
                    and ``out_ready``, full and partial feedback rounds,
                    table writes and core resets
==================  =========================================================  ==============

Findings R6, R7 and R8 are floorplan and routing runs, and R14 is the first
synthesis, so no bench run answers them.

The cases that the plan names are placed as follows:

1. Weights learned on one segment are not applied to a newly captured pass:
   run ``weights``, steps 2 and 3.
2. A faded pass (LLR 0, class 0 in one pass only) raises no disagreement or
   collapse: run ``erasure``, step 4.
3. A core reset during a decoder stall delivers no old beat after it: run
   ``reset_replay``, step 3.
4. A capture in which every track stops early closes by the idle limit with
   every track short, and a later reread is not joined to it: run ``skew``,
   steps 3 and 4.
5. An automatic replay, and a replay commanded just after the last feedback
   beat, use the weights of that feedback: runs ``feedback`` (steps 4 and 6),
   ``workload`` and ``capture_replay`` (step 6).

Cases of the protocol models
----------------------------

The protocol models document (Protocol models, section Counterexamples and
bench cases) names seven bench cases. All of them can be placed from the
ports, and each is a step of an existing run.

================================  =====================  =======================================
Case                              Run and step           How it is placed
================================  =====================  =======================================
``fb_round_spans_next_replay``    ``feedback`` 9         Replay A reads passes 0 and 1, and B,
                                                         commanded at once, reads pass 1 only,
                                                         so the counts differ. A's round of 32
                                                         beats is sent from B's beat 2 and is
                                                         dropped whole (``FB_DROP_COUNT`` 32).
                                                         B's round names tracks 0 to 15, and
                                                         tracks 16 to 31 keep their weights.
``capture_during_weight_write``   ``capture_replay`` 7   A ``CAPTURE`` of the last pass raced
                                                         against a one-beat round, leads -3 to
                                                         30. ``WEIGHT`` of that pass reads 8,
                                                         then the capture is closed and the
                                                         pass replayed.
``replay_during_weight_write``    ``weights`` 5          Beats for the four tracks of a slice,
                                                         then a ``REPLAY`` raced against one
                                                         more beat without ``last``, leads -3
                                                         to 24. The slice moves on with every
                                                         lead, and the beats' weight (13)
                                                         occurs nowhere else. The round after
                                                         the replay commits and starts an
                                                         automatic replay, whose frame shows
                                                         any of these weights that survived.
``replay_commanded_at_commit``    ``weights`` 4          A ``REPLAY`` raced against a one-beat
                                                         round, leads 0 to 30, with ``AUTO`` 0
                                                         and then 1. Each round changes the
                                                         weights of track 29, so every frame
                                                         shows whether the new weights were
                                                         used. ``REPLAY_COUNT`` and the
                                                         unexpected-beat check show that
                                                         exactly one replay started each time.
``commit_after_last_write``       ``weights`` 4          The same rounds. The beat with
                                                         ``last`` is the only beat and updates
                                                         every pass, so the frame checks the
                                                         last pass's weight in the next replay.
``core_reset_each_handshake``     ``handshake`` 3        A core reset in each of the four
                                                         phases, with a ``COMMAND`` write and a
                                                         ``CONTROL`` write.
``capture_into_replayed_pass``    ``capture_replay`` 1   Refused, and the replay's frame
                                                         matches.
================================  =====================  =======================================

The races need a lead of 0 or more wherever the outcome depends on the order
at the core. A ``REPLAY`` that reaches the core before a beat with ``last``
ends the wait instead, and the replay then uses the old weights, so
``replay_commanded_at_commit`` starts at a lead of 0. The first cycles after
the beat, before the synchronized request can act, are therefore not reached
there. Step 6 of the weights run reaches them with leads from 10 to -40,
where the frame may use either weight set. For the other two races both orders give the same weights and frames.
Only the drop count and ``ERROR`` can differ, and both are cleared by writes
before they are read.

With ``AUTO`` = 1, a ``REPLAY`` that reaches the core after the commit finds
the automatic replay running and is refused, while one held before the
commit is not. The bench cannot tell the two apart from the ports, so
``ERROR.REPLAY_REFUSED`` is cleared before it is read.

Readings of the interface
-------------------------

Where the interface document leaves room, the bench and model take the
readings below.

* A beat is sent only after the acknowledge of the ``CAPTURE`` command, and
  never between a ``CLOSE`` request and its acknowledge, since beats there may
  or may not be captured.
* The idle limit closes a capture after exactly ``IDLE_LIMIT`` cycles without
  a beat. A gap of ``IDLE_LIMIT - 1`` idle cycles keeps it open, and the beat
  after a gap of ``IDLE_LIMIT`` is dropped.
* ``STATUS.PASS_VALID`` of the pass being captured is not checked while the
  capture runs, and ``STATUS.CAPTURING`` is not checked between the close and
  the completion. ``WEIGHTS_BUSY`` and ``REPLAY_PENDING`` are not checked in
  plain reads, only waited for.
* The first feedback beat of a round is sent 4 cycles after beat 255 moves.
  Beats sent during a replay are finished before its beat 255.
* The reset pins pass two-stage synchronizers, so the port checks during a
  reset start from its fourth edge. A beat that moves in the first three
  cycles of a core reset still belongs to the cut replay and is compared.
* A register request raised at the same instant as ``rst_n`` falls counts as
  made during the reset, and must be done once after it. In phase 2 the
  master keeps ``reg_req`` high for three ``reg_clk`` edges after a short
  core reset ends, which a slow master may do. The first access after a
  reset starts at the ``reg_clk`` edge at which the reset pin rises.
* A write that a register-port reset meets as the request rises, or after
  it and before ``reg_ack``, may or may not be done (interface document,
  Reset behaviour, the table's first two rows). The bench accepts either
  value there, and the model holds the register unknown until it is written
  again. Step 14 of the handshake run includes a reset that falls with the
  request (0 ns).
* The rule that ``reg_ack`` is 0 while ``reg_rst_n`` is 0 is checked one
  time step (1 ps) after every change of either. The bench has no gate
  delays, so a ``reg_ack`` that falls with the reset through gates has
  fallen by then.
* A request can arrive at once after its ``reg_clk`` edge and the other
  fields up to 5 ns later (integration notes, Port timing at the block's
  pins). In step 15 of the handshake run ``reg_req`` rises 1 ps after the
  edge, so that no ``reg_clk`` register can take it at the edge that
  launches it, and the fields follow up to 4.9 ns after the edge.
* Whether a write met by a core reset is repeated is judged at the pins,
  from the rise of ``reg_ack`` to the fall of ``rst_n`` in ``clk`` periods.
  The bench takes the written value when ``reg_ack`` rose more than two
  periods after the fall, the reset value when it rose more than one period
  before it, and either value in between.

Results
-------

All eleven runs pass on the RTL of commit ``93a3e22``, which repairs the
four defects below, at every ``PASSES`` of the range. ``PASSES`` = 5 is the
value in ``src_pkg``, and 3 and 4 were run in a scratch copy with only
``src_pkg`` changed and the cases regenerated. At 5 the runs pass at both
levels, at ``bench_replay_cycles`` = 256 and a replay latency of 31 cycles
against the limit of 40. The latency was 25 cycles before the repair, which
waits six more cycles for the register fields.

Four steps were added for defects found at the ports. Each failed on the
RTL of commit ``b7fda47``, where the first error was as follows, and each
passes on ``93a3e22``.

=================  ==========================================================
Run and step       First error on ``b7fda47``
=================  ==========================================================
``weights`` 6      at a command 1 cycle after the beat, ``frame 63 or 64 beat
                   11: a mix``. With ``AUTO`` = 0 the replay switched weight
                   set at beat 11 (beat 13 at 2 cycles). With ``AUTO`` = 1 it
                   did the same, lacked ``out_last`` on beat 255, and 13 or
                   15 more beats followed with no replay expected.
``handshake`` 14   ``reg_ack 1 while reg_rst_n is low, reset 10000 ps after
                   the request of a read``. Every case from 10 ns on failed,
                   for the read and the write.
``handshake`` 15   ``write 0x00b with the fields 1800 ps after reg_req``, the
                   register unchanged. From 2.1 ns on, reads of ``THRESHOLD``
                   returned ``WEIGHT_TABLE0``.
``handshake`` 16   ``read 0x00a after a core reset 1 cycles into the write,
                   reg_ack 20.69 cycles after the fall: got 00000806``. Every
                   case up to 19 cycles read the reset value although
                   ``reg_ack`` rose after the fall.
=================  ==========================================================

Step 14 stops the handshake run after 40 errors, so steps 15 and 16 were
seen to fail on cases generated without the steps before them, with the
same step numbers.

Each repair has a bad case, a patch of the repaired RTL that undoes it
alone. Its target passes only if the first error of the step's run comes
from the new step, and all four run in CI. On each patched copy every
other run passed, and the failing run had errors in the new step only.

==============================  ==========================================
Target                          First error on the patched copy
==============================  ==========================================
``bench-last-beat-bad``         ``weights`` step 6, ``frame 63 or 64 beat
                                11: a mix``
``bench-port-reset-ack-bad``    ``handshake`` step 14, ``reg_ack 1 while
                                reg_rst_n is low``, 10 ns after a read
``bench-late-fields-bad``       ``handshake`` step 15, a write to
                                ``WEIGHT_TABLE0`` with the fields 2.1 ns
                                late left the register unchanged
``bench-core-reset-write-bad``  ``handshake`` step 16, ``WEIGHT_TABLE0``
                                read its reset value after a core reset 6
                                cycles into the write, with ``reg_ack``
                                15.1 cycles after the fall
==============================  ==========================================

The floor of the limit registers
--------------------------------

``SKEW_LIMIT`` and ``IDLE_LIMIT`` store 8 for a write below 8 and the value
written otherwise (Interface of the retry combiner, section Registers).
Step 1 of the skew run writes 3 and 0, then 7, 8, 9, 15 and 16 to each
limit and reads each back. The values of 9 to 15 differ from the floor only
in their low three bits, so they read back as written only if the
comparison with the floor takes every bit of the written value. Two bad
cases, each a patch of the RTL whose comparison leaves out bit 0 of one
limit, so that a write of 9 to 15 stores 8, run in CI. On each copy every
other run passed, and the skew run failed in step 1 only, on the reads of
9 and 15.

==============================  ==========================================
Target                          First error on the patched copy
==============================  ==========================================
``bench-idle-limit-bad``        ``skew`` step 1, ``read 0x009: got
                                00000008, expected 00000009``
``bench-skew-limit-bad``        ``skew`` step 1, ``read 0x008: got
                                00000008, expected 00000009``
==============================  ==========================================

Without these reads, the bench passed all eleven runs on both copies.

The repair made the register port slower. A ``COUNT`` read takes 90
``clk`` cycles from one request to the next, where it took 79, while a read
of ``ID`` still takes 79. Step 2 of the saturation run reads 60 counts while
``out_ready`` holds a replay at beat 20, and its fixed hold of 4,500 cycles
ended before the reads did. The hold now allows 120 cycles a read. The
patches of ``bench-held-request-bad`` and ``bench-acked-request-bad`` were
moved to the new text of the register access, with the same change, and
still fail first in steps 12 and 13.

The handshake run was repeated at ``PASSES`` = 3 and 4 once step 12 was
added, and again with step 13, on the RTL of that time.

Step 12 of the handshake run raises a request as ``reg_rst_n`` falls or
while it is low and keeps it high as the reset ends, first for a
``CAPTURE`` command, then for a write and a read of ``THRESHOLD``. The
port must take it as a new request, so the capture opens once with
``ERROR`` still 0, and the write and the read are done after the reset.
``make bench-held-request-bad`` patches a copy of the RTL so that the
register-port reset loads the core's acknowledge level from the
synchronized request. A request still high as the reset ends is then
acknowledged and never performed. The bench without step 12 passes all
eleven runs on that copy. The target passes only if the first error of the
handshake run comes from step 12, and it runs in CI. A second
copy, whose core side ignores a request that was high during the reset
until it falls, also passed every run without step 12 and stopped in step
12 with ``reg_ack`` stuck at 0.

Step 13 covers the third row of the table for a register-port reset
(Interface of the retry combiner, section Reset behaviour). The master raises a request and waits for
``reg_ack``, and then ``reg_rst_n`` is held low for six ``reg_clk`` edges
with the request still high. The port must take the request as new once the
reset ends, so ``reg_ack`` falls during the reset and rises once after it,
and the access is done a second time. This is checked for a ``CAPTURE``
command, whose second execution is refused and sets
``ERROR.CAPTURE_REFUSED``, and for a write and a read of ``FB_DROP_COUNT``.
For these two the bench sends three feedback beats while the reset is low.
No feedback wait is open, so the beats are dropped and counted. A second
write leaves the count at 0, and a second read returns 3 where the first
returned 2. ``make bench-acked-request-bad``, also in CI, patches a copy of
the RTL so that the core's acknowledge level is kept through a
register-port reset while the synchronized request stays high. Every other
run and steps 1 to 12 pass on that copy, and the handshake run fails first
in step 13 with ``ERROR`` read as 0 instead of 1. The write and the read
fail there too. The copy of ``bench-held-request-bad`` still fails first in
step 12.

The new runs found two faults of the weight unit, which have since been
fixed in the RTL.

* At ``PASSES`` = 5, ``fb_ready`` stayed low for 27 cycles for every feedback
  beat, against the 24 cycles that the interface allows (Interface of the
  retry combiner, section Feedback and weights), because the unit spent 5
  cycles on each pass of a beat. Seven runs failed on it.
* A beat taken one ``clk`` cycle before a commanded replay starts was still
  worked on after the replay had discarded the pending weights. Its writes
  landed in the pending set and became active at the next commit, although
  the track got no beat in that round. In step 5 of the weights run (lead -2,
  track 4) the frame after the next round showed the cut track with weight
  13 on every pass, for example position 0 as ``bf`` instead of ``98``. This
  failed at every ``PASSES``.

Earlier, the feedback run found ``FB_DROP_COUNT`` not cleared by a read, and
the handshake run a read returned as 0 in the first ``reg_clk`` cycle after a
register-port reset. Six other seeds of the random run also passed, and are
not kept.

Assertions
----------

The output buffer writes each slice's beats on that slice's own
``out_valid``, which is right only while the slices run in lockstep. An
assertion in ``src_top`` checks, while ``rst_n`` is high and the core is out
of reset, that every slice marks the same beats and the same last beat. It
held in all 11 bench runs and in gate-level simulation from random starts.
``make bench-lockstep-bad``, also in CI, patches a copy of the RTL so that
slice 5's ``out_valid`` reaches the top one cycle late, and passes only if
the bench fails on the assertion. In its first form the assertion waited for
the core reset alone, and the slice's gate-level runs from random starts
failed on it before the core reset had reached the slices.

The read pointer of the output buffer is kept once for each row of slices.
Two more assertions check, under the same guard, that the north copy is
one-hot and that both copies are equal. They held in all 11 bench runs.
``make bench-read-select-bad``, also in CI, lets the south copy leave reset
at entry 1 and passes only if the bench fails on the equality assertion.
Each bad-case target finds its assertion by its text in the patched copy,
so a failure on another line does not count.

Mutants
-------

In the whole sign-off run of the top on the RTL of commit 8d6ee47 the
mutants caught were 30 of 30, and 19 of 20 in control logic. The partial run
of 23 December 2026 (RTL of ``b6d9005``, the bench with the handshake
run's reset steps 7 to 11) gave the same: 30 of 30 and 19 of 20 at the
top, whose survivor is the detector line reset below, and 29 of 30 and 17
of 20 at the slice, with lines 100% and branches 97.7% (top) and 100%
(slice). The top's design, bench, coverage and mutants checks on
``b6d9005`` with step 12 of the handshake run, whose eleven runs then took
4.7 s of simulation, gave 30 of 30 and 19 of 20 with the same survivor, and lines 100% and branches 97.7%
(258 of 264). On the RTL of ``93a3e22`` with weights step 6 and
handshake steps 14 to 16, the top's design, bench, coverage and mutants
checks (7 min on four cores) gave 30 of 30 and 19 of 20 with the same
survivor, lines 100% (698 of 698) and branches 97.9% (274 of 280). The
slice's coverage and mutants were not run again with these steps. Earlier,
sign-off's mutant check was run on the RTL of the time at ``PASSES`` = 5, for the
draw that the configuration gives and for ``--seed 2``. The first row was
taken at ``PASSES`` = 4 with the races in place but without the tests below,
when the slice's configuration ran the workload alone.

=============================  ===========  ===========  ===========  ===========
Draw                           Top, all     Top,         Slice, all   Slice,
                                            control                   control
=============================  ===========  ===========  ===========  ===========
bar                            26 of 30     14 of 20     26 of 30     14 of 20
default, before the tests      26           17           24           11
default                        29           19           29           17
seed 2                         29           16           29           15
=============================  ===========  ===========  ===========  ===========

The top's figures were taken before the last two additions to the
saturation run, which can only catch more. Each survivor that the ports can
show was answered with a test:

* A slice's ``st_busy`` left out of the capture completion. A slice with a
  dead track writes its erasures for up to 256 cycles after the close. Run
  ``skew`` makes each slice in turn that last one and opens the next capture
  at the first ``STATUS`` read that shows completion.
* ``THRESHOLD`` latched in every cycle but the replay's first. Run
  ``erasure`` writes ``THRESHOLD`` and ``PASS_MASK`` during a replay.
* A collapse line cleared in every cycle. Only slice 5 saw a collapse, and
  the spreading data now has one in every slice.
* A revert lost on one track. The replay race in run ``weights`` cuts a round
  that holds beats for all four tracks of a slice, in every slice.
* A count's bit 8, a count latched in every cycle but the last, and an
  amplitude bit of one stored pass. Run ``saturation`` reads counts of every
  slice, keeps most counts above 256 at ``PASSES`` = 5, and reads counts while
  a replay is held, and run ``erasure`` replays each pass alone at a collapse
  threshold of 1.
* The register-port reset held off in the core's synchronizer (an earlier
  draw's survivor). Steps 8 and 11 of run ``handshake`` now show it: a
  patched copy of the RTL whose ``access_rst_n`` is held at 1 failed on
  both.

These survive, and we found no way to show them at the ports:

* The store macro's enable or clock gate held on. While the pipeline is
  frozen the macro reads the same word again, and a pass outside the replay
  is never used.
* A lost reset of the detector's and locator's lines, of their flag
  registers and of the combiner's valid. Every replay pushes zero beats
  through these lines before the first window is read, so their contents at a
  reset never reach the ports. Run ``reset_replay`` resets the core for four
  cycles while the lines are full of marks, and replays at thresholds of 1.
* The valid bit of the disagreement flags held at 1, at the combiner or at a
  counter. Counting starts at the first position and the counts latch at the
  last, so flags outside the segment are never counted.
* The capture's pass latched in every cycle but the opening one. The top
  changes ``ctl_pass`` only together with ``ctl_capture``, so the pass is the
  same one cycle later.
* The capture's blanking cut from 15 cycles to 7. The blanking has that much
  margin.

At ``PASSES`` = 4 on the RTL before the two fixes, line coverage was 629 of
629 and branch coverage 240 of 246 (97.6%), against bars of 90%. The branches left are the scan bypass of
the reset synchronizers, two saturation limits of idle and skew counters, and
a capture accepted in the cycle in which a replay starts. The bench cannot
place that cycle from the ports with an outcome that the model knows, since
the capture is refused if it comes one cycle later.

What is not covered
-------------------

* Scan mode and the chains. ``scan_en`` and ``scan_mode`` are held at 0, and
  the scan shift simulation is a separate script.
* Metastability. The synchronizers are simulated as plain registers, and each
  run has one fixed phase of ``reg_clk`` against ``clk``.
* A write to ``SKEW_LIMIT`` or ``IDLE_LIMIT`` while a capture is open.
* The saturation of ``FB_DROP_COUNT`` at 65,535 and the wrap of
  ``REPLAY_COUNT``, which need too many beats or replays.
* Completion of a capture is checked through ``STATUS`` reads, about 70
  ``clk`` cycles apart, so the 300-cycle bound is checked to that step.
* Mutants and coverage at ``PASSES`` = 3 and 4 on the current RTL.
