Integration notes
=================

The retry combiner ``src_top`` reaches the chip as one hardened block of
606.528 x 278.64 um. It holds eight hardened slices ``src_slice`` in two rows
of four and the top's own logic in the strips and margins around them. The
detector bus enters on the west edge, the decoder stream and the feedback
link sit on the east edge, and the clocks, resets, register port and scan
pins are on the south edge. Supply comes in on M9.

These notes give what the chip needs to place, clock, time and test the
block, and what the top in turn assumes about its slices. Each table and
paragraph names the layout that its figures come from.

The figures come from slice-35 and top-50 (runs ``slice-35`` and ``top-50``
of ``runs/runs.csv``). Slice-35 is the slice of run I, the layout of the
repaired register port and sequencer RTL of commit ``93a3e22`` (record Four
port defects and the layout of the repaired RTL, section Run I), and its
final DEF and GDS equal those of slice-33. Top-50 is run I's top, placed and
clocked at commit ``eee604a`` and routed at ``95012fa`` (the routed database
that top-47 was finished from), and finished by the ECO of commit
``91d703e`` in clone L, a clone of main with a copy of run I's build. The
RTL, constraints and flow of ``91d703e`` are those of the head. The ECO
spreads the buffers and inverters after the launch register of every slice
input near its port budget evenly along its path round the slices, and keeps
the register and its clock (record The st_sel port budget, top-49 and the
head's ECO). Top-50's final DEF and GDS are ``abf248c5e0dfc518`` and
``d9d509181b6691c7`` (SHA-256, first 16 hex digits). The top's views and the
flat reports are those of clone L (record Flat reports on slice-35 and
top-50).

Top-50's sign-off in clone L (``signoff run --record``) passed, with 29
checks passed and five not applicable, and the top's IR drop below is from
it. The own scripts passed on top-50 (4 passed, 0 failed), and their flat
timing check judges every slice port budget. ``make flat-reports`` and
``make handoff`` rebuild the timing figures from whatever layouts are in
``build/``.

Hand-off views
--------------

``make handoff`` copies the views of both levels into ``build/handoff``,
one folder a level, and writes ``MANIFEST.tsv`` beside them. The manifest
names each file with its level, kind, corner, mode, the run that made it
(from ``runs/runs.csv``), that run's commit, the file it was copied from and
its SHA-256. The target only reads the layouts: it depends on the views
stages of both levels, which find their keys unchanged once the main run has
finished.

The folder handed off now holds slice-35 and top-50 (18 files, manifest
SHA-256 ``198a914a536b74c2``). ``signoff run --release`` gave SIGNOFF PASS
on both layouts, with 29 checks on the slice and 30 on the top.

==========================  =================================================
File (in each level)        Content
==========================  =================================================
``LEVEL.gds``               layout; the top's merges the slice's, and the
                            SRAM cells are left empty (LEF only in the kit)
``LEVEL.lef``               abstract with signal pins and supply pins
``LEVEL_SS.lib``,           timing model at each corner, written from the
``LEVEL_TT.lib``,           functional SDC without its driving cell, one
``LEVEL_FF.lib``            OpenROAD session a corner
``LEVEL.v``                 final netlist with trees, hold buffers, scan
                            chains and fill
``LEVEL.spef``              parasitics; ASAP7 has one set of extraction
                            rules, so one file serves every corner
``LEVEL.func.sdc``,         the constraints of each mode as the level was
``LEVEL.shift.sdc``         signed off, taken from git at the run's commit
==========================  =================================================

Both levels' Liberty files are written without a driver on the inputs. A
driver on ``clk`` would be counted into every arc of the view (about 25 ps)
and into the clock insertion, so hold at the block's pins would look better
than it is. The slice's views stage sets ``::views_without_drivers``, which
its SDC tests before ``set_driving_cell``. The top's SDC has no such test,
so its views stage writes a copy of the functional SDC without the
``set_driving_cell`` line and reads that copy for the Liberty. The views
stage writes all three corners of the top's Liberty from the routed
database (top-50).

Every input pin (and bus) of both levels' Liberty carries
``max_transition : 320`` (ps), the kit's limit for a cell pin, added by the
views stage after ``write_timing_model``, which writes none. The inputs'
setup and hold constraints in these views are scalars, taken at the sharp
edge of the SDC without drivers, so they hold only for edges well inside
that limit: each level was closed with a BUFx4 driving every input. A chip
flow repairs to the limit like at any cell pin. On top-19, made before the
limit, 200 of the 952 slice input pins saw more than 320 ps, and flat timing
missed setup by 65.9 ps on one of them. Views written before commit
``793f9d2`` (among them top-19's and slice-13's) carry no limit.

The SDC files source the sign-off's ``sdc.tcl`` for ``at_mean_arrival``,
which sets every port budget against the layout's mean clock arrival, so a
chip flow must provide that procedure or read the budgets below as numbers.

make handoff also checks the top's LEF against the top floorplan document
(section Pins): every port has a pin on its planned edge and layer, tracks 0
to 15 sit on the north half of the west and east edges, the register port
and resets lie west of ``clk`` and the scan controls east of it, and both
supply pins are on M9 only. ``make check-handoff-lef-bad`` runs the same
check on a LEF with a pin moved, a pin removed and VDD on M8, and passes
only if all three are caught.

Pins
----

==================================  =====  =====  =============================
Ports                               Edge   Layer  Place
==================================  =====  =====  =============================
``det_valid``, ``det_data``         west   M4     tracks 0 to 15 on the north
                                                  half (track 0 at the top),
                                                  16 to 31 on the south half
``out_data``                        east   M4     the same split as the
                                                  detectors
``out_valid``, ``out_last``,        east   M4     beside the middle channel
``out_ready``, ``fb_*``
``clk``                             south  M5     x = 303.2 um, under the
                                                  central column channel
``rst_n``, ``reg_*``                south  M5     west of ``clk``
``scan_en``, ``scan_mode``,         south  M5     east of ``clk``
chains 16 and 17
chains 0 to 15                      south  M5     under the vertical channel
                                                  nearest to the slice
==================================  =====  =====  =============================

Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output as
loaded with 5 fF. The ports themselves are described in the interface
document.

Clocks
------

===========  ===========  ===================================================
Clock        Period       Reaches
===========  ===========  ===================================================
``clk``      888.8 ps     the eight slices and the top's core registers;
             (1.125 GHz)  10 ns in shift mode
``reg_clk``  10 ns        the register port's 36 flip-flops and scan chain 17
===========  ===========  ===================================================

The two clocks are asynchronous. Only the register port crosses between
them, through the synchronizers of the top document (section Register port).

``clk`` enters at the middle of the south edge. A trunk and an H-tree of
BUFx16f bring it up the central column channel to the middle channel and out
to the eight slice clock pins, all six buffers from the pin. The top's own
registers are fed from the two pair buffers of the H-tree through twelve
regional taps. Each region's free registers and each copy of an output
buffer clock gate form a group, and every group is delayed by its own chain
of buffers until its earliest and latest registers lie in a window after the
slice clock pins that ends at the slice's latest sink. In slice-35 that sink
is a store macro at 286.6 ps after its pin at SS (the slice's clock budget),
so run I's clock stage placed the window at 246.6 to 286.6 ps (slice-27 and
top-35 had 286.7 ps and 246.7 to 286.7 ps). The whole block then stays
within the skew limit of 100 ps with about 60 ps to spare for what routing
changes. ``reg_clk`` has a small tree of its own.

That clock stage put the slice pins at a mean of 283.1 ps from the block's
pin at SS, so the window ran from 529.7 to 569.7 ps. After its last round
the top's registers lay at 533.4 to 580.6 ps, and four of the 82 groups (the
free registers of ``east_north``, ``east_south``, ``north_2`` and
``north_3``) ended up to 10.9 ps past the window. These are the clock
stage's estimates before routing.

