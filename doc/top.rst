Top of the retry combiner
=========================

The top ``src_top`` holds the eight slices and everything they share. Detector
beats enter at the west edge, pass two register stages in the input stations
and fan out to the slices. Each slice sends its 64 output bits east, where a
six-entry buffer and the port register drive the decoder stream. The control
of the block sits in the south strip: the register port, the configuration
and status registers, the pass sequencer and the weight unit. Every slice has
its own control station, with two register stages on every control, setting,
weight and status wire between the shared units and the slice pins. The
advance enable is registered at its source in the east margin and once more
in each station, beside its slice.

Most of these stages exist because a wire across the die does not fit in one
cycle. The stations and the slices' inner pins lie up to about 500 um from
the units that drive them, and the only place for buffers on the way is the
channels between the slices.

The behaviour at the block's ports is specified in Interface of the retry
combiner, and the timing at the slice pins in Retry combiner specification,
section Slice interface. The cycle counts below are the ones that the top
builds on them.

Units
-----

=============================  ============================  ============  ==========================================
Unit                           Module                        Place         Function
=============================  ============================  ============  ==========================================
input stations                 ``src_top_input``             west margin   all 544 detector bits registered twice,
                                                                           idle limit
output buffer, advance source  ``src_top_output``            east margin   six entries of 513 bits, port register,
                                                                           ``ctl_adv``
feedback receiver              ``src_top_feedback``          east margin   ``fb_ready``, one beat held for the weight
                                                                           unit, dropped beats
register port, reg_clk side    ``src_top_register_port``     south strip   ``reg_ack`` and ``reg_rdata``
register port, core side       ``src_top_register_access``   south strip   request synchronizer, one access per
                                                                           request after the fields settle,
                                                                           write repeat after a core reset
registers                      ``src_top_registers``         south strip   settings, status, errors, read mux
pass sequencer                 ``src_top_sequencer``         south strip   captures, replays, pass states
weight unit                    ``src_top_weight``            south strip   feedback rounds, weight writes, commits,
                                                                           ``WEIGHT`` and ``COUNT`` reads
control stations (8)           ``src_top_station``           south strip,  ``ctl_*``, ``cfg_*``, ``wt_*``, ``st_*``
                                                             margins       and ``rst_n`` of one slice
reset synchronizers            ``src_top_reset``             south strip   three synchronizers, scan bypass
=============================  ============================  ============  ==========================================

The slices are instantiated one by one as ``u_slice0`` to ``u_slice7``, and
slice ``k`` takes tracks ``4k`` to ``4k+3`` (bits ``64k+63`` to ``64k`` of
``det_*`` and ``out_data``) and scan chains ``2k`` and ``2k+1``. Slice ``k``'s
``nb_hi_out`` is wired to slice ``k+1``'s ``nb_lo_in`` and slice ``k+1``'s
``nb_lo_out`` to slice ``k``'s ``nb_hi_in``, with no logic on the way. Slice
0's ``nb_lo_in`` and slice 7's ``nb_hi_in`` are tied to 0, and the flags of
tracks 0 and 31 are left unconnected. The slices run in lockstep, so
``out_valid`` and ``out_last`` are taken from slice 0 only. Scan outputs 16 and
17, the top's own chains, are tied to 0 until the chains are stitched.

The top's two chains are stitched after placement (``make top-scan``). Until
then each flop's ``SI`` takes its own ``QN``, which gives placement about the
load of a chain neighbor, and placement may buffer that link. A buffer or
inverter that drove only the ``SI`` has no load once the chain is stitched
(two of them on top-27, top-28 and top-32), so the scan stage removes it
with its output net, and repeats until no buffer or inverter of the top is
left without a load. Each removed cell is printed in ``scan.log`` with its
master. We remove them there rather than keep placement off the ``SI``
links, because each link shares its ``QN`` net with the flop's functional
loads, and the net can only be held from repair as a whole.

Control stations
----------------

All station registers are plain flip-flops without reset. Their sources are
reset, and a reset lasts at least four cycles, so the stations are clean two
cycles after the reset starts. The eight copies carry ``(* keep *)`` on their
outward registers, because synthesis would otherwise merge the copies of
every broadcast signal into one flip-flop.

