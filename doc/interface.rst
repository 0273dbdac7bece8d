Interface of the retry combiner
===============================

This document describes everything the block shows at its ports and
registers. A testbench and a reference model can be written from it alone.
Internal structure is in the specification.

All ports of ``src_top`` are listed below. Clocks are ``clk`` (core, period
888.8 ps) and ``reg_clk`` (register port, 10 ns), asynchronous to each other.
Both run at these periods, and the register port's timing and the reset hold
times below are given for them. ``reg_clk`` may stop while ``reg_req`` and
``reg_ack`` are both 0. Every data port except the register port and the
resets is sampled or driven on the rising edge of ``clk``.

Ports
-----

=============  ====  =====  =================================================
Port           Dir   Width  Meaning
=============  ====  =====  =================================================
``clk``        in    1      core clock
``rst_n``      in    1      core reset, active low, asynchronous assertion
``det_valid``  in    32     one valid per track
``det_data``   in    512    two symbols per track per cycle
``out_valid``  out   1      decoder stream valid
``out_ready``  in    1      decoder stream ready
``out_last``   out   1      marks beat 255 of a replay
``out_data``   out   512    two output symbols per track per beat
``fb_valid``   in    1      feedback valid
``fb_ready``   out   1      feedback ready
``fb_data``    in    16     feedback beat
``reg_clk``    in    1      register port clock
``reg_rst_n``  in    1      register port reset, active low, asynchronous
``reg_req``    in    1      four-phase request
``reg_we``     in    1      write when 1, read when 0
``reg_addr``   in    10     word address
``reg_wdata``  in    32     write data
``reg_ack``    out   1      four-phase acknowledge
``reg_rdata``  out   32     read data, valid while ``reg_ack`` is high
``scan_en``    in    1      scan shift enable, 0 in functional mode
``scan_mode``  in    1      scan mode, 0 in functional mode
``scan_in``    in    18     scan chain inputs
``scan_out``   out   18     scan chain outputs
=============  ====  =====  =================================================

In functional mode ``scan_en`` and ``scan_mode`` are held at 0 and
``scan_in`` is ignored. Both resets must be held low for at least four cycles
of their own clock while that clock runs.

Data formats
------------

A detector symbol is 8 bits, ``{amp[1:0], llr[5:0]}``. The LLR is two's
complement (-32 to +31). ``amp`` is the amplitude class, 0 to 3, where 0 means
the amplitude has collapsed. Track ``t`` (0 to 31) delivers two positions a
beat on ``det_data[16t+15:16t]``: the earlier position ``2b`` in the low byte
and position ``2b+1`` in the high byte of beat ``b``. A segment is 512
positions a track, so 256 beats.

An output symbol is 8 bits, ``{erase, llr[6:0]}``, with the combined LLR in
two's complement (-63 to +63). Beat ``b`` of a replay carries positions ``2b``
and ``2b+1`` of every track, position ``2b+p`` of track ``t`` on
``out_data[16t+8p+7:16t+8p]``.

A feedback beat is ``{last, track[4:0], count[9:0]}`` on ``fb_data[15]``,
``fb_data[14:10]`` and ``fb_data[9:0]``. ``count`` is the number of bits of
the track that the decoder flipped. ``last`` marks the final beat of a round.

Detector input
--------------

A beat of track ``t`` is taken at every ``clk`` edge where ``det_valid[t]``
is 1 and a capture is open. There is no ready, so the block never stalls the
detectors. Beats outside an open capture, and all beats while the core is in
reset, are ignored.

Captures
--------

A capture stores one segment, 256 beats of every track, into one pass ``p``
(0 to ``PASSES``-1). It is opened by a ``CAPTURE`` command. Every beat that
reaches the pins after ``reg_ack`` has risen for that command is captured;
beats before it may or may not be.

The beats of each track are counted from 0 in order of arrival, separately
for each track, so tracks may start at different times (skew). Beat ``i`` of
track ``t`` is stored at beat index ``i`` of track ``t`` in the pass. Beats
past 256 of a track are dropped.

A capture closes at the first of these events:

* The skew limit. Let the cycle in which the first track of the block
  delivers its 256th beat at the pins be ``c0``. Beats that arrive at the pins
  up to and including cycle ``c0 + SKEW_LIMIT`` are captured, and later beats
  are dropped.
