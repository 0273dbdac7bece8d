Slice microarchitecture
=======================

A slice (``src_slice``) serves four tracks. On the capture side it deskews
the four tracks of one pass and writes them into that pass's store macro. On
the replay side it reads the same word from every pass of the replay, one word
a cycle, and runs it through a pipeline that marks defects, locates erasures
across the tracks and combines the weighted LLRs. The two sides use different
macros, so a capture into one pass can run while a replay reads the others.

The port contract is in the retry combiner specification, section Slice
interface, and the exact function of detection, erasure, combining and counts
is in the interface document, section Replays. This document describes how the
slice implements them.

Units
-----

==================  =========================  ==============================================
Unit                Module                     Holds
==================  =========================  ==============================================
control             ``src_slice_control``      reset and advance registers, command pulses,
                                               replay mask and thresholds, pipeline clock gate
input register      ``src_slice_input``        ``det_valid`` and ``det_data`` at the edge
capture             ``src_slice_capture``      beat counters, 4 deskew macros, store writer,
                                               ``st_full``, ``st_busy``, ``st_short``
store               ``src_slice_store``        ``PASSES`` store macros with their clock gates,
                                               read address, read-data register
detector            ``src_slice_detect``       per-position marks, nine-beat line, window
                                               sums, thresholds
locator             ``src_slice_locate``       region line, widened flags, neighbor hop,
                                               spreading
combiner            ``src_slice_combine``      products, sums, clamp, LLR delay line
counters            ``src_slice_counters``     running and latched disagreement counts
weights             ``src_slice_weights``      active, pending and replay weights
readout             ``src_slice_readout``      ``st_sel`` register and ``st_data`` multiplexer
output register     ``src_slice_output``       ``out_valid``, ``out_last``, ``out_data``
==================  =========================  ==============================================

The macros sit behind ``src_store_ram`` (``fakeram_256x64``) and
``src_deskew_ram`` (``fakeregfile_64x64``, read and write clock both on
``clk``). Every input is registered once before it is used, except
``scan_en``, which goes straight to the test pins of the clock gates. Every
output comes from a register.

Data layout
-----------

A deskew word holds four beats of one track, beat ``4w+l`` in lane ``l``
(bits ``16l+15`` to ``16l``). A store word holds one beat of all four tracks,
``{track3, track2, track1, track0}``, 16 bits each in the ``det_data``
layout, so store word ``j`` of pass ``p`` carries positions ``2j`` and
``2j+1`` of every track of the slice.

Capture
-------

``ctl_capture`` opens a capture into ``ctl_pass``. It clears the four beat
counters, resets the writer to word 0 and sets the weights of that pass to 8.
While the capture is open, each valid beat of track ``t`` is written into
deskew buffer ``t`` at word ``i/4`` with a write mask on lane ``i%4``. The
data is replicated to all four lanes, so no shifter is needed. A counter
stops at 256, and beats past it are dropped. ``ctl_close`` ends the capture;
a beat in the same cycle as ``ctl_close`` is still taken.

The writer walks the store words ``j`` from 0 to 255, one a cycle at most. It
reads deskew word ``j/4`` of all four tracks once every counter is above ``j``
or once the capture has closed. In the next cycle it selects lane ``j%4`` of
each track, and in the cycle after that it writes store word ``j``. A track
whose counter is at most ``j`` after the close has its lane written as 0,
which is amplitude class 0 and LLR 0. Each deskew word is read four times,
once per lane, so the slice needs no 256-bit holding register.

For example, with track 2 starting 30 cycles after the others, the writer
waits at word 0 for 30 cycles and then follows track 2. Each store word is
written at the end of the fourth cycle after the last of its beats is at the
slice pins. If
track 2 never delivers, the writer waits at word 0 until the close and then
writes all 256 words in 256 cycles with track 2 as erasures.

Note that the writer reads a deskew word while a track may be writing another
lane of the same word. The deskew model returns the old word in that case, and
the writer only uses lanes that were written in earlier cycles, so a macro
that returns the new word serves as well.

The status outputs behave as follows, counted in cycles at the slice pins:

===============  ==================================================================
Output           Behaviour
===============  ==================================================================
``st_full``      1 from exactly 3 cycles after a track's 256th beat is on
                 ``det_valid``, cleared 2 cycles after the next ``ctl_capture``
``st_busy``      1 from 2 cycles after ``ctl_capture`` to the cycle after the last
                 store write, and 0 again at most 261 cycles after ``ctl_close``
``st_short``     1 for each track with fewer than 256 beats, updated while the
                 capture drains and held until the next capture closes
===============  ==================================================================

Replay pipeline
---------------

``ctl_replay`` sets the read address to 0 and latches ``ctl_mask``,
``cfg_disagree`` and ``cfg_collapse``. The read address is shared by all
store macros. Each move of the pipeline reads the next word from every pass
in the replay, until the address reaches 256. A beat tag (valid, first, last)
is set when the word is read and travels with it, so the positions past 511
enter the pipeline as invalid beats.

The pipeline is one shift register as far as timing goes. The table counts
edges from the edge that launches the read address of beat ``b``, with the
pipeline moving at every edge. The flag path sets the latency, and the LLRs
wait for their flags.

====  =========  ===========================================================
Edge  Path       Register loaded at the edge
====  =========  ===========================================================
0     both       read address of ``b``
1     both       store macro output (word ``b``), beat tag
2     both       read data of every pass of the replay
3     flag       marks of ``b`` enter the nine-beat line
3     LLR        products ``w x llr`` and LLR signs
4     LLR        pair sums
5     LLR        sum
6     LLR        shift and clamp to 7 bits, disagreeing passes
7     LLR        running disagreement counts
7     flag       marks of ``b+4`` enter the line
8     flag       window sums of ``b``
9     flag       region of ``b``
13    flag       region of ``b+4``
14    flag       widened flag of ``b``, driven on ``nb_*_out``
15    flag       neighbor flags and a copy of the local flags
15    LLR        end of the LLR delay line
16    both       output register (``{erase, llr}``), ``out_valid``,
                 ``out_last``
====  =========  ===========================================================

The slice takes 16 cycles and the top adds 2 (wire to the output buffer, and
the buffer register at the port), so a beat reaches the port 18 cycles after
its read address, against the limit of 28. The combiner runs in parallel with
the detector, not after it, and adds nothing to the latency.

The two look-ahead steps come from the window definitions. Position ``2b+1``
counts marks up to position ``2b+8``, which is in beat ``b+4``, so the window
sums of ``b`` wait until beat ``b+4`` has entered the line (edges 3 to 7).
The widened flag of ``2b+1`` takes regions up to ``2b+9``, again in beat
``b+4``, so the flag of ``b`` waits for the region of ``b+4`` (edges 9 to
13).

The LLRs leave the combiner at edge 6 and wait in a delay line of 9 stages,
where they are only 56 bits a slice (4 tracks, 2 positions, 7 bits) instead
of the 256 bits of raw symbols.

With ``ctl_adv`` held at 1 from the cycle after ``ctl_replay``, the first
``out_valid`` comes 18 cycles after the ``ctl_replay`` cycle: one cycle for
the input register, one for the read address, and 16 for the pipeline.

Advance, freeze and clock gating
--------------------------------

``ctl_adv`` is registered once (``advance``), and that register enables the
pipeline clock gate (``src_clock_gate``, test pin on ``scan_en``). Every
register of the replay pipeline, from the beat tag at the macro to the output
register, is on the gated clock ``pipe_clk``. Since all eight slices register
the same ``ctl_adv``, they freeze and move on the same edge.

Each store macro has its own clock gate:

==============  ================================================================
Signal          Value for the macro of pass ``p``
==============  ================================================================
gate enable     capture write to ``p``, or ``advance`` with ``p`` in the replay,
                or reset
``ce_in``       not reset, and either a capture write to ``p`` or ``advance``
                with ``p`` in the replay and the read address below 256
``we_in``       capture write to ``p``
``addr_in``     writer address during a capture write, read address otherwise
==============  ================================================================

A macro therefore sees a clock edge only when it is written or when the
replay moves. During a freeze it gets no edge and keeps its read data, which
is the word that the next move will take into the read-data register. The
model also holds ``rd_out`` whenever ``ce_in`` is low, so the read data
survives either way.