Every outward signal takes two stages, so that the wire from a shared unit
to the slice pins is split in two, and the advance takes one. The placement
stage puts the first stage beside the unit that feeds it, in the south
strip, and leaves the second to the placer, which puts it in the margin or
strip nearest to the slice's inner pins.

The status returns through one station stage beside the slice and a return
register in the unit that uses it. The sequencer registers the OR of
``st_full``, the AND of the inverted ``st_busy`` and all of ``st_short``,
and the weight unit registers ``st_data`` of the slice it has chosen. The
OR, the AND and the choice thus come before the return register, and the
wire across the die does not meet the skew and table logic in the same
cycle. The table counts from the cycle in which the source register shows a
value.

==========================================  ============================================  ======
Signal                                      Path                                          Cycles
==========================================  ============================================  ======
``ctl_replay``, ``ctl_capture``,            sequencer register, two station stages        2
``ctl_close``, ``ctl_mask``, ``ctl_pass``
``cfg_disagree``, ``cfg_collapse``          ``THRESHOLD`` register, two station stages    2
``wt_we``, ``wt_sel``, ``wt_data``,         weight unit register, two station stages      2
``wt_commit``, ``wt_revert``
``st_sel``                                  weight unit register, two station stages      2
``st_data``, ``st_full``, ``st_busy``,      slice pin, station stage, return register     2
``st_short``
slice ``rst_n``                             synchronizer output, two station stages       2
``ctl_adv``                                 advance register, station stage               1
==========================================  ============================================  ======

Because ``ctl_capture`` and ``wt_we`` take the same path, a weight write that
passed the weight unit's pass check one cycle before a capture opens arrives
at the slice together with ``ctl_capture``, which wins.

Advance loop and output buffer
------------------------------

The decoder may stall at any beat, and the slices freeze instead of draining.
The advance register in the east margin drives the advance register of every
station, which drives its slice's ``ctl_adv``. The second stage is there
because the wire from the east margin to slices 0 and 7 is more than 500 um,
longer than one cycle can carry with the 610 ps that the slice leaves to the top. An
advance decided in cycle ``c`` moves a beat into the buffer five edges later:

======  ===============================================================
Cycle   Event
======  ===============================================================
c       advance decided, loaded into the advance register at the end
c+1     loaded into the stations' advance registers at the end
c+2     ``ctl_adv`` at the slice pins
c+3     the slice's own advance register is 1, the pipeline moves at the
        end of the cycle
c+4     the beat on the slice's ``out_valid``, written into the buffer at
        the end of the cycle
c+5     the beat in a buffer entry, loaded into the port register at the
        end of the cycle if the port is free
c+6     the beat on ``out_valid`` at the port
======  ===============================================================

When the advance is decided in cycle ``c``, the advances of cycles ``c-4``
to ``c-1`` have not reached the buffer yet, and the one being decided will
also produce a beat. That makes five beats in flight around the loop. A beat
written at the end of one cycle can leave the buffer at the end of the next
at the earliest, so while the stream runs at full rate one entry is always
occupied. The buffer therefore needs the beats in flight plus one, six
entries, with the port register as a seventh stage. The advance is given
only when

    occupancy + in flight + 1 <= 6

where the beats in flight are the four advance registers (the source and
three delay stages that mirror the loop). The sum of occupancy and beats in
flight never exceeds six, so no beat is lost. With ``out_ready`` held at 1
the occupancy stays at 1 and the condition holds in every cycle, so the 256
beats of a replay leave on 256 consecutive cycles. For example, if
``out_ready`` falls while the stream runs, the occupancy climbs from 1 to 6
over the next five cycles as the beats in flight land, the advance stays 0,
and nothing moves until ``out_ready`` rises again. The decision uses
registers only, so ``out_ready`` (445 ps input budget) reaches just the port
load, the read pointer copies and the occupancy count.

The read pointer is one-hot and kept twice, one copy for the north row's
banks (slices 0 to 3, tracks 0 to 15) and one for the south row's, each
beside its half of the port register. Both copies rotate on the same load
and always hold the same entry, which assertions in ``src_top`` check. A
single binary pointer drove the read multiplexer of all eight banks across
both strips, and top-17 missed setup at SS by 12.2 ps on it.