* The idle limit. After the first beat of the capture, if ``IDLE_LIMIT``
  consecutive cycles pass at the pins without any ``det_valid`` bit set, the
  capture closes and later beats are dropped.
* A ``CLOSE`` command. Beats that reach the pins after ``reg_ack`` has risen
  for the command are dropped; beats before it may or may not be captured.

When a capture closes, every position that was not delivered is stored as an
erasure symbol, amplitude class 0 and LLR 0. A track that delivered fewer than
256 beats is short, and its bit is set in ``SHORT_TRACKS``. A track that
delivered nothing is short with all positions stored as 0.

A capture completes a bounded time after it closes (at most 300 cycles). The
pass is then valid and can be replayed. Until then ``STATUS.CAPTURING`` is 1.
A capture into pass ``p`` also resets the weights of pass ``p`` to unity (8)
for all 32 tracks, at the moment the capture opens (see Feedback and
weights). A second capture into a pass replaces all of its old contents.

Replays
-------

A replay reads every valid pass selected by ``PASS_MASK`` in parallel and
sends 256 beats to the decoder. The passes that a replay uses are fixed when
it starts: ``PASS_MASK`` and ``STATUS.PASS_VALID`` at that moment, with the
pass of an open capture left out. That set is shown in
``STATUS.REPLAY_MASK``. ``THRESHOLD`` is also read when the replay starts.
Writes to ``PASS_MASK`` or ``THRESHOLD`` during a replay apply from the next
replay.

For each track ``t`` and position ``n`` (0 to 511) the block computes the
following, with ``P`` the passes of the replay, ``llr[p]`` and ``amp[p]`` the
stored symbol of pass ``p``, and ``w[p]`` the active weight of pass ``p`` on
track ``t``.

Combined LLR
    ``S = sum over p in P of w[p] * llr[p]``, in full precision.
    The output LLR is ``S >>> 3`` (arithmetic shift, rounding towards minus
    infinity), clamped to -63 and +63.

Sign
    The sign of a value is positive above 0, negative below 0, and none at 0.

Disagreement
    Position ``n`` disagrees when at least one pass in ``P`` has a positive
    LLR and at least one has a negative LLR. An LLR of 0 has no sign and
    never disagrees.

Collapse
    Position ``n`` has collapsed when every pass in ``P`` has ``amp`` 0.

Window counts
    ``D(n)`` is the number of disagreeing positions and ``A(n)`` the number
    of collapsed positions among ``n-8`` to ``n+7`` that lie within 0 to 511.
    Positions outside the segment never count, so nothing carries over from
    one replay to the next.

Region
    ``R(n)`` is 1 when ``DISAGREE_THRESHOLD`` is not 0 and
    ``D(n) >= DISAGREE_THRESHOLD``, or ``COLLAPSE_THRESHOLD`` is not 0 and
    ``A(n) >= COLLAPSE_THRESHOLD``.

Widened flag
    ``F(n)`` is 1 when ``R(m)`` is 1 for some ``m`` in ``n-7`` to ``n+8``
    within 0 to 511. In other words a flagged window erases all 16 positions
    it covers.

Erasure
    The output ``erase`` bit of track ``t`` at position ``n`` is
    ``F[t-1](n) | F[t](n) | F[t+1](n)``, where ``F[-1]`` and ``F[32]`` are 0.
    Spreading crosses slice boundaries like any other track pair.

The output LLR is sent whether or not the position is erased.

Disagreement counts
    For each track ``t`` and pass ``p`` in ``P``, ``C[t][p]`` counts the
    positions where ``llr[p]`` has a sign, ``S`` has a sign, and the two
    differ. A sum of 0 agrees with every pass. Counts of passes outside ``P``
    are 0. The counts are latched when the replay's last position has been
    combined and stay readable until the next replay latches new ones.

A replay whose set ``P`` is empty is refused (``ERROR.REPLAY_REFUSED``).

Decoder stream
--------------