The chip's tree should treat each clock pin as a sink with the block's mean
insertion to the registers behind its ports. Every port budget of the block
counts from that mean, so a chip register clocked at the block's pin time
plus this latency sees the budgets as written:

===========  ========  ========  ========  ============================
Clock        SS        TT        FF        Registers
===========  ========  ========  ========  ============================
``clk``      466.5 ps  353.3 ps  290.0 ps  5,934 top flip-flops
``reg_clk``  68.2 ps   49.1 ps   39.5 ps   36 register port flip-flops
===========  ========  ========  ========  ============================

The means are those of early and late arrival that top-50's views stage
wrote, and its sign-off reads the same. The register counts are top-50's,
from the same files (5,934 ``clk`` and 36 ``reg_clk`` flip-flops), and they
equal the lengths of its scan chains 16 and 17. Top-35 had 5,885 ``clk``
flip-flops and a mean of 454 ps at SS. At SS the top's registers and the
slices' flip-flops have about the same mean arrival, 466.5 ps against 470.0
ps (233.2 ps at the slice pins plus slice-35's own 236.8 ps), inside the
window that keeps the block's skew within its limit.

Both levels' Liberty files carry a ``min_clock_tree_path`` and a
``max_clock_tree_path`` arc for each edge of each clock pin. The views stage
writes their values again after ``write_timing_model``, from
``report_clock_latency -include_internal_latency`` in the same session: the
min arc is the earliest latency of the clock's registers and the max arc the
latest, with the insertion inside a slice taken from the slice's view. We do
this because ``write_timing_model`` picks the earliest and the latest
register of each edge with a slice's own insertion counted, and then writes
only the latency up to the slice's clock pin. On top-31 at SS, without
derates, it wrote 198.3 and 220.7 ps for the rising edge (``u_slice2/clk``
and ``u_slice6/clk``), where the timer reads 407.9 to 487.8 ps. Like every
other arc of the views, the clock tree arcs carry no derates, because the
chip's timer applies its own. ``make handoff`` compares every view with the
timer on its own layout (own sign-off scripts document, section View check).
The views handed off with top-31 were written before the arcs were
rewritten, and 11 of the top's 12 ``clk`` arcs fail that check. ``make
handoff`` in clone L checked the views of slice-35 and top-50 (264 items of
the slice and 246 of the top passed, none failed). The largest differences
were:

=================================  =========  =========  =========
Figure                             SS         TT         FF
=================================  =========  =========  =========
slice clock tree arcs              0.000 ps   0.000 ps   0.000 ps
slice port slacks, no derates      0.68 ps    0.66 ps    0.68 ps
top clock tree arcs                0.000 ps   0.000 ps   0.000 ps
top port slacks, no derates        0.34 ps    0.33 ps    0.34 ps
=================================  =========  =========  =========

Three things cannot be carried by a view, and a chip flow that times the
block on its views must allow for them (figures at SS, views of slice-35 and
top-50). An output arc has one delay, taken from the late path, so hold at
an output is up to 29.3 ps (slice) and 38.9 ps (top) optimistic. The inputs'
setup and hold constraints are written without derates, and a timer does not
derate a constraint, so with the sign-off derates the inputs are up to 19.1
ps (slice) and 38.6 ps (top) optimistic. The top's register port inputs and
both resets are bounded by ``set_max_delay -ignore_clock_latency``, which
the view turns into a setup check with the insertion inside counted. That is
up to 447.3 ps optimistic (``reg_we``), where the layout keeps at least
298.6 ps of slack on these paths (``reg_rst_n`` to ``reg_ack``). Flat timing
reads the netlists and is not affected by any of the three.

Block clock budget for the chip
-------------------------------

The specification gives the block an insertion of at most 595 ps from the
clock pin to any flip-flop or SRAM clock pin at SS and a skew of at most
100 ps through the hierarchy. Flat timing of the assembled block, with
slice-35 in each of the eight places and top-50, both with their extracted
parasitics, measures in functional mode:

=======================  ========  ========  ========  ========
Figure                   SS        FF        Limit     Sinks
=======================  ========  ========  ========  ========
``clk`` insertion        410.8 to  254.5 to  595 ps    31,958
                         547.9 ps  341.1 ps
``clk`` skew             72.6 ps   47.6 ps   100 ps
``clk`` skew, flops      59.7 ps   46.4 ps             31,854
alone
SRAM clock pins, late    519.1 to  320.8 to            104
arrival                  547.9 ps  341.1 ps
``reg_clk`` insertion    61.8 to   35.6 to             36
                         74.9 ps   43.6 ps
``reg_clk`` skew         2.3 ps    2.1 ps
=======================  ========  ========  ========  ========

These come from the flat reports of top-50 in clone L (record Flat reports
on slice-35 and top-50). Insertion runs from the earliest early arrival to
the latest late arrival, with the early derate (0.95) and the late one
(1.05), and the SRAM pins with 0.90 and 1.10. Skew is the spread of the late
arrivals, so the SRAM row runs from the latest late arrival less the SRAM
pins' skew to the latest. At both corners the latest pin of the block is an
SRAM clock pin inside a slice, that of the store macro
``u_slice6/u_store.g_pass[3].u_ram.u_macro``, and at SS the skew runs from
``u_input.station_data[89]`` in the top's input unit to it, as ``make
check-flat-timing`` reports. In top-17 the earliest were two output buffer
registers behind gate copies without a tree of their own, and the skew was
142.1 ps.

In shift mode ``scan_en`` is left free in flat timing, so that every
register behind a clock gate is clocked. Holding it at 1, as the shift
constraints do, stops OpenSTA's clock at every gate.

Port timing at the block's pins
-------------------------------

The block needs the following at its pins, in ps from the mean clock
arrival above, as ``constraints/src_top.func.sdc`` and the top's sign-off
limits give them. An input figure is the latest (max) or earliest (min)
arrival that the chip may deliver; an output figure is the time the chip
keeps for itself after the pin (max) or the hold it may ask for (min).

==================================  =====  =========  =====  =====  ============
Ports                               Dir    Clock      Max    Min    Note
==================================  =====  =========  =====  =====  ============
``det_valid``, ``det_data``         in     clk        355    0
``out_ready``, ``fb_valid``,        in     clk        445    0
``fb_data``
``out_valid``, ``out_last``,        out    clk        400    0
``out_data``, ``fb_ready``
``reg_req``, ``reg_we``,            in     reg_clk    5,000  0      see below
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``          out    reg_clk    5,000  0
``rst_n``, ``reg_rst_n``            in     clk        0      none   asynchronous
``scan_in[0..16]``,                 in,    clk        444.4  0      idle in
``scan_out[0..16]``                 out                             functional
                                                                    mode
``scan_in[17]``, ``scan_out[17]``   in,    reg_clk    5,000  0
                                    out
all inputs and outputs, shift mode  both   either     5,000  0
==================================  =====  =========  =====  =====  ============

Each reset is asserted asynchronously and reaches the first stage of its
synchronizers, which the SDC bounds by one core period from the pin with no
hold check. ``reg_rst_n`` also gates ``reg_ack`` through logic alone, and
that path is bounded by 5,888.8 ps from pin to pin, the 5 ns output budget
included. ``reg_req`` reaches only its synchronizer, bounded by 5,888.8 ps.
The core takes ``reg_we``, ``reg_addr`` and ``reg_wdata`` at the eighth core
edge after the synchronizer's first stage took ``reg_req``, so they are
bounded by 7,110.4 ps to the core registers (the 5 ns port budget plus
2,110.4 ps on chip). The chip may launch them from the same ``reg_clk`` edge
as ``reg_req`` or earlier, each within its 5 ns.

Resets
------

Each reset can be asserted alone. Both are active low, asserted
asynchronously and released through two-stage synchronizers, and each must
be held for at least four cycles of its own clock while that clock runs.

=================  =========================================================
Reset alone        Effect
=================  =========================================================
``rst_n``          stops captures and replays, marks every pass empty, holds
                   ``out_valid`` and ``fb_ready`` at 0, ignores the
                   detectors, ends a feedback round and returns every core
                   register and weight to its reset value. The slices leave
                   reset two cycles after the top's units. A register
                   request made before or during the reset is served once
                   after it, and a write performed just before it whose
                   ``reg_ack`` had not yet risen is performed again after it
                   (interface document, Reset behaviour).
``reg_rst_n``      abandons the handshake in flight and holds ``reg_ack``
                   at 0 from the moment the pin falls. An access already
                   performed by the core stays done.
                   Captures, replays, feedback and the registers carry on.
=================  =========================================================

Shift mode holds both resets high. With ``scan_mode`` at 1 the synchronizers
are bypassed, so a low reset would clear the chains.

Register port
-------------

The register port is a four-phase handshake in the ``reg_clk`` domain. The
master sets ``reg_we``, ``reg_addr`` and ``reg_wdata``, raises ``reg_req``
and holds all four until ``reg_ack`` rises. The request crosses into ``clk``
through a two-stage synchronizer, the core performs the access once, and
the acknowledge level returns to ``reg_clk`` through a second synchronizer.
``reg_rdata`` is loaded on the ``reg_clk`` edge at which ``reg_ack`` rises
and holds until ``reg_ack`` falls. The master then lowers ``reg_req``, the
block lowers ``reg_ack``, and the next request may start once ``reg_ack`` is
seen low.

=====================================================  ========================
Step                                                   Time
=====================================================  ========================
``reg_req`` high to ``reg_ack`` high to ``reg_req``    about 6 ``reg_clk``
low to ``reg_ack`` low                                 cycles, as the interface
                                                       document gives
``reg_req`` high to the first beat of a commanded      31 ``clk`` cycles in the
replay                                                 bench, 40 at most
=====================================================  ========================

``WEIGHT`` and ``COUNT`` reads wait for the weight unit, so they can take
longer.

Scan chains
-----------

Every flip-flop of the block is an ``SDFH`` scan flip-flop with ``SE`` on
``scan_en``, and every clock gate's test enable is on ``scan_en`` too, so
the whole block shifts with every gate open. A pattern is loaded with
``scan_mode`` and ``scan_en`` at 1, both resets at 1 and both clocks at
10 ns, and captured with ``scan_en`` at 0.

=============  ============  =========  ==========  ========================
Chains         Level         Clock      Flops       Out at ``scan_out``
=============  ============  =========  ==========  ========================
``2k``         slice ``k``   clk        1,580       as loaded
``2k+1``       slice ``k``   clk        1,660       as loaded
16             top           clk        5,934       as loaded
17             top           reg_clk    36          as loaded
=============  ============  =========  ==========  ========================

The lengths are those that run I's scan stages stitched. The slice's scan
stage put 1,580 and 1,660 flops on the two chains of slice-35, the same
lengths as in slice-27. The top's scan stage put all 5,970 of the top's
flip-flops on chains 16 and 17, and the ECO keeps them: they are the 5,934
``clk`` and 36 ``reg_clk`` flip-flops that top-50's views stage counts. The
scan stage's log reads::

  scan: chain 16 has 5934 flops, from u_station6.slice_cfg_collapse\[2\]$_DFF_P_ to u_station6.slice_cfg_collapse\[3\]$_DFF_P_
  scan: chain 17 has 36 flops, from u_register_port.reg_rdata\[21\]$_DFFE_PN_ to u_register_port.reg_rdata\[23\]$_DFFE_PN_

The scan shift check of the own scripts shifted all 18 chains at these
lengths through top-50's final netlist with slice-35 in every place (20
passed, 0 failed), and slice-35's two chains through its own final netlist
(3 passed, 0 failed).