``out_valid`` is the one output of the replay side on the free-running
clock. It is 1 in the cycle after a move that places a valid beat in the
output register, so each beat is marked exactly once, however long the
freeze. For example, with ``ctl_adv`` at 1, 0, 0, 1 in cycles ``c`` to
``c+3``, the pipeline moves at the ends of cycles ``c+1`` and ``c+4``, and
``out_valid`` is 1 in ``c+2`` and ``c+5`` and 0 in between, while
``out_data`` holds.

Detector and locator
--------------------

A position is marked as disagreeing when a pass of the replay has a positive
LLR and another a negative one, and as collapsed when every pass of the
replay has amplitude class 0. Marks of invalid beats are 0. The line holds
the marks of nine beats, newest at index 0. With beat ``b`` at index 4, the
window sums are:

* ``D(2b)``: both halves of indices 1 to 8;
* ``D(2b+1)``: the odd half of index 8, both halves of indices 1 to 7 and the
  even half of index 0.

Both share 15 of their 16 marks. The window stage registers the shared sum
(4 bits, a balanced adder tree) and the two odd marks. The threshold stage
compares the shared sum with the threshold, or with the threshold less one
where the odd mark is set. Both values are latched at ``ctl_replay``, so the
compare is all the stage does. A threshold of 0 disables its kind.

Positions outside the segment never count, because the invalid beats before
and after a replay enter the line as zeros. A region can still be flagged at
a position just outside the segment, but only where the nearest position
inside it is flagged too: its window holds every mark that the outside window
holds, and it is inside the same widening range. So the regions need no
masking of their own.

The locator keeps the regions of eight beats. With the region of ``b+4`` at
its input, the widened flag of ``2b`` is the OR of the odd region of ``b-4``,
all regions of ``b-3`` to ``b+3`` and the even region of ``b+4``, and the flag
of ``2b+1`` the OR of all regions of ``b-3`` to ``b+4``.

Neighbor hop
------------

``nb_lo_out`` is the widened flag register of local track 0 and ``nb_hi_out``
that of local track 3, bit ``p`` for position ``2b+p``. One cycle later each
slice registers ``nb_lo_in`` and ``nb_hi_in`` together with a copy of its own
four flags, all on ``pipe_clk``. The erase bit of track ``t`` is the OR of
the flags of tracks ``t-1``, ``t`` and ``t+1`` from these registers, where
track ``-1`` is ``nb_lo_in`` and track 4 is ``nb_hi_in``, and it goes straight
into the output register. The hop is one register to one register across the
top, and during a freeze both ends hold.

Combiner
--------

The combiner takes four stages:

============  ===========================================================  =======
Stage         Function                                                     Width
============  ===========================================================  =======
products      ``w x llr`` per pass, weight 4 bits unsigned, LLR 6 bits     10 bits
pair sums     passes 0 and 1, 2 and 3 (and 4 when ``PASSES`` is 5)         11 bits
sum           sum of the pairs                                             13 bits
clamp         ``S >>> 3`` clamped to -63 and +63, and the passes whose     7 bits
              LLR sign differs from the sign of ``S``
============  ===========================================================  =======

The weights come from a register that holds the active weight for passes in
the replay and 0 for the others, so the multipliers start at a flip-flop. The
signs of the pass LLRs travel with the sums, and a pass outside the replay
has no sign. The sign of ``S`` is taken from the full 13-bit sum, so a sum of
5 is positive although it shifts to 0. The sum is exact for up to five passes
(at most 5 x 15 x 32 = 2,400 in magnitude).

Disagreement counters
---------------------

Each track and pass has a 10-bit running count on ``pipe_clk``, which adds
the disagreeing positions of each valid beat. The first beat of a replay
restarts it, so no clear is needed between replays. The last beat writes its
total into the latched count, which ``st_sel`` reads. A count reaches at most
512, and passes outside the replay count 0.

Weights
-------

Each track and pass has an active and a pending weight, both reset to 8. The
``wt_*`` inputs are registered once, so all of them act one cycle after the
pins, in the same relation as at the pins.

==============================  ==============================================
Event in one cycle              Result
==============================  ==============================================
``ctl_capture`` for pass ``p``  active and pending of ``p`` are 8 on all
                                tracks, whatever else happens to ``p``