A beat moves when ``out_valid`` and ``out_ready`` are both 1 at a ``clk``
edge. While ``out_valid`` is 1 and ``out_ready`` is 0, ``out_valid``,
``out_last`` and ``out_data`` hold. The decoder may hold ``out_ready`` low for
any number of cycles, at any beat, and no beat is lost or repeated.
``out_last`` is 1 on beat 255 of a replay and 0 on every other beat. While
``out_valid`` is 0, ``out_data`` and ``out_last`` have no meaning.

With ``out_ready`` held at 1, the 256 beats of a replay leave on 256
consecutive cycles. The first beat of a commanded replay is on ``out_valid``
no later than 40 cycles after the first ``clk`` edge at which ``reg_req`` of
the command is high, when the command is accepted at once. Of those, the
path from the store's read address to the output port is at most 28 cycles;
the rest is the request synchronizer, the wait for the register fields (see
Register port) and the sequencer.

A replay is complete when its beat 255 has moved. A core reset during a
replay discards the rest of it, and no further beat of that replay appears:
the decoder sees a frame without ``out_last``. The decoder's stream input
should be reset with the core.

Feedback and weights
--------------------

A feedback beat moves when ``fb_valid`` and ``fb_ready`` are both 1 at a
``clk`` edge. ``fb_ready`` is 0 during a core reset and may be 0 for up to 24
cycles while the weight unit works on a beat. Otherwise ``fb_ready`` is 1:
beats that are not expected are accepted and dropped, so the link never
hangs. The decoder may lower ``fb_valid`` before the beat has moved.

After a replay completes, the block waits for feedback (``STATUS.FB_WAIT``).
While it waits, each beat updates the weights of its track. At any other time
a beat is dropped and counted in ``FB_DROP_COUNT``, and ``ERROR.FB_DROPPED``
is set. The wait ends when the beat with ``last`` = 1 has been taken, or when
a replay or a core reset starts.

For a beat ``{last, t, f}`` taken while waiting, each pass ``p`` of the
completed replay gets a new weight
``w = WEIGHT_TABLE[4 * class(f) + class(C[t][p])]``, where ``class(x)`` is 0
for ``x`` < 4, 1 for ``x`` < 16, 2 for ``x`` < 64 and 3 otherwise. A pass that
has been opened for capture since the replay started keeps unity and gets no
new weight. Passes outside the replay and tracks without a beat keep their
weights. A later beat for the same track replaces the earlier result.

A feedback beat carries no replay identity. The decoder must therefore
finish the feedback of one frame before it takes beat 255 of the next frame,
or the late beats are taken as feedback for the newer replay.

New weights are pending until the beat with ``last`` = 1 has been handled.
They then all apply together, from the next replay on, and never in the middle
of a replay. If the wait ends any other way, the pending weights are
discarded. After a core reset every weight is 8 (unity).

With ``CONTROL.AUTO`` = 1, the block starts a replay by itself once the new
weights apply. A replay commanded while the weights are being applied is held
until they apply (``STATUS.REPLAY_PENDING``), so every replay after complete
feedback uses the weights that this feedback produced. A replay commanded
while the block is still waiting for beats ends the wait, discards the pending
weights and starts at once. A replay commanded in the cycle in which the new
weights apply starts at once with them. When a commanded replay is pending
and ``CONTROL.AUTO`` is 1, exactly one replay starts once the weights apply,
and nothing is refused.

With five passes, the first beat of an automatic or held replay leaves at
most 45 cycles after the beat with ``last`` = 1 is taken, with one
``WEIGHT`` or ``COUNT`` read served first. Such a replay starts one cycle
after ``STATUS.WEIGHTS_BUSY`` falls, so a ``STATUS`` read in that cycle shows
neither ``WEIGHTS_BUSY`` nor ``REPLAYING``. A held replay still shows
``REPLAY_PENDING`` there.

Register port
-------------

The port uses a four-phase handshake in the ``reg_clk`` domain:

1. The master sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until ``reg_ack`` rises.
2. The block performs the access exactly once and raises ``reg_ack``. For a
   read, ``reg_rdata`` is valid from the ``reg_clk`` edge at which ``reg_ack``
   rises until ``reg_ack`` falls.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The master may start the next request once
   it has seen ``reg_ack`` low.

