Retry combiner specification
============================

The retry combiner sits in the read channel of a 32-track tape drive, between
the track detectors and the LDPC decoder. When a segment fails to decode,
firmware rereads it, and the block keeps up to ``PASSES`` reads (passes) of
the same segment. It deskews the tracks of each pass, flags defect regions
where the passes disagree or the amplitude collapses, and sends the decoder
one combined reliability and one erasure flag per bit. The decoder returns
per-track counts of flipped bits, and the block reweights the passes and
replays them without moving tape.

What is seen at the ports and registers, with the exact function, is given
in the interface document. This document describes how
the block is built: the partitioning into eight slices and a top, the
interfaces between them, the pipelines, and the physical plan.

``PASSES`` is set in the package ``src_pkg``. It is 5, within the accepted
range of 3 to 5, and one store macro is used per pass.

Partitioning
------------

The block is eight copies of the hardened slice ``src_slice`` (instances
``u_slice0`` to ``u_slice7``, four tracks each) inside the top ``src_top``.
Slice ``k`` holds tracks ``4k`` to ``4k+3``. The top holds the register port,
the configuration and status registers, the pass sequencer, the weight unit,
the input and output stations, the output buffer with the advance source, and
the feedback receiver.

Slice interface
---------------

The slice's ports are synchronous to ``clk``. Every input is registered
inside the slice before it is used, and every output comes from a register,
so a path between a slice and the top is one register to one register across
the top's wiring.

================  ====  =======  ==================================================
Port              Dir   Width    Meaning
================  ====  =======  ==================================================
``clk``           in    1        core clock
``rst_n``         in    1        synchronous core reset, active low, from the top's
                                 synchronizer
``scan_en``       in    1        scan shift enable
``scan_mode``     in    1        scan mode
``scan_in``       in    2        chain inputs
``scan_out``      out   2        chain outputs, 0 in the RTL
``det_valid``     in    4        track valids from the top's input stations
``det_data``      in    64       track data, same layout as at the top
``out_valid``     out   1        beat valid
``out_last``      out   1        beat 255 of a replay
``out_data``      out   64       output symbols, same layout as at the top
``ctl_adv``       in    1        advance enable of the replay pipeline
``ctl_replay``    in    1        one-cycle pulse, starts a replay
``ctl_mask``      in    PASSES   passes of the replay, valid with ``ctl_replay``
``ctl_capture``   in    1        one-cycle pulse, opens a capture into ``ctl_pass``
``ctl_close``     in    1        one-cycle pulse, closes the open capture
``ctl_pass``      in    3        pass of the capture, valid with ``ctl_capture``
``cfg_disagree``  in    5        disagreement threshold, latched at ``ctl_replay``
``cfg_collapse``  in    5        collapse threshold, latched at ``ctl_replay``
``wt_we``         in    1        writes one pending weight
``wt_sel``        in    5        ``{track[1:0], pass[2:0]}`` of the write
``wt_data``       in    4        the weight
``wt_commit``     in    1        one-cycle pulse, pending weights become active
``wt_revert``     in    1        one-cycle pulse, pending weights return to active
``st_sel``        in    6        ``{kind, track[1:0], pass[2:0]}``; kind 0 selects
                                 the latched count, kind 1 the active weight
``st_data``       out   10       the selected value, two cycles after ``st_sel``
``st_full``       out   1        a track of the slice has delivered 256 beats in
                                 the open capture
``st_busy``       out   1        a capture is open or its store writes are not done
``st_short``      out   4        per track, fewer than 256 beats in the last
                                 completed capture; valid while ``st_busy`` is 0
``nb_lo_in``      in    2        widened flags of the neighbor's track below
``nb_lo_out``     out   2        widened flags of local track 0
``nb_hi_in``      in    2        widened flags of the neighbor's track above
``nb_hi_out``     out   2        widened flags of local track 3
================  ====  =======  ==================================================

Bit ``p`` of each ``nb_*`` pair is position ``2b+p`` of the beat. Slice
``k``'s ``nb_hi_out`` drives slice ``k+1``'s ``nb_lo_in`` and the reverse.
Slice 0's ``nb_lo_in`` and slice 7's ``nb_hi_in`` are tied to 0.

Timing at the slice pins, counted in cycles at the slice's own pins:

* A beat on ``det_valid`` in cycle ``c`` is taken if ``ctl_capture`` was 1 in
  an earlier cycle of the same capture and ``ctl_close`` was not 1 in any
  cycle before ``c``. A beat in the same cycle as ``ctl_close`` is still
  taken.
* ``st_full`` is 1 from exactly 3 cycles after the cycle in which a track's
  256th beat is on ``det_valid``, until the next ``ctl_capture``.
* ``st_busy`` is 1 from at most 2 cycles after ``ctl_capture`` until the last
  store write after ``ctl_close``. ``st_short`` is then valid.
* ``ctl_adv`` = 1 in cycle ``c`` moves the replay pipeline at the end of cycle
  ``c+1``. A beat that this move places in the output register shows on
  ``out_valid`` in cycle ``c+2``. ``out_valid`` is 1 for exactly one cycle per
  beat.
* ``ctl_replay`` in cycle ``c`` resets the read address to 0 and latches
  ``ctl_mask``, ``cfg_disagree`` and ``cfg_collapse``. The top holds
  ``ctl_adv`` at 0 in that cycle.
* ``wt_we``, ``wt_commit`` and ``wt_revert`` act once for each cycle in which
  they are 1. A ``ctl_capture`` for pass ``p`` sets the active and the
  pending weight of pass ``p`` to 8 on all four tracks, and wins over a
  ``wt_we`` to that pass in the same cycle.
* The top sends ``ctl_capture`` and ``wt_we`` through the same number of
  register stages, and its weight unit checks the pass of each weight write
  again in the cycle the write leaves for the slice. A weight computed from a
  pass's old contents can then never land after the capture has reset that
  pass to unity.
* When ``wt_commit`` and ``ctl_replay`` are 1 in the same cycle, the slice
  applies the commit first, so the replay uses the new weights.
* ``nb_*_out`` come from registers on the replay pipeline's gated clock, and
  ``nb_*_in`` are taken into registers on the same clock, so the neighbor hop
  is one pipeline stage in both slices.

While ``rst_n`` is 0 the slice opens every clock gate of its replay pipeline,
with the store chip enables off, so that registers behind a closed gate are
reset too, and ``out_valid``, ``st_full`` and ``st_busy`` are 0.

Flow control
------------

The decoder can hold ``out_ready`` low at any time, and the detectors have
no ready at all. We do not let the replay pipeline drain into a large buffer,
because a credit scheme over the whole pipeline would need about 20 x 512
flip-flops at the top. Instead every slice freezes. One advance enable,
``ctl_adv``, drives the clock gates of the replay pipeline, the read address
and the store macros in every slice. It is registered at its source in the
east margin, again in each slice's control station and once in each slice, so
all slices freeze on the same edge. The output buffer in the east margin only
has to absorb the beats that are already in flight around the advance loop
when it drops the advance. Its depth is derived in the top's section below.

The capture side never stalls. A capture writes the store at one word a
cycle, which is the rate at which the tracks deliver beats, so the deskew
buffers never overflow.

Replay latency
--------------

The requirements fix the latency from the store read address to the top's
output port at 28 cycles at most, because the decoder's iteration schedule
assumes it. The plan gave 21 cycles to the stages below and kept 7 for
registers that placement might ask for. As built, the slice takes 16 and the
top 2, so 10 cycles remain.

====================================================  =======  ========
Stage                                                 Plan     As built
====================================================  =======  ========
address at the macro, read, read-data register        2        2
window look-ahead (16 positions, centred)             4        4
window counts and threshold                           2        2
locator: widening, neighbor hop, spreading            7        7
combiner, aligned to the flags                        3        in parallel
slice output register                                 1        1
top: wire to the output buffer, register at the port  2        2
total                                                 21       18
====================================================  =======  ========

The combiner runs beside the detector, and its 7-bit results wait for the
flags in a delay line, so it adds no cycle of its own. The stage tables are
in the slice and top sections. The bench checks the bound at the ports, from
the register request to the first beat (40 cycles, of which the synchronizer,
the wait for the register fields and the sequencer take the difference).

Units
-----

The slice's units, its pipeline and its capture path are described in the
slice section, and the top's units, the advance loop with the
derivation of the output buffer depth, the capture-closing timing and the
register-port crossing in the top section. The protocol
between register commands, sequencer, store, weight unit and feedback was
model-checked; its decisions are in the protocol section.

Floorplan
---------