The longest chain, 16, needs 5,934 shifts, 59.3 us a pattern at 10 ns.

Every chain length can change with a layout run, and with it whether the
chain inverts. Slice-21 had 1,579 and 1,661 flops on its two chains, so both
returned every bit inverted. In slice-27 the first chain was one flop longer
and the second one flop shorter, so both returned every bit as loaded, and
slice-35 has the same lengths. Chain 16 of the top had 5,885 flops in top-31
and top-35 and returned every bit inverted. In top-50 it has 5,934 flops
and returns every bit as loaded.

``SDFH`` has only the inverted output ``QN``, and each flop's ``SI`` takes
the previous flop's ``QN``, so every stage inverts. Counting the first flop
of a chain as flop 1, a bit ``b`` shifted in at ``scan_in`` is held as ``b``
in every odd flop and as ``not b`` in every even one, and a chain of ``n``
flops returns it at ``scan_out`` inverted when ``n`` is odd. A pattern
generator must therefore load flop ``i`` of a chain through the bit
``v xor ((i - 1) mod 2)`` for a wanted state ``v``, and after capture expect
the state of flop ``i`` at ``scan_out`` as ``v xor ((n - i + 1) mod 2)``.
In slice-35 and top-50 every chain has an even length, so every chain
returns every bit as loaded. The scan DEF of the top is not handed off, but
the chain order can be read from the netlist.

