Design review
=============

The plan was reviewed before design work started, by reviewers who had no
part in it and worked concrete cases through it. The plan was then fixed.
Each finding below has the test or run that covers it. A test is named by its
bench run (``+test=NAME``, described in the verification plan). Status
"passes" means that the run was made on the current main branch and passed;
"open" means that the test or run does not exist yet or has not passed.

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
