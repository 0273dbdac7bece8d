Protocol models
===============

The block's control protocol ties together five parties. Firmware issues
commands through the four-phase register port. The pass sequencer opens and
closes captures and starts replays. The store holds each pass as empty,
capturing (open or completing) or valid. The weight unit waits for feedback
after a replay, turns each beat into pending weights and commits them. The
decoder takes the replay beats and returns one feedback round per frame. The
rules are those of the interface document (Captures, Replays, Feedback and
weights, Register port, Reset behaviour, Where requests meet) and the slice
contract of the specification (Slice interface).

We check these rules with two Murphi models before the sequencer's RTL is
written. ``src_protocol.m`` has the parties as message-passing agents, and
``src_weight_pipe.m`` has the weight unit's pipeline cycle by cycle, because
that pipeline reads the sequencer's state and writes weights into the slices
several cycles later. Both are in ``model/murphi`` and run with rumur.

Running the models
------------------

``make model`` generates each verifier with rumur (2 threads), compiles it
with ``cc -O2 -mcx16`` and runs it with a limit of 300 s. A model fails the
target when it finds an error, misses a ``cover`` property, or runs out of
time. The target installs the ``rumur`` package when it is missing. Output
goes to ``build/murphi``.

``make model-wrong`` patches one constant of a model into a copy under
``build/murphi/wrong``, and expects the named property to fail. Each wrong
rule undoes one of the decisions below or one rule of the interface.

================  ===========================  ===============================
Model             Wrong rule                   Property that fails
================  ===========================  ===============================
src_protocol      core side of the handshake   register command executed twice
                  on ``rst_n``
src_protocol      replay not held while        replay starts before the
                  weights apply                weights of complete feedback
                                               apply
src_protocol      capture into a pass the      replay reads only completed
                  replay reads                 captures
src_protocol      beat in work survives a      no stale weight pending or
                  replay start                 active
src_protocol      decoder rounds out of order  feedback is used only against
                                               its own counts
src_weight_pipe   pass checked at issue only   stale weight written into a
                                               pass opened for capture
src_weight_pipe   commit when the last read    commit before the last weight
                  issues                       write
src_weight_pipe   write stage open after the   weight written after commit or
                  round ends                   revert
src_weight_pipe   ``wt_we`` wins over          stale weight written into a
                  ``ctl_capture``              pass opened for capture
================  ===========================  ===============================

================  ==============================  =========  ========  ======
Model             Size                            States     Run time  Result
================  ==============================  =========  ========  ======
src_protocol      2 passes, 2 tracks, 2 beats       155,915  2 s       pass
src_weight_pipe   2 passes, 2 tracks                 28,033  2 s       pass
src_protocol      3 passes, 2 tracks, 2 beats     1,819,071  36 s      pass
src_weight_pipe   3 passes, 2 tracks                126,847  11 s      pass
================  ==============================  =========  ========  ======

Two passes is the smallest size at which a replay and a capture meet on
different passes, so ``make model`` runs that size. The three-pass runs were
made once by setting ``PASSES`` and are not part of the target.

Protocol model
--------------

Every state variable that has no meaning in the current state is undefined
(the command of an idle register port, a feedback beat that is not on the
link, the mask of a replay that is not running), which keeps the state count
down.

=================  ==========================================================
Party              Modelled as
=================  ==========================================================
firmware           one request at a time: capture into either pass, close,
                   replay, ``AUTO`` on and off
register port      ``reg_req`` and the core's ``reg_ack``, each crossing
                   through its synchronizer as a separate step
sequencer, store   pass states, the running replay and its mask, a held
                   replay, and one bit a pass for "opened for capture since
                   the replay started"
weight unit        waiting, working on one beat, applying; pending and active
                   weight of every pass and track
decoder            takes beats one at a time, queues one feedback round per
                   whole frame, drives one beat a track with ``last`` on the
                   final one
core reset         asserted and released at any step
=================  ==========================================================

Weights are tags rather than values: unity, a weight computed from matching
counts and feedback, or a stale one. Ghost bits on the feedback beats and
on the passes record which replay a beat belongs to and whether a pass still
holds what the latched counts were computed from.