``reg_we``, ``reg_addr`` and ``reg_wdata`` may be launched from the same
``reg_clk`` edge as ``reg_req`` or earlier, and may settle up to 5 ns after
their launching edge. The access itself happens in the core clock domain
eight ``clk`` cycles after the request, once the fields have settled. A read
returns the register as it is at that moment. An access takes about 6
``reg_clk`` cycles from ``reg_req`` rising to ``reg_ack`` falling after
``reg_req`` falls.

Reset behaviour
---------------

Core reset (``rst_n`` low)
    Stops any capture or replay, marks every pass empty, clears the output
    stream (``out_valid`` 0), holds ``fb_ready`` at 0, ignores
    ``det_valid``, ends any feedback wait and returns every register of the
    core to its reset value and every weight to 8. ``out_valid`` and
    ``fb_ready`` are 0 from the third ``clk`` edge after ``rst_n`` falls, and
    ``fb_ready`` is 1 again from the third ``clk`` edge after ``rst_n``
    rises. The register port keeps its handshake state: a request made
    before or during the core reset that the core has not yet performed is
    carried out after the core reset ends, exactly once, and then
    acknowledged. A request that was acknowledged before the reset is not
    repeated. A write that the core performed before the reset but whose
    ``reg_ack`` had not risen when ``rst_n`` fell is performed again once the
    reset ends, ahead of any later access, and its ``reg_ack`` may rise
    during the reset. Where ``reg_ack`` rises between one ``clk`` cycle
    before and two ``clk`` cycles after the fall of ``rst_n``, the write may
    be repeated or not. A read performed before the reset returns the value
    that it read then.

Register port reset (``reg_rst_n`` low)
    Abandons the handshake in flight: ``reg_ack`` falls with ``reg_rst_n``,
    through gates with no register between them, and stays 0 during the
    reset, and requests are not accepted. An access that the core had already
    performed stays done; one that it had not started is not performed. The
    core carries on unaffected: captures, replays, feedback and the registers
    keep their state. After the reset ends, a ``reg_req`` that is high is taken
    as a new request.

The phase of the handshake in which ``reg_rst_n`` falls decides whether a
write in flight is performed:

==================================================  ==========================
Handshake when ``reg_rst_n`` falls                  Write
==================================================  ==========================
``reg_req`` rises as the reset falls                performed or not
``reg_req`` high, ``reg_ack`` not yet high          performed or not
``reg_ack`` high, ``reg_req`` still high            performed
``reg_req`` low, ``reg_ack`` still high             performed
handshake complete                                  performed
==================================================  ==========================

In the first two rows the core may or may not have performed the access
before the reset reaches it, so both outcomes are correct and a testbench
must accept either. Neither row's write is acknowledged. The master must
lower ``reg_req`` before the reset ends, or the request is taken as new.

An access in the first cycle after either reset ends is handled normally.
The two resets act independently, so with both low each has its own
effect above. The core reset returns the registers to their reset values and
holds the access off, and the register-port reset abandons the handshake. A
request made while both are low is therefore performed only if ``reg_req``
is still high when ``reg_rst_n`` ends, and then once, after ``rst_n`` has
also ended.