``wt_commit``                   active takes the pending weights
``wt_we``                       the selected pending weight takes ``wt_data``
``wt_revert``                   pending takes the active weights, except an
                                entry written by ``wt_we`` in the same cycle
==============================  ==============================================

A select ``wt_sel`` with a pass of ``PASSES`` or above writes nothing.

Readout
-------

``st_sel`` is registered, and the selected count or active weight is
registered into ``st_data``, so ``st_data`` shows the value two cycles after
``st_sel``. A pass of ``PASSES`` or above reads 0, and a weight reads in bits
3 to 0.

Reset
-----

``rst_n`` is registered once, and the registered value is the synchronous
reset of the whole slice. While it is active, the pipeline clock gate and
every store clock gate are open and every ``ce_in`` is 0, so the registers
behind a gate are reset as well and no macro is accessed. The outputs read 0
from the second cycle of ``rst_n`` low, because of the register.

The reset clears the control pulses, the replay mask and thresholds, the
capture state (open, counters, writer, store write enables, ``st_full``,
``st_busy``, ``st_short``), the read address (to 256, idle), every beat tag,
the mark and region lines, the flags and neighbor registers, the counts, the
weights (to 8), ``out_valid``, ``out_last`` and ``st_data``. Data registers
(input data, read data, products, sums and the LLR line, ``out_data``) are
not reset, since an invalid tag covers them. The macros keep their contents
through a reset.

A reset in the middle of a replay leaves only invalid beats and zero lines
behind it, so the next replay starts clean.

Macro models
------------

The testbench uses the project's own models in ``tb/macro``, with the
Liberty pin names.

=====================  ============================================================
Model                  Behaviour
=====================  ============================================================
``fakeram_256x64``     A write (``ce_in`` and ``we_in``) replaces the word and
                       leaves ``rd_out`` unchanged. A read (``ce_in``, not
                       ``we_in``) loads ``rd_out`` at the clock edge. Without
                       ``ce_in``, ``rd_out`` holds.
``fakeregfile_64x64``  A write replaces the bits set in ``wmask_in``. A read loads
                       ``rdata_out`` at the ``rclk`` edge and returns the old word
                       when the same word is written in that cycle. Without
                       ``ren_in``, ``rdata_out`` holds.
=====================  ============================================================

Trial synthesis
---------------

The slice was synthesized with Yosys (read_slang, ``PASSES`` = 4) and mapped
by ABC to the ASAP7 RVT cells at the SS corner with a target of 888 ps, the
macros and the clock-gate cell kept as black boxes. Flip-flops are plain
``DFFHQx4`` cells, before scan insertion.

=================  ======  ===========  ===========
Unit               Cells   Flip-flops   Area (um2)
=================  ======  ===========  ===========
control            119     46           23.9
input register     73      68           25.2
capture            739     144          109.7
store              394     271          109.7
detector           1,044   200          166.5
locator            185     80           39.6
combiner           5,940   1,406        1,046.1
counters           1,447   320          241.6
weights            781     204          128.5
readout            350     16           38.3
output register    69      66           24.3
clock gates        5                    1.3
total              11,148  2,821        1,954.9
=================  ======  ===========  ===========

The macros add 3,668 um2 (four store and four deskew macros). The combiner's
flip-flops are mostly the products (320), the pair sums (176), the sums
(104), the sign bits (192) and the LLR delay line (504). The total is for
``PASSES`` = 4, and the slice also elaborates with 3 and 5 passes.

A timing estimate of that netlist in OpenROAD, after ``repair_design`` and
``repair_timing`` without placement, with ideal clocks, wire-load estimates,
25 ps uncertainty and a 5% late derate, meets 888.8 ps. The deepest stages
are the products (about 15 cells deep, 145 ps of slack), the running counts
(138 ps), the window sums (170 ps) and the sum (223 ps). The capture counters
show less (13 ps), but only because their reset and open term stays on one
unbuffered cell without placement. This estimate rests on typical-only SRAM
views and no parasitics, and placement has not been run.

The RTL also elaborates in Icarus, and a short four-state run (reset, a
capture, a replay with a toggling advance) leaves no control output unknown.