=========================================================  ===================
Property                                                   Kind
=========================================================  ===================
replay reads only completed captures                       invariant
pass opened for capture holds unity weights                invariant
no stale weight pending or active                          invariant
feedback is used only against its own counts               invariant
replay starts before the weights of complete feedback      assertion at
apply                                                      replay start
weights change in the middle of a replay                   assertion at commit
register command executed twice, acknowledge without       assertions in the
exactly one execution                                      handshake
idle is reachable from every state                         liveness
=========================================================  ===================

Seven ``cover`` properties make sure that the run reaches the collisions
themselves: a replay during a capture, a capture while a beat is being
worked on, a beat dropped during the next replay, a beat held by a core
reset, a replay held while weights apply, and a core reset with a request
pending and with one acknowledged.

Weight pipeline model
---------------------

One rule fires for each ``clk`` edge, with the inputs of that cycle chosen
freely: a feedback beat for either track with or without ``last``, a capture
into either pass or a replay command, and the end of the replay or capture.
A replay lasts at least 6 edges, enough to drain the pipeline. A real replay
takes 256 cycles or more. ``AUTO`` is set in the start state, and both
start states are checked.

===================  ========================================================
Register             Holds
===================  ========================================================
issue                ``st_sel`` of one pass of the beat, one pass a cycle,
                     skipped when the pass is outside the completed replay or
                     opened since it started
select station       ``st_sel`` at the slice pins
slice count          ``st_data`` at the slice pins, one cycle after ``st_sel``
count station        the count back at the weight unit
write                ``wt_we``, ``wt_sel``, ``wt_data``
write station        ``wt_we`` at the slice pins
commit, revert       ``wt_commit`` and ``wt_revert`` and their stations
capture, replay      ``ctl_capture`` and ``ctl_replay`` and their stations
===================  ========================================================

``fb_ready`` is low while a beat is being issued, which is the only stall
that the interface states. The slice's rule that ``ctl_capture`` wins over a
``wt_we`` to the same pass in the same cycle is the only priority. The
checks sit at the slice pins: a write never reaches a pass whose capture has
reached the slice since the replay started, no write arrives after the
round's commit or revert, the commit arrives after the last write, and
``ctl_replay`` never arrives while a completed round's commit is still on its
way. Five ``cover`` properties make sure that a capture lands at every
point of a count read, including the same cycle as the write at the pins.

Decisions
---------

Each decision below was forced by writing or running the models. Those
marked as findings are gaps in the interface document, with the rule that we
propose for it.

Feedback rounds carry no replay identity (finding)
    A round for replay A that is still arriving when replay B completes is
    taken as B's feedback, and the weights mix A's flipped-bit counts with
    B's disagreement counts. The trace that the model finds is short: replay
    A completes, firmware commands replay B before A's round, B completes, and
    A's first beat arrives in B's wait. The interface says only that beats
    arriving during the next replay are dropped. We propose an integration
    rule: the decoder finishes the round of one frame before it takes beat
    255 of the next frame, holding ``out_ready`` low on that beat if it
    must. The rule also holds across a core reset, since beats arriving
    before the next replay completes are dropped. The model keeps it as the
    constant ``DECODER_IN_ORDER``.

The pass is checked again at the write stage (finding)
    With only the stated rules, the issue stage decides which passes a beat
    updates. A capture that opens after a count read was issued, but before
    its write reaches the slice, lets a weight computed from the old
    contents land after the capture reset the pass to unity. In the trace
    that the pipeline model finds, the capture comes three edges after the
    beat. We decided
    that the write stage checks the pass again against the sequencer's
    opened bits, as they are registered. A write that passed the check one
    edge before the capture then reaches the slice pins in the same cycle as
    ``ctl_capture``, which wins. This holds only while ``ctl_capture`` and
    ``wt_we`` pass through the same number of register stages between the
    top's units and the slice pins, which the specification should state.

A replay start ends the round in flight
    A replay commanded while the block waits for feedback discards the
    pending weights, and the beat being worked on must not write after
    that. We decided that the write stage passes a count only while the
    block waits for feedback or applies weights, so ``wt_revert`` follows
    the last write that got through, and writes still in the pipeline are
    dropped. This relies on a replay lasting longer than the pipeline.
    Without it the protocol model finds a stale pending weight, which the
    next commit would make active on a track that got no beat.