After scan test, a functional start needs both resets asserted with
``scan_mode`` and ``scan_en`` at 0: ``rst_n`` for at least four ``clk``
cycles and ``reg_rst_n`` for four ``reg_clk`` cycles. Until then the control
registers, among them the output buffer's two read pointer copies, hold the
last pattern's values.

Supply
------

The top has two supply pins, ``VDD`` and ``VSS``, on M9. Each is a set of
bump sites: a grid of 12 columns by 6 rows at 47.088 x 46.44 um, one column
over the middle of each slice, the two nets alternating like a chessboard,
36 sites a net. Each site is a 16 um square, and its pin is the part of its
own net's M9 straps under it (144 shapes a net in the LEF of top-50). The
chip is expected to land one bump on every site. The grid below them is
derived in the top floorplan document (section Power grid).

The static IR-drop limit of 3% of the supply a rail is shared between the
levels, because their drops add: the top may spend 2.25% and each slice
0.75%. Sign-off reads each level fed at its own pins:

=========  ==========  ==========  =========
Level      VDD         VSS         Run
=========  ==========  ==========  =========
slice      0.516%      0.487%      slice-35
top        1.026%      0.878%      top-50
sum        1.54%       1.36%
=========  ==========  ==========  =========

The slice's figures are from slice-35's sign-off in run I (``signoff run
--record``), which read 0.51629% on VDD and 0.48657% on VSS, both at the
deskew macro of track 2. Slice-35's sign-off in clone L read the same.

