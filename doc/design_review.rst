Design review
=============

The plan was reviewed before design work started, by reviewers who had no
part in it and worked concrete cases through it. The plan was then fixed.
Each finding below has the test or run that covers it. A test is named by its
bench run (``+test=NAME``, described in the verification plan). Status
"passes" means that the run was made on the current main branch and passed;
"open" means that the test or run does not exist yet or has not passed, and
"done" marks a finding that needed only a change to the documents.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - With the store on a free-running clock and only its chip enable on the
       advance, one freeze loses a store word in every slice.
     - serious
     - Each store macro has its own clock gate, enabled by a capture write or
       the replay's advance, so a frozen macro keeps its read data.
     - ``ready``: ``out_ready`` toggling every cycle, low for 50 cycles at
       beat 100, random; ``random``
     - passes
   * - R2
     - A core reset between the core's acknowledge and the master's release
       repeats a command or writes an arbitrary register.
     - serious
     - The core side of the handshake is reset by ``reg_rst_n`` synchronized
       to ``clk``; a core reset only holds the access off.
     - ``handshake``: a core reset in each of the four phases with a write
       that must happen exactly once
     - passes
   * - R3
     - A silent or short track leaves deskew words incomplete, and the
       capture never ends.
     - serious
     - A capture closes a set time after the first track's 256th beat;
       missing lanes are stored as erasures, extra beats dropped, short
       tracks reported.
     - ``skew``: skew at the limit and one cycle past it, a dead track, a
       track one beat short
     - passes
   * - R4
     - Feedback for one replay arriving during the next, or resumed after a
       core reset, builds weights from mismatched counts.
     - serious
     - Counts are latched at the end of each replay; feedback is taken only
       while the block waits for it; new weights apply together.
     - ``feedback``: beats during the next replay, a round split by a core
       reset
     - passes
   * - R5
     - A replay cut by a core reset leaves the decoder unable to find the
       next frame's start.
     - serious
     - ``out_last`` on beat 255; the integration notes ask for the decoder's
       stream input to share the core reset.
     - ``reset_replay``: a core reset at beat 100, then a full replay
     - passes
   * - R6
     - The slice's side edges could not hold all eight macros with their pins
       facing the datapath.
     - serious
     - Only the stores stand at the side edges, two a side; the deskew
       buffers stand near the bus edge in back-to-back pairs.
     - slice floorplan in ``make ci-slice-flow``, which fails on a macro
       that faces no rows; floorplan check script
     - passes
   * - R7
     - Full-width counts and weights would put about 1,200 east-west wires
       in the south strip.
     - serious
     - Settings, weights and counts move between replays on narrow buses of
       at most 16 data bits a slice each way.
     - global route of the top without overflow (run top-8), with the
       congestion map
     - passes
   * - R8
     - The planned 54% utilization was standard cells over the core less
       macros, which the tools read as 67 to 72%.
     - serious
     - Utilization counts standard cells, taps and macros over the core.
     - slice floorplan reports its start utilization (53.9% in run slice-3)
     - passes
   * - R9
     - The locator needed four more cycles than planned for the widening
       back over the window.
     - minor
     - The locator carries the four cycles; the latency table totals 21 of
       28 cycles (the slice as built takes 16, the top 2).
     - ``workload`` and ``ready`` measure the latency at the ports;
       ``erasure`` flags windows at both segment ends
     - passes
   * - R10
     - The combined sum had no scale or saturation.
     - minor
     - Weight 8 is unity, the sum is shifted right by 3 and clamped to
       plus or minus 63, and a sum of 0 agrees with every pass.
     - ``saturation``: LLRs at both extremes, weights of 0 and 15
     - passes
   * - R11
     - The window counted positions outside the segment, so a collapsed
       region at the end of one replay leaked into the next.
     - minor
     - A position-valid bit travels with each beat.
     - ``erasure``: a replay after one that ends in a collapsed region
     - passes
   * - R12
     - A capture into a pass that a replay reads was undefined.
     - minor
     - The sequencer refuses it with an error bit and leaves a pass being
       captured out of any replay.
     - ``capture_replay``: that command during a replay, and an automatic
       replay during a capture
     - passes
   * - R13
     - The kit's macro models OR a write into the old word, and the deskew
       model has the wrong ports.
     - minor
     - The project's own models of both macros.
     - ``saturation``: a second capture overwrites negative values with
       positive ones
     - passes
   * - R14
     - The top's cell estimate was spent on the output buffer.
     - minor
     - The buffer depth is the beats in flight plus one, derived in the
       specification.
     - first synthesis, cells by unit in the run records
     - passes