The commit follows the last write
    ``wt_commit`` is issued once the last count read of the round has
    reached the write stage, so it follows the last ``wt_we`` through the
    same station. ``STATUS.WEIGHTS_BUSY`` is 1 from the beat with ``last``
    until that cycle.

A replay commanded in the commit cycle (finding)
    The interface holds a replay commanded while the weights are being
    applied, but does not say what happens to one commanded in the cycle in
    which they apply. If it were held, nothing would release it. We decided
    that the commit cycle counts as applied, so that replay starts at once.
    ``wt_commit`` and ``ctl_replay`` then reach the slice in the same cycle,
    and the slice must apply the commit first. The combiner reads the
    weights several cycles after ``ctl_replay``, so this costs nothing.

A held replay and ``AUTO`` (finding)
    When a replay is held and ``CONTROL.AUTO`` is 1, the interface could be
    read as starting two replays. We decided that exactly one replay starts
    when the weights apply, ``STATUS.REPLAY_PENDING`` clears, and nothing is
    refused.

A capture and a replay start in one cycle
    The sequencer handles the capture first, so the replay leaves the new
    capture's pass out. The capture is checked against the replay that was
    running before that cycle.

The handshake outlives a core reset
    With the core side of the handshake reset by ``rst_n``, a core reset
    between the core's access and the master's release makes the core take
    the still-high request as new, and the command runs twice. The model
    keeps the core side on ``reg_rst_n`` and holds the access while the core
    is in reset, and then every command runs exactly once.

Counts latch when the replay completes
    The model latches the counts as beat 255 moves, while the RTL latches
    them when the last position has been combined. Nothing can change them
    between the two, and a core reset in between clears them either way.

Counterexamples and bench cases
-------------------------------

Every counterexample becomes a testbench case. The first two were found
with the rules as first written. The others come from the wrong rules of
``make model-wrong``.

=================================  ==========================================
Bench case                         What it does and checks
=================================  ==========================================
``fb_round_spans_next_replay``     Replay A, then replay B commanded before
                                   A's round; A's round arrives during B and
                                   ends before B's beat 255 is taken. Every
                                   beat of A is dropped and counted, and the
                                   weights after B's round come from B's
                                   counts only.
``capture_during_weight_write``    A feedback round in which a capture into a
                                   pass of the replay opens, swept over every
                                   cycle from the beat to the commit.
                                   ``WEIGHT`` of that pass reads 8 on every
                                   track after the commit.
``replay_during_weight_write``     A replay commanded in each cycle while a
                                   beat is being worked on. After the next
                                   round, a track without a beat keeps the
                                   weights it had before the cut round.
``replay_commanded_at_commit``     A replay commanded in each cycle from the
                                   beat with ``last`` to 3 cycles after the
                                   commit, with ``AUTO`` 0 and 1. Exactly one
                                   replay starts, and it uses the new
                                   weights.
``commit_after_last_write``        A round whose last beat updates every
                                   pass. The weight of the last pass applies
                                   in the next replay.
``core_reset_each_handshake``      A core reset in each phase of the
                                   handshake with a ``COMMAND`` write; the
                                   command runs exactly once.
``capture_into_replayed_pass``     A capture into a pass that the running
                                   replay reads is refused, and the replay's
                                   256 beats match the reference model.
=================================  ==========================================

What the models leave out
-------------------------

* The register-port reset. It abandons the access in flight by design, so
  exactly-once is not a property there.
* Writes to ``PASS_MASK`` and ``THRESHOLD``, which are read only when a
  replay starts, and register reads. ``PASS_MASK`` stays all ones.
* Error bits. A refused command leaves the state as it was.
* Detector beats, the skew and idle limits, and short tracks. A capture
  closes by command or by one free step that stands for either limit.
* The datapath. Weights and counts are tags, not values, and a feedback
  round has one beat a track in order, never two beats for one track.
* The output buffer and ``ctl_adv``. A stalled decoder appears only as
  beats that take longer to move.
* In the pipeline model, the core reset and more than one slice. Every
  station is one register deep. The 40-cycle replay start
  latency is not checked.