The top's figures are from top-50's sign-off in clone L, which read 1.0264%
on VDD and 0.87771% on VSS. The worst node is the inverter ``_23510_`` at
(1.755, 143.37) um on VDD and the clock leaf buffer
``clkbuf_leaf_26_clock_tap_west_south_free_net`` at (2.214, 143.1) um on
VSS, two cells side by side on the west edge.

Partition clock budget
----------------------

The top is built against the slice's clock budget, the insertion from the
slice's clock pin to its flip-flops, store macros and deskew macros, which
the slice's views stage writes as ``clock_budget_SS.txt`` and
``clock_budget_FF.txt``. Flat timing reads the same insertion in each of the
eight placements, from the top's buffer that drives the slice's clock pin:

==============  ======  ====================  ====================
Clock pins      Pins    SS budget /           FF budget /
                        flat (ps)             flat (ps)
==============  ======  ====================  ====================
flip-flops      3,240   209.6-273.7 /         129.1-172.8 /
                        219.6-288.1           135.4-181.1
store macros    5       248.1-286.6 /         148.6-174.0 /
                        260.4-301.0           155.6-182.3
deskew macros   8       239.2-277.6 /         145.6-172.4 /
                        251.4-292.0           152.5-180.7
==============  ======  ====================  ====================

The budget is slice-35's, as its views stage wrote it in run I. The flat
figures are top-50's with slice-35 in all eight places, from the flat
reports of clone L. No placement landed more than 14.4 ps from the budget at
SS or 8.3 ps at FF, inside the 25 ps that flat timing allows. The difference
is the slice's clock pin: the budget starts from an ideal edge there, and in
the block the top's column buffer drives the pin through its wire and the
slice's own pin load.