Second review
-------------

A second reading of the plan against the requirements found five more cases.
None had been built when they were found, so each fix went into the first
version of the specification, the reference model and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R15
     - Weights learned on one segment stay on a pass that is recaptured with
       another segment, so a clean track is scaled down or erased.
     - serious
     - Opening a capture sets the pass's weights to unity on every track, in
       the active and the pending set, and no weight computed from the old
       contents is written afterwards.
     - ``weights``, also with the capture opened during the feedback wait
     - passes
   * - R16
     - One short or faded pass (LLR 0, class 0) makes its sign look positive
       and flags regions that the other passes read well.
     - serious
     - An LLR of 0 has no sign in the detector and the counters; collapse
       needs class 0 in every pass of the replay.
     - ``erasure``: a faded pass
     - passes
   * - R17
     - A core reset during a decoder stall leaves old beats in gated
       registers that never see the synchronous reset.
     - serious
     - The slice opens its pipeline's clock gates during reset with the
       store chip enables off.
     - ``reset_replay``: a core reset during a stall with beats frozen inside
     - passes
   * - R18
     - A capture in which every track stops early never closes, and a later
       reread is joined to it.
     - serious
     - A capture also closes after a set number of cycles without a beat,
       and a ``CLOSE`` command closes it.
     - ``skew``: every track stopping early, then a reread
     - passes
   * - R19
     - An automatic or commanded replay right after feedback starts before
       the new weights are written, so each correction comes one replay late.
     - serious
     - Replays wait until every weight is written and committed.
     - ``feedback``, ``workload`` and ``capture_replay``
     - passes

Protocol models
---------------

The Murphi models of the capture, replay and feedback protocol and of the
weight unit's pipeline found four rules that the interface had left open.
They are described in the protocol document and are now part of the interface
and the specification.

Review of the one-hot read pointer
----------------------------------

Commit b6d9005 replaced the output buffer's binary read pointer by a one-hot
pointer kept twice: ``g_row[0].read_select`` selects in the north row's banks
(slices 0 to 3) and gives ``out_last``, and ``g_row[1].read_select`` selects
in the south row's banks (slices 4 to 7). Both copies are loaded by the same
``load``, and each bank's read multiplexer is an AND-OR of its six entries
with its row's copy. The change was reviewed by working the cases below
through the RTL cycle by cycle against the interface (sections Decoder stream,
Reset behaviour and Scan) and the specification (sections Flow control,
Replay latency, and Advance loop and output buffer).

Both copies leave a core reset at entry 0 and move on by one entry at each
load, so in every cycle each copy is the one-hot code of the old pointer and
the ports see the same cycles as before. To see which cases the bench
actually reaches, we bound a monitor into a review build of the bench, which
is not kept in the project. In all eleven runs it found both copies one-hot
and equal, every bank's write index equal to slice 3's, and the entry that the
copies select equal to slice 3's write index less the occupancy, modulo 6.

A stall at full rate, from step 3 of the ready run, with ``out_ready`` low
from cycle t to t+49 (the read entry is the one that both copies select):

=======  ===========  =======  =========  =========  =====  =====
Cycle    out_ready    beat in  occupancy  in flight  read   write
=======  ===========  =======  =========  =========  =====  =====
t        0            1        1          4          2      3
t+1      0            1        2          4          2      4
t+2      0            1        3          3          2      5
t+3      0            1        4          2          2      0
t+4      0            1        5          1          2      1
t+5      0            0        6          0          2      2
t+50     1            0        6          0          2      2
t+51     1            0        5          0          3      2
t+52     1            0        4          1          4      2
t+53     1            0        3          2          5      2
t+54     1            0        2          3          0      2
t+55     1            1        1          4          1      2
t+56     1            1        1          4          2      3
=======  ===========  =======  =========  =========  =====  =====