The outline is wide, about 2:1, with the detectors on the west edge, the
decoder on the east edge and the clock, register port and scan on the south
edge. The slices stand in two rows of four, the north row in R0 and the south
row in R180, so that every pair of neighbors is adjacent and both rows take
their buses from the strip beside them. Slice sizes, macro placement and pins
are derived in the slice floorplan section and the top's outline, strips
and channels in the top floorplan section.

With five passes a slice is 133.056 x 105.84 um at 54% start utilization,
counted as the tools count it (standard cells, taps and macros over the
core). The block is then about 606.5 x 278.6 um.

Size
----

The requirements estimate the top at about 15,000 cells. As placed it has
21,336 cells (top-19, taps not counted), and 25,986 with the clock tree and
hold buffers. Synthesis gives 16,914, and placement adds buffers:

==================================  ======  ==============================
Part                                Cells   Why
==================================  ======  ==============================
output buffer and advance source    10,304  48 entries of 64 bits in eight
                                            banks, the 512-bit port
                                            register, its read multiplexer
                                            and ready select (3,637 flops)
input stations                       2,515  two register stages of the
                                            detector bus on its way to the
                                            slices (1,112 flops)
control stations (8)                 1,552  two stages of every slice's
                                            control and status pins
registers, sequencer, weight unit    2,101  as planned
register port, feedback, resets        442  as planned
buffers added by placement          +4,422  port buffers (1,170) and
                                            repair of the long wires to
                                            and from the slices, less the
                                            synthesis buffers it removed
**placed**                          21,336
==================================  ======  ==============================

The estimate left out the second input and station stages and the sixth
buffer entry, which the slice pin timing and the advance loop need (top
section), and most of the buffering of 512-bit buses that cross the die.
The cells are small against the strips and margins, so the outline does not
grow.

Clocking
--------

The core clock enters at the middle of the south edge. The top's tree runs a
trunk up the central vertical channel to the middle channel and splits there
as an H-tree to the eight slice clock pins, which all face that channel. The
top's own registers hang on branches from the same root and are balanced to
the slices' registers. Inside a slice, each store macro's clock pin sits
behind its own clock gate and is balanced with the registers that drive and
take its data, rather than on a separate macro tree.

=================================  ======  ======
Clock figure                       Plan    Limit
=================================  ======  ======
insertion to any flop or SRAM pin  450 ps  595 ps
of which inside a slice            220 ps
skew through the hierarchy         60 ps   100 ps
=================================  ======  ======

The slice's clock budget, from its clock pin to its registers and to its SRAM
clock pins at SS and FF, is a hand-off item and is kept with the slice's port
budgets in the integration notes.

Power
-----

Each slice has a grid on M1, M2, M5 and M6 with its supply pins on M6 straps.
The top adds M7 landing pads and M8 and M9 straps, and is fed from a bump
pattern on M9. The static drop limit of 3% a rail is shared between the
levels, because their drops add: 2.25% for the top and 0.75% for the slice.
The drop analysis counts 1.5 mW for each store macro and 0.8 mW for each
deskew macro, so a slice's macros draw 10.7 mW and the block's 85.6 mW.

Resets
------

Each domain can be reset alone. What the ports show is in the interface
document, section Reset behaviour. Inside the block, every flip-flop has a
synchronous reset or none, since the scan flip-flops of the kit have no
asynchronous reset. ``rst_n`` and ``reg_rst_n`` are asserted asynchronously
at the pins and pass through two-stage synchronizers into each clock domain
that uses them. ``scan_mode`` bypasses the synchronizers so that a tester
controls reset directly.

A reset must reach registers that sit behind a closed clock gate. While the
synchronized core reset is active, every slice opens the clock gates of its
replay pipeline with the store chip enables off, so a reset that arrives
during a decoder stall clears the beats frozen in the pipeline. The reset is
held for at least four cycles, which gives every gated register at least one
edge.

The core side of the register-port handshake is reset by ``reg_rst_n``
synchronized to ``clk``, and never by ``rst_n``. A core reset only holds the
access off until it ends.

Scan
----

Every flip-flop is replaced by a scan flip-flop after synthesis. Each slice
has two chains on ``clk``, and the top has one chain on ``clk`` and one on
``reg_clk``, 18 in all. The chains are stitched by placement order. Clock
gates take ``scan_en`` on their test pin, so every gated register shifts.
The scan ports exist in the RTL with the outputs tied to 0, so that the
slice's LEF and RTL agree.