Port budgets
------------

The slice's port budgets are derived in the slice floorplan document
(section Port budgets) and stand in ``constraints/src_slice.func.sdc``. They
count from the mean clock arrival at the slice's flip-flops. Flat timing
compares them with what the top delivers, read at the slice's port buffers
beside each pin: for an input the data arrival after the slice's mean late
(max) or early (min) clock, and for an output the output delay that the
top's required time leaves, against the early (setup) or late (hold) mean
clock with the slice's uncertainties. A max figure is met at or below its
budget and a min figure at or above it. Worst of all eight slices, with
slice-35 in each place and top-50 (record Flat reports on slice-35 and
top-50, which also gives the shift mode):

================  ====  ===========  =============  =============
Pins              Dir   Budget max,  SS max, min    FF max, min
                        min (ps)     (ps)           (ps)
================  ====  ===========  =============  =============
``det_valid``,    in    625, 20      551.5, 67.9    385.2, 27.9
``det_data``
``out_valid``,    out   625, 0       526.6, 19.9    368.1, 18.6
``out_last``,
``out_data``
``rst_n``,        in    625, 20      496.2, 55.2    338.4, 27.0
``ctl_*``,
``cfg_*``,
``wt_*``
``st_sel``        in    500, 20      279.6, 70.3    159.0, 36.9
``st_data``,      out   610, 0       460.9, 8.9     328.7, 9.3
``st_full``,
``st_busy``,
``st_short``
``nb_*_in``       in    480, 20      194.6, 125.3   102.0, 59.0
``nb_*_out``      out   480, -20     94.9, 51.2     52.8, 23.9
``scan_in``       in    650, 20      589.3, 78.8    559.9, 50.0
``scan_out``      out   625, 0       550.7, 181.6   518.4, 107.5
================  ====  ===========  =============  =============