The occupancy and the beats in flight never add up to more than six, and the
advance stays low while the buffer is full. When ``out_ready`` rises, the
buffer drains to one entry just as the first new beat arrives, so the stream
does not pause.

Every replay writes 256 beats, four more than a multiple of six, and a core
reset returns the write indexes to entry 0. Replays after a reset therefore
start at entries 0, 4 and 2 in turn, and their beat 255 sits in entries 3, 1
and 5. Entries 0, 2 and 4 never hold a last beat, so no test at the ports can
reach their terms of the ``out_last`` select. This was the same with the
binary pointer.

After a scan load the twelve flip-flops can hold any value. A copy of all
zeros puts 0 on its half of ``out_data``, and in the north copy it also keeps
``out_last`` at 0, so a replay never completes. Two set bits OR two entries
together, and unequal copies give the two halves of a beat from different
entries. The rotation keeps any such pattern. The binary pointer passed from
6 or 7 back to 0 within two loads, but the copies never recover without a
core reset, which sets both to entry 0 at its first edge. Every other control
register of the block is arbitrary after a scan load as well, so functional
use needs a core reset after scan test in any case. In the review build, runs
that started from random register contents (for example north ``011110`` and
south ``110000``) and from all ones passed after the bench's first reset.
Unequal copies, or a north copy of all zeros, written in while the block was
idle and not followed by a reset, failed the ready run at the next replay's
beat 0, on the assertion or, with the assertion removed, on the data.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R20
     - No fault found. A stall at full rate (the table above): the pointer
       holds, the write index comes round to it as the sixth entry fills,
       and the advance stays low while the buffer is full.
     - none
     - none needed
     - ``ready`` step 3; the buffer is full in ``ready``,
       ``capture_replay``, ``saturation``, ``reset_replay`` and ``random``
     - passes
   * - R21
     - No fault found. ``out_ready`` rising in the cycle in which a beat
       arrives keeps the occupancy, and the pointer and the write index both
       move. Rising as the last entry leaves, it moves the pointer onto the
       write index, and the next beat is written under it one cycle before
       it can be loaded.
     - none
     - none needed
     - ``ready`` (103 rises with a beat arriving, 2 as the buffer empties),
       ``random`` (235 and 13), ``handshake``
     - passes
   * - R22
     - No fault found. A full buffer with ``out_ready`` toggling every
       cycle: each high cycle loads one entry, the advance refills the
       buffer to six, and the stream moves at half rate without a loss.
     - none
     - none needed
     - ``ready`` step 2 and ``random`` (18 and 123 toggles with the buffer
       full)
     - passes
   * - R23
     - No fault found. A core reset in mid-stream sets both copies, every
       write index, the occupancy and ``out_valid`` at the first edge of the
       synchronized reset. Beats that the slices still deliver before their
       own reset, which comes two cycles later, land in entry 0 and are
       dropped, because the occupancy is held at 0. The first beat after the reset is written to entry 0 and read
       from it. ``reg_rst_n`` does not reach the buffer.
     - none
     - none needed
     - ``reset_replay`` steps 1 to 3 (pointer at entries 3, 0 and 4, the last
       two with the buffer full), ``handshake`` steps 4 and 6
     - passes
   * - R24
     - No fault found. Beat 255 sits only in entries 1, 3 and 5, so the
       ``out_last`` terms of entries 0, 2 and 4 are never exercised with a
       last flag.
     - none
     - none, the terms cannot be reached from the ports
     - ``workload``, ``ready`` and ``weights`` load the last beat from each
       of entries 1, 3 and 5
     - passes
   * - R25
     - After a scan load the copies can be unequal or not one-hot, and only
       a core reset corrects them. Neither the interface nor the integration
       notes say that a core reset must follow scan test.
     - minor
     - The interface (section Scan) and the integration notes (section Scan
       chains) now require ``rst_n`` low for at least four ``clk`` cycles,
       and ``reg_rst_n`` for four ``reg_clk`` cycles, with ``scan_mode`` and
       ``scan_en`` at 0, before functional use. The RTL needs no change.
     - sign-off's gate-level runs from random starts and from all ones, on
       top-19's netlist (22 of 22 passed)
     - passes
   * - R26
     - The new assertion has not been seen to fail.
     - minor
     - A bench target like ``make bench-lockstep-bad`` that applies
       tests/cases/read_select_bad.patch (the south copy leaves reset at
       entry 1) and passes only if the bench fails on the assertion.
     - ``make bench-read-select-bad``, in CI: every run fails on the
       equality assertion's own line; with the assertion removed ``ready``
       fails at beat 0 on track 16 (by hand)
     - passes
   * - R27
     - The specification's top section (Advance loop and output buffer,
       Cells by unit) still describes a multiplexer on a binary pointer and
       gives the counts from before the change (19,670 cells and 5,914
       flip-flops in all), while the cell table of ``make top-synth`` now
       gives 16,914 and 5,923. The verification plan describes only the
       lockstep assertion.
     - minor
     - The top section (Advance loop and output buffer, Cells by unit) and
       the verification plan (Assertions) describe the two copies, their
       assertions and the new counts.
     - none
     - done