The testbench (the ``+test=`` runs of the top's design file) drives each
reset alone and both together, in the middle of traffic and with an access in
the first cycle after the reset ends. Steps are numbered as in the generated
cases list:

=====================================================  ======================================
Case                                                   Bench run, step
=====================================================  ======================================
core reset during a replay                             ``reset_replay`` 1, 3; ``handshake`` 6
core reset in the middle of a capture                  ``reset_replay`` 4
core reset with marks in the detector lines            ``reset_replay`` 5
core reset in a feedback round                         ``feedback`` 7
core reset with a request in each handshake phase      ``handshake`` 3
read in the first cycle after a core reset             ``handshake`` 2 (its end), 3, 6;
                                                       ``reset_replay`` 4
write in the first cycle after a core reset            ``handshake`` 7, 9, 10
register-port reset during a replay                    ``handshake`` 4
register-port reset with a write of the value held     ``handshake`` 4, 5
register-port reset in each phase of a write           ``handshake`` 8
read in the first cycle after a register-port reset    ``handshake`` 4, 5
write in the first cycle after a register-port reset   ``handshake`` 8, 9, 11
both resets with a write in flight, released together  ``handshake`` 9
the same, ``reg_rst_n`` released first                 ``handshake`` 10
the same, ``rst_n`` released first                     ``handshake`` 11
request still high as a register-port reset ends       ``handshake`` 12
the same, acknowledged before the reset falls          ``handshake`` 13
register-port reset at every ns of a read or a write   ``handshake`` 14
core reset at every cycle of a write                   ``handshake`` 16
=====================================================  ======================================

During most core resets of the bench, ``det_valid`` and ``fb_valid`` carry
random values. In ``handshake`` step 8 the reset of the second row of the write
table falls half a ``reg_clk`` period after the request, and the bench accepts
either outcome there. As built, the write is performed. In ``handshake``
step 12 the master raises the request as ``reg_rst_n`` falls or while it is
low, and keeps it high as the reset ends. The bench checks that ``reg_ack``
stays 0 during the reset and that the access is performed once after it.
In step 13 the reset falls after ``reg_ack`` has risen, with ``reg_req``
still high, and the request stays high through the reset. The bench checks
that ``reg_ack`` falls during the reset and rises once after it, and that
the access is performed a second time. In every other register-port reset
the master lowers ``reg_req`` while the reset is low.

Registers
---------

Addresses are word addresses. Reads of unlisted addresses return 0, and
writes to them or to read-only fields are ignored. Fields not listed read 0.

=======  =================  ====  ==========  =====================================
Address  Name               Type  Reset       Fields
=======  =================  ====  ==========  =====================================
0x000    ID                 RO    see text    [31:16] 0x5352, [15:8] 0x01, [7:0] PASSES
0x001    CONTROL            RW    0           [0] AUTO
0x002    COMMAND            WO    \-          [0] CAPTURE, [1] REPLAY, [2] CLOSE,
                                              [6:4] CAPTURE_PASS
0x003    PASS_MASK          RW    all ones    [PASSES-1:0] passes used by a replay
0x004    STATUS             RO    0           see below
0x005    ERROR              W1C   0           see below
0x006    FB_DROP_COUNT      RC    0           [15:0] dropped feedback beats,
                                              saturating; any read or write
                                              clears it after the access
0x007    SHORT_TRACKS       RO    0           [31:0] short tracks of the last
                                              completed capture
0x008    SKEW_LIMIT         RW    64          [11:0] cycles, at least 8
0x009    IDLE_LIMIT         RW    1024        [15:0] cycles, at least 8
0x00A    THRESHOLD          RW    0x0806      [4:0] DISAGREE_THRESHOLD,
                                              [12:8] COLLAPSE_THRESHOLD
0x00B    WEIGHT_TABLE0      RW    0x46788888  entries 0 to 7, entry k in [4k+3:4k]
0x00C    WEIGHT_TABLE1      RW    0x02582468  entries 8 to 15, entry 8+k in [4k+3:4k]
0x00D    REPLAY_COUNT       RO    0           [15:0] completed replays, wrapping
0x100    WEIGHT             RO    8           0x100 + 8t + p: active weight of
                                              track t, pass p, in [3:0]
0x200    COUNT              RO    0           0x200 + 8t + p: latched count
                                              C[t][p], in [9:0]
=======  =================  ====  ==========  =====================================

``WEIGHT`` and ``COUNT`` exist for ``t`` 0 to 31 and ``p`` below ``PASSES``.

A write to ``SKEW_LIMIT`` or ``IDLE_LIMIT`` below 8 stores 8. The limits are
read when they are needed, so a write during a capture applies at once.
``WEIGHT_TABLE`` is read as each feedback beat is handled. ``COMMAND`` reads
as 0.

STATUS fields:

=======  ==============  ==================================================
Bits     Field           Meaning
=======  ==============  ==================================================
[4:0]    PASS_VALID      pass holds a completed capture
[8]      CAPTURING       a capture is open or completing
[11:9]   CAPTURE_PASS    pass of the current or last capture
[12]     REPLAYING       a replay has started and not completed
[13]     FB_WAIT         waiting for feedback
[14]     WEIGHTS_BUSY    new weights are being applied
[15]     REPLAY_PENDING  a commanded replay waits for the new weights
[20:16]  REPLAY_MASK     passes of the current or last replay
=======  ==============  ==================================================

ERROR fields, each set by the event and cleared by writing 1:

=====  ===============  ====================================================
Bit    Field            Set when
=====  ===============  ====================================================
[0]    CAPTURE_REFUSED  a capture names a pass of ``PASSES`` or above, a pass
                        that the running replay reads, or comes while another
                        capture is open or completing
[1]    REPLAY_REFUSED   a replay (commanded or automatic) finds no pass to
                        use, or is commanded while a replay runs or is pending
[2]    COMMAND_INVALID  a write to ``COMMAND`` sets more than one of bits 0 to
                        2, or ``CLOSE`` comes with no open capture
[3]    FB_DROPPED       a feedback beat was dropped
=====  ===============  ====================================================

A refused or invalid command changes nothing else. An error event in the
same cycle as the write that clears its bit leaves the bit set. A beat dropped
in the cycle of an access to ``FB_DROP_COUNT`` is counted after the clear.

``STATUS.REPLAYING`` falls one cycle after beat 255 has moved, so a
``REPLAY`` command executed in exactly that cycle is refused, as is a
``CAPTURE`` into one of the replay's passes. A feedback beat taken while the
block waits for feedback, in the cycle in which a commanded replay starts, is
discarded and not counted as dropped.

Where requests meet
-------------------

The places where two requests can meet on one pass, register or link are
listed here, each with its outcome and the bench run and step that drives
it. Where the order is left free, either outcome is correct, and a testbench
must accept both.

Capture into a pass that a replay reads
    Refused with ``ERROR.CAPTURE_REFUSED``, and the replay is unaffected
    (``capture_replay`` 1).

Capture into a pass outside the running replay
    Goes ahead in parallel (``capture_replay`` 3).

Capture while another capture is open or completing
    Refused with ``ERROR.CAPTURE_REFUSED`` (``capture_replay`` 5).

Replay while a capture is open or completing
    The replay leaves the pass being captured out and uses the other valid
    passes selected by ``PASS_MASK``, automatic replays too
    (``capture_replay`` 5, 6). A capture accepted in the cycle in which an
    automatic or held replay starts is checked against the replay that ran
    before, and the new replay leaves its pass out. No bench step aims at
    this cycle.

Replay commanded while a replay runs
    Refused with ``ERROR.REPLAY_REFUSED`` (``capture_replay`` 2). A replay
    commanded while another is pending is refused in the same way; no bench
    run drives that case.

Command in the cycle in which ``STATUS.REPLAYING`` falls
    A ``REPLAY`` is refused, and so is a ``CAPTURE`` into a pass of the
    replay (see Registers). No bench step aims at this cycle.

Replay commanded against a feedback round
    While beats are awaited, the replay ends the wait, discards the pending
    weights and starts at once (``feedback`` 2, ``weights`` 5). While the new
    weights are being applied, it is held until they apply (``feedback`` 4).
    In the cycle in which they apply, it starts at once with them.
    ``weights`` 4 sweeps the command from the last beat to past the commit.
    ``weights`` 6 takes the round's only beat from 10 cycles before the
    command's first ``clk`` edge to 40 after it, and accepts either weight
    set but never a mix.

Commanded and automatic replay together
    With ``CONTROL.AUTO`` = 1 and a commanded replay pending, exactly one
    replay starts once the weights apply, and nothing is refused
    (``weights`` 4).

Feedback beat in the cycle in which a commanded replay starts
    A beat taken while the block waits for feedback, in the cycle in which a
    commanded replay starts, is discarded and not counted as dropped.
    ``weights`` 5 moves the beat from 24 cycles before the request to 3
    cycles after it, but no step is known to hit exactly the cycle in which
    the replay starts. The step clears
    ``FB_DROP_COUNT`` and ``ERROR`` without reading them, so it does not
    check the count.

Feedback outside its window
    Dropped and counted, and the weights are unchanged. This includes beats
    for an earlier replay that arrive during the next one, and beats after a
    core reset ends until the next replay completes (``feedback`` 2, 7, 9).
    A beat taken at the ``clk`` edge at which beat 255 moves is dropped, and
    one taken at the next edge is awaited. No bench step aims at these edges.

Capture opened while feedback is awaited or its weights are written
    The capture resets its pass's weights to 8 in both the active and the
    pending set, and the pass gets no new weight from the round
    (``weights`` 3). ``capture_replay`` 7 sweeps the capture across the
    cycles in which a beat writes that pass's weights.

Settings written during a replay or a capture
    ``PASS_MASK`` and ``THRESHOLD`` apply from the next replay to start
    (``erasure`` 2). ``SKEW_LIMIT`` and ``IDLE_LIMIT`` apply at once. No
    bench step writes a limit while a capture is open.

Settings written as an automatic or held replay starts
    A write to ``PASS_MASK`` or ``THRESHOLD`` in the cycle in which the
    replay starts may or may not apply to it, and the order is free. As
    built, a ``THRESHOLD`` write in that cycle applies and a ``PASS_MASK``
    write does not. No bench step aims at this cycle.

``CONTROL.AUTO`` written while the weights are applied
    The value in the cycle in which the new weights apply decides whether an
    automatic replay starts, so a write in that cycle applies from the next
    round. No bench step aims at this cycle.

``CLOSE`` against the skew or idle limit
    The capture closes at the first of them. A ``CLOSE`` in the same cycle
    as a limit closes it once and sets no error. A ``CLOSE`` that comes after
    a limit has closed the capture, while it completes, is refused with
    ``ERROR.COMMAND_INVALID``. No bench step aims a ``CLOSE`` at a limit.

``WEIGHT_TABLE`` written while a feedback beat is handled
    The order is free for each pass of the beat. Each new weight may come
    from the table before or after the write, so one beat can use the old
    table for some passes and the new one for others. No bench step aims a
    write at a beat being handled.

Register read of ``WEIGHT`` or ``COUNT`` while a feedback beat is handled
    The weight unit and the read share the weight and count stores. The read
    is served first and the beat waits with ``fb_ready`` at 0. By a count
    from the RTL, the wait stays within the 24 cycles given under Feedback
    and weights. No bench step aims a read at a beat being handled.

Register read while the core updates the register
    A read of ``STATUS``, ``ERROR``, ``REPLAY_COUNT``, ``SHORT_TRACKS``,
    ``WEIGHT`` or ``COUNT`` in the cycle in which the core changes it returns
    the old or the new value, and the order is free.

Error event in the cycle of the write that clears its bit
    The bit stays set. No bench step aims at this cycle.

Feedback beat dropped in the cycle of an access to ``FB_DROP_COUNT``
    The beat is counted after the clear. No bench step aims at this cycle.

Detector beats against ``CAPTURE`` and ``CLOSE``
    Beats that reach the pins after ``reg_ack`` has risen for the command
    are captured (``CAPTURE``) or dropped (``CLOSE``). Beats before it may or
    may not be, so the order is free there (``skew`` 7, 8).

Register access during a reset
    See Reset behaviour: held during a core reset and done after it,
    abandoned by a register-port reset (``handshake`` 3 to 5, 8 to 12).

Commands in one write
    Refused with ``ERROR.COMMAND_INVALID``, as is ``CLOSE`` with no open
    capture (``capture_replay`` 4).

Scan
----

``scan_mode`` = 1 bypasses the reset synchronizers so that ``rst_n`` and
``reg_rst_n`` reach the flip-flops directly. With ``scan_en`` = 1 every
flip-flop shifts. Chain ``2k`` and ``2k+1`` are in slice ``k`` (clock
``clk``), chain 16 is the top's ``clk`` chain and chain 17 the top's
``reg_clk`` chain. In the RTL the scan outputs are tied to 0; the chains are
stitched after synthesis.

During shift (``scan_mode`` = 1, ``scan_en`` = 1) both ``rst_n`` and
``reg_rst_n`` are held high. With the synchronizers bypassed a low reset
would clear every flip-flop on its chain, so the shift-mode constraints hold
both at 1, and the scan shift check of the final netlists shifts with both
high.

After scan test every register holds whatever the last pattern left in it,
including the output buffer's two read pointer copies, which only a core
reset brings back to one equal, one-hot entry. Before functional use,
``rst_n`` must therefore be held low for at least four ``clk`` cycles with
``scan_mode`` and ``scan_en`` at 0, and ``reg_rst_n`` likewise for four
``reg_clk`` cycles.