Every budget holds on top-50, on both sides, at SS and FF and in both modes,
and ``make check-flat-timing``, which judges every slice port budget, passes
each of them. The ``st_sel`` inputs arrive at most 279.6 ps after the mean
clock at SS (``u_slice1/st_sel[0]``), against their 500 ps budget. The
smallest max margin is 60.7 ps, on ``scan_in`` at SS
(``u_slice4/scan_in[1]``), and flat setup is met (+14.5 ps at SS). In shift
mode the scan pins arrive at most 5,145.4 ps after the mean clock against
their 6,000 ps budget.

The neighbor pins at the two ends of the chain of slices (``nb_lo_in`` and
``nb_lo_out`` of slice 0, ``nb_hi_in`` and ``nb_hi_out`` of slice 7) and
seven decoder output pins have no timed path in flat timing and are left out
of the table. The end inputs are tied and the end outputs have no load. The
seven decoder pins are the ``out_last`` outputs of every slice but slice 3,
whose copy is the only one the top reads, so they have no load either (read
from top-50's final netlist, where each of those seven nets joins only its
slice pin).

What is an estimate
-------------------

The store macro ``fakeram_256x64`` and the deskew macro
``fakeregfile_64x64`` have only a typical NLDM view, which every corner
uses with a 10% derate (0.90 early, 1.10 late). Every figure that passes
through one of them is therefore an estimate: the slice's Liberty files and
clock budget, the top's Liberty files (which rest on the slice's), the SRAM
rows of the clock tables and every flat path that starts or ends at an
SRAM. ``make handoff`` marks each Liberty copy as an estimate in a comment
at its head.

The IR-drop figures count 1.5 mW for each store macro and 0.8 mW for each
deskew macro, which are assumptions of the specification, not
characterized values.