The advance register is 0 while no replay runs. It loads its first 1 two
edges after the sequencer's ``ctl_replay`` register, so ``ctl_adv`` reaches
the slice pins one cycle after ``ctl_replay`` and is still 0 in the cycle in
which ``ctl_replay`` is there. It stops once beat 255 has been written into
the buffer, and the at most five advances still in flight move the slice
pipelines without producing beats. A replay is complete when beat 255 moves
at the port, which ``last_moved`` reports one cycle later.

The buffer is kept in eight banks, one a slice, each with its own write
index and written on its own slice's ``out_valid``, so that no write enable
crosses the die; slice 3, the nearest to the stream pins, gives the last flag
and the occupancy count. The slices run in lockstep, and an assertion in
``src_top`` checks that every slice marks the same beats
(``make bench-lockstep-bad`` shows it failing when slice 5's ``out_valid`` is
one cycle late). The six entries of each bank sit on gated clocks
(``src_clock_gate``, test enable on ``scan_en``), because the kit has no
enable flip-flop and a hold multiplexer on 3,078 bits would nearly double the
buffer. The port register holds by a multiplexer on the free-running clock:
its load comes from ``out_ready`` late in the cycle, and a clock gate's clock
pin is reached about 160 ps before the registers behind it. Both of its next
values, one for a free port and one for a stalled port, are formed from
registers, and ``out_ready`` only selects between them in
``src_top_ready_select``, a module of its own so that synthesis keeps the
select as the last level. With the load logic after ``out_ready``, top-16 had
``out_ready`` at -100.6 ps at the clock stage.

With one set of entries written on slice 0's ``out_valid``, the routed top-14
missed setup by 205 ps on that enable, which ran across the die to every
entry gate, and by 53 ps on ``out_ready`` into the port register's gate.

Replay latency
--------------

The top adds two register stages after the slice output register: the buffer
entry and the port register. The requirement counts from the edge that
launches the store read address to the output port, at most 28 cycles, and
the slice's 16 stages are in Slice microarchitecture, section Replay
pipeline. The station stages on ``ctl_replay`` and ``ctl_adv`` come before
the read address, so they add to the first beat's delay only. Counting edges
from the first ``clk`` edge at which ``reg_req`` of a ``REPLAY`` command is
high:

=====  ========================================================
Edge   Event
=====  ========================================================
0      ``reg_req`` enters the first synchronizer stage
1      the synchronizer shows the request, the access is valid
2      the sequencer loads ``ctl_replay`` and the replay mask
3      the stations' first stage loads ``ctl_replay``
4      the stations' second stage loads ``ctl_replay``, the advance
       register loads 1
5      the stations' advance registers load 1
6      the slice launches read address 0
22     the slice output register loads beat 0
23     beat 0 enters the buffer
24     beat 0 enters the port register
25     beat 0 moves at the port
=====  ========================================================

The read address to the port takes 18 cycles, against 28, and the command to
the first beat 31 cycles, against the 40 that the interface document
(section Decoder stream) allows.

Captures
--------

A capture opens when the sequencer accepts ``CAPTURE``. ``ctl_capture`` is at
the slice pins two cycles after the sequencer's register, and the slices take
beats from the next cycle on. The detector beats also take two stages, so
these are the beats at the top's pins from the cycle after the sequencer's
register. The command's ``reg_ack`` rises more than two ``reg_clk`` edges
later, so every beat after it is captured.