The timing of the change was not checked, since no layout run was made for
this review, nor whether placement puts each copy beside its half of the port
register. The gate-level runs were not made, because the final netlist
predates the change, and the scan chains were not simulated.

Register port and feedback round
--------------------------------

Four defects at the ports, each reproduced by a directed bench step on every
seed before the RTL changed. Each step fails on the RTL before the change
and passes after it, and a bad case in CI undoes each repair on a copy of
the RTL and sees its step fail first.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R28
     - A ``REPLAY`` whose start meets the cycle in which the round's last
       feedback beat is taken switches the weights at beat 11 of the replay
       (``AUTO`` = 0), or starts a second replay over the first
       (``AUTO`` = 1). The sequencer learns of the closing round from
       ``WEIGHTS_BUSY`` one cycle late, and the weight unit learns of the
       start from ``ctl_replay`` one cycle late.
     - serious
     - The sequencer holds a commanded replay on the last beat with
       ``FB_WAIT`` as well as on ``WEIGHTS_BUSY``, and the weight unit does
       not set ``WEIGHTS_BUSY`` in a cycle whose replay start ends the wait.
     - ``weights`` step 6: the command from 10 cycles before to 40 after the
       last beat, ``AUTO`` 0 and 1
     - passes
   * - R29
     - ``reg_ack`` rises two ``reg_clk`` edges after ``reg_rst_n`` falls,
       because the port side sees the reset through its synchronizer while
       the core side has already raised the level, and a read answered
       that way returns 0.
     - serious
     - ``reg_ack`` is also gated by the ``reg_rst_n`` pin, through logic
       alone.
     - ``handshake`` step 14: the reset every 1 ns from 0 to 50 ns after a
       read and a write
     - passes
   * - R30
     - ``reg_we``, ``reg_addr`` and ``reg_wdata`` launched with ``reg_req``
       but arriving 1.8 ns or more after it are read before they settle,
       since the access came two core edges after the synchronizer took
       the request. The SDC bounded them from the ``reg_clk`` edge, and the
       crossing's reason did not bound them against the request.
     - serious
     - The access waits six more cycles, so the fields are taken eight core
       periods after the request reached the synchronizer. The SDC bounds
       them by that time (7,110.4 ps) and the crossing's reason says so.
       The command to the first beat grows from 25 to 31 cycles, within 40.
     - ``handshake`` step 15: the fields 0 to 4.9 ns behind the request, at
       four ``clk`` phases
     - passes
   * - R31
     - A write that the core performs shortly before a core reset is wiped
       by the reset, and its ``reg_ack`` rises afterwards, so the master
       believes it done. R2 kept the acknowledge level through the reset but
       nothing performed the write again.
     - serious
     - The port's synchronized acknowledge comes back into the core. When
       the core reset finds the level high and not yet seen at the port,
       the write is repeated after the reset from a copy of its fields. A
       write whose ``reg_ack`` had risen is not repeated, as R2 requires.
     - ``handshake`` step 16: the reset 1 to 40 cycles into a write of
       ``THRESHOLD`` and of ``WEIGHT_TABLE0``
     - passes

The protocol models did not find R28 or R31. The weight unit's model sets
``WEIGHTS_BUSY`` in the step that takes the last beat, so the one-cycle gap
of R28 does not exist there. The protocol model does let a core reset fall
while the acknowledge crosses, but it has no property that a write
acknowledged after the reset still holds. The models were not changed.