Skew limit
    The slices report a full track on ``st_full`` exactly three cycles after
    the 256th beat was at their pins. Counting from the cycle ``c0`` in which
    that beat was at the top's pins, the chain is:

    ==========  ======================================================
    Cycle       Event
    ==========  ======================================================
    c0          256th beat of the first full track at the top's pins
    c0+2        the beat at the slice pins
    c0+5        ``st_full`` at the slice pins
    c0+7        ``st_full``, ORed over the slices, in the sequencer's
                return register
    c0+L        ``ctl_close`` in the sequencer register
    c0+L+2      ``ctl_close`` at the slice pins, the last cycle taken
    ==========  ======================================================

    The sequencer counts the cycles since it first saw ``st_full`` and loads
    ``ctl_close`` when the count reaches ``SKEW_LIMIT`` - 8. The last beat
    taken at the slice pins in cycle ``c0+L+2`` was at the top's pins in
    cycle ``c0+L``, so beats at the pins up to cycle ``c0 + SKEW_LIMIT`` are
    captured. The loop needs ``SKEW_LIMIT`` of at least 8, which is exactly
    the register's minimum, so with the smallest setting the close leaves in
    the first cycle in which ``st_full`` shows. For 15 cycles after a capture
    opens, ``st_full`` is ignored, because the slices clear the flag of the
    last capture only once the new ``ctl_capture`` has reached them.

Idle limit
    A ``ctl_close`` from the sequencer would reach the slices too late to
    drop the first beat after the idle run, so the limit is decided at the
    input stations. The first stage registers the pins, and the OR of its 32
    valids is registered once at the root of the reduction, so the idle
    logic in cycle ``s`` knows the pins up to cycle ``s-2``. It gates the
    valids on their way from the first stage, which holds the pins of cycle
    ``s-1``, into the second. A counter holds the length of the idle run,
    and a flag set one cycle ahead says that it has reached ``IDLE_LIMIT`` -
    1. In the cycle in which the flag is set and the registered OR is 0, the
    valids into the second stage are forced to 0, and stay so until the next
    capture opens. With ``IDLE_LIMIT`` of 8 and the last beat at pin cycle
    ``f``, pins ``f+1`` to ``f+8`` are idle, and a beat at ``f+9`` is dropped
    between the two stages in cycle ``f+10``. The sequencer then sends
    ``ctl_close``, so the slices write their erasures. The counter starts
    with the first beat of the capture and is armed three cycles after the
    capture opens, when the second stage begins to hold beats that the slices
    take.

``CLOSE`` command
    ``ctl_close`` is at the slice pins three cycles after the access, long
    before ``reg_ack`` rises.

After a close the sequencer waits at least four cycles and then for
``st_busy`` of every slice to be 0. It then marks the pass valid and copies
``st_short`` of all slices into ``SHORT_TRACKS``.

Pass sequencer
--------------

The capture side is a state machine, and the replay side two flags.

========  ==========================  ============================================
State     Left on                     Action
========  ==========================  ============================================
IDLE      accepted ``CAPTURE``        pass invalid, its bit set in the mask of
                                      passes opened since the replay started,
                                      ``ctl_capture``
OPEN      ``CLOSE``, idle limit,      ``ctl_close``
          skew limit
DONE      four cycles and every       pass valid, ``SHORT_TRACKS`` loaded
          ``st_busy`` low
========  ==========================  ============================================

A ``CAPTURE`` is refused when its pass is ``PASSES`` or above, when a capture
is open or completing, or when the running replay reads the pass. A replay
starts with the mask ``PASS_MASK`` and ``PASS_VALID``, and because a capture
clears its pass's valid bit at once, the pass of an open capture is left out
without a further test. A replay that starts in the same cycle as an accepted
capture leaves that pass out as well. ``REPLAYING`` is set with
``ctl_replay`` and cleared by ``last_moved``, which also counts
``REPLAY_COUNT``.

A ``REPLAY`` is refused while a replay runs or is pending. While the weight
unit applies new weights it is held in ``REPLAY_PENDING``, and so it is in
the cycle in which the receiver shows the round's last beat, because
``WEIGHTS_BUSY`` rises only at the end of that cycle. The commit of the
weights (``wt_commit`` in the weight unit's register) then starts one replay
if a replay is pending or ``CONTROL.AUTO`` is 1, and ``ctl_replay`` follows
``wt_commit`` by one cycle at the slice pins. A replay that finds no pass is
refused and changes nothing else, which for a commanded replay during a
feedback wait means that the wait goes on.

Weight unit
-----------

The weight unit owns the feedback round. ``FB_WAIT`` is set when beat 255
has moved, and the receiver already accepts a beat in the very next cycle.
The wait ends with the beat whose ``last`` is 1, which also sets
``WEIGHTS_BUSY``, or with a replay start or a core reset. A replay start
that meets the last beat ends the wait as well, and then ``WEIGHTS_BUSY``
stays 0 and the beat is discarded.

=======  ====================================================================
State    Work
=======  ====================================================================
IDLE     a register read goes to READ, a held beat of the round to BEAT, and
         a held beat that no longer belongs to a round is discarded
READ     ``st_sel`` set, the answer sampled six cycles later
BEAT     ``st_sel`` steps through the counts of the beat's track, one pass a
         cycle; each answer is sampled six cycles after its ``st_sel``, and
         a weight is written if the pass was in the replay and has not been
         opened for capture
COMMIT   ``wt_commit``, ``WEIGHTS_BUSY`` cleared
=======  ====================================================================

The answer is sampled six cycles after ``st_sel`` leaves the weight unit:
two for the stations, two for the slice (Slice microarchitecture, section
Readout), one for the station and one for the return register. A slice that answered later than
two cycles after ``st_sel`` at its pins would need a longer wait. The reads
of the passes overlap, so a beat takes six cycles plus one a pass, 11 for
five passes. ``fb_ready`` is then low for 13 cycles a beat, or up to 21 when
a register read goes first, against the interface's 24. The pass check is
made in the cycle in which the write is loaded into the weight unit's
register, against the registered mask of passes opened since the replay
started.

A replay start during the wait stops the beat in progress, suppresses any
write in that cycle and sends ``wt_revert`` one cycle later, so the revert
follows the last write at the slice pins. A beat that is held in the cycle of
the replay start is not begun, because its writes would land after the
revert and survive into the next commit; it is discarded in the next cycle. The receiver holds one taken beat,
with ``fb_ready`` low until the weight unit is done with it. Beats that come
outside the wait are taken with ``fb_ready`` high, dropped and counted at
once.

Register port
-------------

The request crosses into the core domain through ``src_sync``. The master
holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` until ``reg_ack`` rises, but
it may launch them from the same ``reg_clk`` edge as ``reg_req``, and each of
the four pins may arrive up to 5 ns after that edge. So the request can be
up while the fields are still moving. We count six more cycles after the
synchronizer shows the request, and the core reads the fields at the pins at
the eighth core edge after the synchronizer's first stage took the request
(7,110.4 ps, which the SDC gives the fields from their launching edge, 5 ns
of it outside the block). The access is done exactly once, in that cycle for
every register except ``WEIGHT`` and ``COUNT``, which wait for the weight
unit. The core then loads the read data into a hold register and raises its
acknowledge level in the same edge.

=================================  ===============  ========  ============================================
Synchronizer                       From             Into      Qualifies
=================================  ===============  ========  ============================================
``u_register_access.u_req_sync``   ``reg_req`` pin  clk       ``reg_we``, ``reg_addr`` and ``reg_wdata``
                                                              into every register they reach
``u_register_port.u_ack_sync``     acknowledge      reg_clk   the hold register into ``reg_rdata``
``u_register_access.u_seen_sync``  port's           clk       the repeat of a write after a core reset
                                   acknowledge
``u_reset.u_core_sync``            ``rst_n``        clk
``u_reset.u_access_sync``          ``reg_rst_n``    clk
``u_reset.u_port_sync``            ``reg_rst_n``    reg_clk
=================================  ===============  ========  ============================================

``reg_ack`` is the output of the acknowledge synchronizer, gated by the
synchronized port reset and by the ``reg_rst_n`` pin itself. The pin is
needed because the synchronized reset comes two ``reg_clk`` edges late,
while the core side sees the reset within two core cycles and may have
raised its level just before. Without the pin, ``reg_ack`` could rise inside
the reset. While the acknowledge is low, ``reg_rdata`` copies the hold register on
every ``reg_clk`` edge. The hold register changes on the same core edge as the
acknowledge level, and the synchronizer shows that level one ``reg_clk`` edge
after its first stage took it, so ``reg_rdata`` loads stable data on the edge
where ``reg_ack`` rises and holds it from there. The acknowledge level falls
when the synchronized request is low. A master that changes its outputs just
after a ``reg_clk`` edge sees ``reg_ack`` six edges after raising ``reg_req``
low again, and a commanded replay's first beat leaves 31 cycles after the
request.

Note that ``reg_req`` goes straight from the pin into the core's synchronizer.
A ``reg_clk`` register in front of it would cost up to one ``reg_clk`` period,
11 core cycles, and the replay start would then miss the interface's
40 cycles.

Resets
------

``rst_n`` and ``reg_rst_n`` are synchronized into each domain that uses them,
and ``scan_mode`` selects the pin instead of the synchronizer output. Every
flip-flop has a synchronous reset or none.

==================  ============================  ===============================================
Reset               Reaches                       Effect
==================  ============================  ===============================================
``rst_n`` in clk    every core unit; the slices   stops captures and replays, every pass invalid,
                    through their stations        ``out_valid`` and ``fb_ready`` 0, idle gate of
                                                  the input stations open, weight round ended;
                                                  the access is held off, and a ``WEIGHT`` or
                                                  ``COUNT`` read in progress starts again after
                                                  the reset
``reg_rst_n`` in    core side of the handshake    acknowledge level and hold register cleared
clk
``reg_rst_n`` in    ``reg_ack``                   ``reg_ack`` 0, at once through the pin's gate
reg_clk
==================  ============================  ===============================================

The slice pins take the synchronized core reset through the two station
stages, so the slices enter and leave reset two cycles after the top's own
units. A core reset alone leaves
the handshake as it is, so a request that was acknowledged before the reset
is not repeated, and one that was not performed is served after it. A write
that the core performed just before the reset is wiped by it while its
acknowledge may still be crossing. The core side therefore takes the port's
synchronized acknowledge back through ``u_seen_sync``, and when the reset
finds the level high but not yet seen at the port, it repeats the write
after the reset from a copy of its address and data. The copy is needed
because ``reg_ack`` may rise during the reset, and the master may then
change the fields. A register port
reset alone clears both sides of the handshake while the core carries on. As
the core side leaves its reset a few core cycles after the pin and the port
side one or two ``reg_clk`` edges later, a request that is high is served
once the core side is out of reset, and ``reg_ack`` rises when the port side
is.

Resolved details
----------------

These are outcomes that the interface document leaves open, as the RTL
implements them.

* ``FB_DROP_COUNT`` is cleared by any access, read or write. A beat dropped in
  the cycle of the access is counted after the clear.
* An ``ERROR`` bit whose event comes in the cycle of the clearing write stays
  set.
* A feedback beat taken while the block waits for feedback, in the cycle in
  which a commanded replay starts, is discarded and not counted as dropped.
* ``REPLAYING`` is cleared one cycle after beat 255 has moved, so a
  ``REPLAY`` whose access falls exactly in that cycle is refused.

Cells by unit
-------------

The flow's synthesis (Yosys with ``read_slang``, mapped to the ASAP7 SS
libraries, slices as black boxes), as written to the cell table in runs/ by
``make top-synth``:

======================================  ======  ===========
Unit                                    Cells   Flip-flops
======================================  ======  ===========
output buffer and advance source        10,304  3,637
input stations                           2,524  1,112
control stations (8)                     1,552    776
registers                                  972    128
pass sequencer                             651    123
weight unit                                490     52
register port, core side                   499     84
register port, reg_clk side                140     34
feedback receiver                           88     20
reset synchronizers                         18      6
wiring at the top (ties, status ORs)        14      0
**total**                               17,252  5,972
======================================  ======  ===========

The buffer's cells include its 48 clock gates, the read multiplexer of six
entries and the two next values of the port register with their select by
``out_ready`` (1,138 cells in ``src_top_ready_select``), which are most of its
logic. The second
input stage, the second station stage and the sixth buffer entry added about
1,400 flip-flops to the top. Placement adds port buffers and the repair of
the long wires, so the placed top has 21,336 cells (top-19), above the
estimate of about 15,000 cells in the requirements (specification, section
Size). The area is still small against the strips and margins (3,730 um2 of
cells placed).
