Own sign-off scripts
====================

The ``signoff`` command judges most of the block, but it does not simulate a
scan shift, look for unknowns after reset, time the two levels flat or
measure some of the specification's physical targets. Four short scripts of
our own cover those, and the design is signed off only when they pass
together with a ``SIGNOFF PASS`` at both levels.

Each script prints one line per judged item (``ok`` or ``FAIL``), ``note``
lines for figures that are reported but not judged, and a closing
``N passed, M failed``. It exits non-zero on any failure, and a script that
cannot run (a missing file, tool or report, a line it cannot parse, a
simulation that stops early) fails as well. Each one has a bad input in
``tests/cases`` and a make target that shows the failure is caught.

==================================  ==========================================
Command                             What it does
==================================  ==========================================
``make own-checks``                 the four scripts on the final databases
``make own-checks-bad``             each script on its bad input, expected to
                                    fail with the right message
``make check-reset-x``,             one script, and its bad case
``make check-reset-x-bad``, ...
``make signoff``                    both levels from their sources to GDS and
                                    views, ``signoff run`` on the slice and
                                    then the top, then ``make own-checks``
==================================  ==========================================

The scripts read ``build/src_slice/final.odb`` and ``build/src_top/final.odb``
and the netlists written from them. While the final databases are being
built, ``OWN_STAGE=cts`` (or ``scan``) points every script at an earlier
stage of both levels. Neither ``make signoff`` nor ``make own-checks`` runs in
CI, since they take hours.

``make signoff`` runs ``make slice-final`` and ``make top-final`` in separate
make runs, because the top chooses between the slice's views and its
placeholder when make starts. ``signoff run`` then runs on the slice before
the top, because the top's ``levels`` check reads the slice's run. A failed
build stops the target. Once both levels are built, the two ``signoff`` runs
and the scripts all run even after a failure, and the target fails if any of
them failed.

Reset simulation
----------------

``scripts/reset_x.py`` simulates the RTL of the whole block in Icarus
(``iverilog -g2012``), with the SRAM models of ``tb/macro`` and the kit's
model of the clock gate cell. Its own testbench, ``scripts/reset_x_tb.sv``,
starts with ``rst_n`` and ``reg_rst_n`` unknown and every other input idle
(``out_ready`` low), asserts both resets for six ``reg_clk`` periods and
releases them. From the fifth period of reset, once every synchronizer has
passed it, to 40 core cycles and three register clocks after the release, it
samples on every edge of either clock. The judged items are:

========================================  =====================================
Item                                      Signals
========================================  =====================================
top control outputs, one line each        ``out_valid``, ``out_last``,
                                          ``fb_ready``, ``reg_ack``,
                                          ``scan_out``
slice control pins, one line a slice      ``ctl_*``, ``st_full``, ``st_busy``,
                                          ``out_valid`` of ``u_slice0`` to
                                          ``u_slice7``
========================================  =====================================

A signal that is X or Z at any sample fails, with the time of its first
unknown sample. The bad case, ``tests/cases/reset_x_bad.patch``, removes the
reset of ``out_valid`` in the output buffer and is applied to a copy of the
RTL under ``build/own_checks``. With ``out_ready`` low, ``out_valid`` then
stays unknown, and ``make check-reset-x-bad`` requires that the script fails
on it and names it.

Scan shift simulation
---------------------

``scripts/scan_shift.py`` shifts a random pattern through every chain of the
gate-level netlists in Verilator, with ``scan_mode`` and ``scan_en`` at 1 and
both clocks at 10 ns. It runs twice: on the slice alone (2 chains) and on the
top with the slice netlist in its eight places (18 chains, 0 to 15 through
the slices, 16 on ``clk`` and 17 on ``reg_clk``). The cell models are the
kit's RVT Verilog models, copied at run time for the LVT and SLVT names and
stripped of their timing checks. Filler, tap and decap cells have no pins and
are left out of the netlists that Verilator reads, because they are nine
tenths of the top's netlist. The script builds the model with
``verilator --binary --timing -j 2`` and runs it on one thread.

Verilator simulates 0 and 1 only, so the kit's flop and latch UDPs are
replaced by what they do on those values. Their notifier and clock-x inputs
never change once the timing checks are gone. The flop model updates with a
nonblocking assignment, so every flop clocked by an edge takes its ``SI``
before any flop output changes, even though the clock tree is zero-delay in
these models. Since ``scan_en`` is held at 1, Verilator removes the logic that
only reaches the ``D`` pins, and what is simulated is the chains and the
clock tree with its gates. A flop's ``D`` has no effect while its ``SE`` is 1,
so the shift result is the same.

The script finds, for each chain, the number of shifts after which the
pattern appears at ``scan_out`` and compares the next bits with what went in.
Every ``SDFH`` flop passes ``QN`` to the next ``SI``, so a chain of ``n``
flops returns the pattern inverted when ``n`` is odd, and the script expects
exactly that polarity. The judged items are each chain (pattern out after its
length, every later bit right) and the total: the chains of a level must
hold every scan flop of its netlist exactly once (3,240 a slice).

An unknown cannot appear in a two-state simulation. A chain link that is
left open reads as a constant, and its pattern never comes out. A net with
two drivers, which four-state simulation shows as unknown bits, stops the
build instead (Verilator's ``MULTIDRIVEN`` warning stays fatal), and the
script fails with ``verilator failed``. We checked this with a slice netlist
that had one extra buffer driving a link of chain 0.

The bad case, ``tests/cases/scan_cut_link.tcl``, cuts chain 0 of the slice at
its 100th flop by tying that flop's ``SI`` to its own ``QN``, in the netlist
written from the slice database. ``make check-scan-shift-bad`` requires the
failure of chain 0. In two states the cut flop toggles on every shift, and
the pattern still never comes out.

We ran both simulators on the layout of release 1.1 (slice-27 and top-35)
beside a running sign-off, with the script on at most two cores. The Icarus
runs came first, while the sign-off was starting. In Icarus the whole block
ran past the script's 3,600 s limit, so we measured it with a longer one.
Almost all of the Verilator time is its translation of the top (143 s) and
the C++ build (24 s). The shifts themselves take 0.3 s, and the build needs
2.6 GB of memory. A trial build of the same top model took 214 s at a load
average of about 19.

==================  ======================  ====================  ========================
Run                 Icarus (load)           Verilator (load)      Result
==================  ======================  ====================  ========================
slice               284 s (1 to 7)          53 s (27)             3 passed, 0 failed
whole block         4,788 s (1 to 29)       183 s (8)             20 passed, 0 failed
bad case (slice)    not run                 52 s (27)             chain 0 never comes out
==================  ======================  ====================  ========================

Both simulators gave the same lines on the slice and the whole block. To
compare the two models bit for bit, a copy of the testbench drew its pattern
from an xorshift instead of ``$random``, so both simulators shifted the same
bits. On the slice, Verilator's trace equals Icarus's from cycle 1,659 on,
the first cycle with no unknown at Icarus's outputs. The whole block was
compared only by its 20 judged items.

Flat timing
-----------

``scripts/flat_timing.tcl`` times the assembled block in OpenSTA (``sta``): the
top's netlist, the slice's netlist linked into all eight places, the top's
SPEF, and the slice's SPEF read once for each instance with ``-path``. One
session runs for each mode and corner (functional and shift at SS and FF),
with the top's SDC of the mode, propagated clocks and the slice's 10% macro
derate, which the top's SDC does not carry. Each session takes about two
minutes, and ``make check-flat-timing`` runs three at a time.

=====================================  ========================================
Item                                   Limit
=====================================  ========================================
setup and hold WNS, with TNS, in       at least 0
each mode and corner
``clk`` and ``reg_clk`` insertion at   at most 595 ps, to the latest of every
SS (functional mode)                   flop and SRAM clock pin
skew at SS, latest minus earliest      at most 100 ps
late arrival over the same pins
slice clock budget, in each of the     within 25 ps of the budget's minimum
eight placements, at SS and FF         and maximum for flops, store and deskew
                                       clock pins
slew at every pin inside the slices,   within the pin's Liberty limit (320 ps);
at SS and FF (functional mode)         the top's own pins are only counted
=====================================  ========================================

The budget is the one written by the slice's view stage
(``build/src_slice/clock_budget_SS.txt`` and ``_FF.txt``), which the slice
integration notes (section Partition clock budget) publish. Flat arrivals are counted
from the top's buffer that drives each slice's ``clk`` pin. At FF the
insertion and skew are reported as notes. A missing SPEF fails its item, and
the session then goes on with ideal wires so that the other figures can still
be read.

The bad case, ``tests/cases/clock_budget_bad.txt``, is a budget of 5 to 20 ps,
as for a slice without a tree. ``make check-flat-timing-bad`` requires that
the budget item fails in all eight placements. It also runs the shift mode
with ``tests/cases/flat_shift_gates_closed.tcl``, which holds ``scan_en`` at
1 again, and requires the clocked-sink item to fail. A third session, with
``tests/cases/flat_slice_pin_slew_bad.tcl``, swaps the top's driver of the
net into slice 0's first scan input for an HB1xp67 and requires the slew item
to fail with a pin inside ``u_slice0``.

The slew item is there because sign-off times the slice alone with a BUFx4 on
each input, and the top on the slice's timing view: only the flat session has
the top's wires driving the cells inside a slice. It reads the tool's slew
report, and a line that it cannot read fails the session.

Physical targets
----------------

``scripts/physical_targets.tcl`` reads both final databases in one
``openroad`` session. Cell figures count standard cells (the CORE masters,
so taps, fill and macros are left out) eight times for the slice plus once
for the top. Hold buffers are the cells that ``repair_timing`` names
``hold<N>``.

==========================================  ==================================
Item                                        Limit
==========================================  ==================================
slice placements in the top                 8
hold buffer area over cell area             at most 10%
SLVT cells over all cells                   at most 35%
placed cells                                reported against about 175,000
SRAMs                                       reported against 64
each channel between neighboring slices,    at most 12 um
and the middle channel between the rows
neighbor nets in the top (28)               buffers, inverters and at most
                                            one OR gate between the pins
slice neighbor pins                         outputs driven by a register
                                            through buffers, inputs into a
                                            register through one gate at most
buffers and inverters, top and slice        a load on each output (an
                                            instance pin or a port)
==========================================  ==================================

The SRAM count is 72 with five passes, against 64 in the estimate for four.
The requirements accept three to five passes at one store macro each, so the
figure is a report line and not a pass. The receiving register of a neighbor
flag has a synchronous reset, so one gate stands between the pin and its
``D``. The outline and the floorplan targets are judged by
``scripts/check_floorplan.tcl`` and are not repeated here.

The load item was added after top-27, top-28 and top-32, where the top's scan
stage left two placement buffers (``place10753`` and ``place10768``) driving
nets without a load, and only flat timing noticed them. A failing item names
the first four such cells. On the layout of release 1.1 (slice-27 and
top-35, read in run E) it finds none among the top's 13,818 buffers and
inverters and the slice's 6,549.

The bad case, ``tests/cases/physical_bad_top.tcl``, moves ``u_slice1`` 6 um
east, puts an AND gate on the net from ``u_slice0``'s ``nb_hi_out[0]`` and
hangs a buffer (``unloaded_buffer``) with an unloaded output net on a top
scan flop's ``QN``. ``make check-physical-bad`` requires all three faults to
be named.

View check
----------

``scripts/check_views.py`` compares each Liberty view of the hand-off folder
with the timer on the layout that it was written from, at every corner of
both levels. ``make handoff`` runs it on the assembled folder against
``HANDOFF_SLICE_DIR`` and ``HANDOFF_TOP_DIR``, and ``make check-views`` runs
it alone. Each view takes one ``openroad`` session on the routed database
(``final.odb`` and ``final.spef``) and two ``sta`` sessions on a wrapper
netlist, ``HANDOFF_THREADS`` views at a time, about a minute for all six.

The layout session reads the functional SDC without its driving cells, as
the views stage does, and for the top the slice's view of the same corner
from the hand-off folder. A wrapper places the view's cell alone, with every
pin on a top port of the same name, and is timed under the layout session's
own constraints, which ``write_sdc`` writes out. Those keep each port delay
from ``at_mean_arrival`` with its reference register, which the wrapper does
not have, so the check turns each into a plain number: the register's clock
arrival (late for ``-max``, early for ``-min``) is added to an input delay
and taken from an output delay. The judged items are:

========================================  ====================================
Item                                      Limit
========================================  ====================================
``min_clock_tree_path`` and               within 0.5 ps of the clock latency
``max_clock_tree_path`` of each clock     on the layout, earliest or latest
pin, rise and fall                        of its registers
worst setup and hold slack of each        wrapper within 2 ps of the layout,
chosen port and edge                      both without derates
========================================  ====================================

The latency is read from ``report_clock_latency -include_internal_latency``
without derates and, for the top, with the slices' insertion from their
view, as the views stage writes it.

The chosen ports are one or two bits of every port group of the functional
SDC, 27 at each level (listed in the script). The data items are judged
without derates (``unset_timing_derate`` in both sessions), because
``write_timing_model`` writes every data arc without them. On slice-21 the
view's setup constraint of ``det_data[3]`` equals the layout's figure without
derates to 0.01 ps, and is 17.1 ps below it with them. The 2 ps limit is
about three times the largest difference that we measured (0.68 ps, below).
Inputs agree to 0.001 ps, and outputs by up to 0.68 ps, since the view
interpolates an output delay between the load points 2.88 and 5.76 fF.

Three kinds of item are printed as ``note`` lines with both figures and are
not judged, because a view cannot carry them: hold at an output (one delay
for each output arc, from the late path), a path that the layout bounds with
``set_max_delay -ignore_clock_latency`` (the top's register port inputs and
resets), and every figure with the SDC's derates. Each view closes with a
note of the largest difference of each kind. The integration notes (section
Clocks) give these figures for the chip.

A port with no constrained path on the layout and none in the view passes.
A view without a chosen pin, a clock arc or a data arc that the layout times
fails, as do a Liberty line that the script does not know, a line of the
latency report that it does not know, a warning of a wrapper session (a
constraint that it could not apply) and a session that fails or runs past an
hour.

The bad case, ``tests/cases/slice_view_bad.sed``, sets the rising
``max_clock_tree_path`` of the slice's SS view to 250 ps (273.0 ps from the
timer without derates on slice-27) and the rising setup constraint of
``det_data[0]`` to -80 ps (-103.4 ps). ``make check-views-bad`` requires
both items to fail and nothing else, so the view that it starts from must
pass.

==============================  ===================  ===================
Views                           Result               Largest difference
==============================  ===================  ===================
slice-27 and top-35 at SS, TT,  516 passed, none     clock 0.000 ps,
FF, as ``make handoff`` of run  failed               ports 0.68 ps
C assembled them
slice-21 and top-31 as handed   505 passed,          11 of the top's 12
off (views written before the   11 failed            ``clk`` arcs, up to
arcs were rewritten)                                 283.0 ps (max fall, SS)
the bad case                    86 passed, 2 failed  both faults named
==============================  ===================  ===================

In the views of release 1.0 the slice's arcs are the latency
without derates (209.6 ps against 199.1 ps from the timer at SS for the
earliest), and three of the top's four ``clk`` arcs leave the slices out.

Last results
------------

Inside ``make signoff`` of release 1.1 (run C, slice-27 and top-35) the
four scripts passed: reset 13 of 13, scan shift 3 of 3 and 20 of 20, flat
timing 48 of 48 and physical targets 14 of 14 (runs/release11.rst). In run
E, a third clean build of the same commit whose final files are equal to
run C's, reset, flat timing and physical targets gave the same counts and
the slice's scan shift passed 3 of 3. Its whole-block scan shift failed
with ``scan_shift: FAIL the simulation ran past 3600 s`` on a machine
shared with other builds and sign-off runs. Its trace held about 4,400 of
the 6,121 cycles when it was stopped, so run E's own scripts ended 3
passed, 1 failed.

The table below is of release 1.0, when the scripts ran on slice-21 and
top-31 (each level routed, with its SPEF; the record of the clean runs
top-27 to top-31), beside the top's sign-off run. The bad cases were not run
again on the layout of release 1.1. The scan shift then ran in Icarus and
took about 45 minutes for the whole block on an idle machine; it now runs in
Verilator (section Scan shift simulation above). The bad cases ran on the
same databases afterwards (``make own-checks-bad``, 9 minutes), and each was
caught.

==================  =========================  =================================
Script              Result                     Bad case
==================  =========================  =================================
reset simulation    13 passed, 0 failed        caught: ``out_valid`` unknown
scan shift, slice   3 passed, 0 failed         caught: chain 0 never comes out
scan shift, top     20 passed, 0 failed        (the slice's bad case)
flat timing         48 passed, 0 failed        caught: the budget fails in all
                                               eight placements, registers
                                               unclocked with ``scan_en`` held
                                               in shift mode, slew inside
                                               ``u_slice0`` behind weak
                                               drivers, and a top net dropped
                                               from the SPEF
physical targets    12 passed, 0 failed        caught: channel of 14.21 um and
                                               the AND gate
==================  =========================  =================================

In the clean runs top-25 and top-26 the scan shift and flat timing scripts
failed before they read anything: ``make`` opened each netlist's log in a
folder that no step had made yet. The recipe now makes it. On top-27 flat
timing then counted 12 slices, since the tie cells beside the slices' tied
pins carry the slices' names, and failed two buffers whose nets have no
load for missing parasitics; the slices are now found by their cell, and a
driver without a load is named in a note. The slew bad case, which weakened
only the driver into ``u_slice0``'s first scan input, stopped failing on
top-27, where that net is short: it now weakens every buffer and inverter
that drives an input of ``u_slice0``.

Scan shift
~~~~~~~~~~

All 18 chains shift on the final netlists (3 and 20 items passed in run C).
The slice's two chains hold 1,580 and 1,660 flops on slice-27, as the slice
check of run E read them, against 1,579 and 1,661 on slice-21. The top's
``clk`` chain held 5,885 flops and its ``reg_clk`` chain 36 on top-31. On
top-35 the top's chains were not read, because run E's whole-block check
stopped at its one-hour limit (section Last results).
On top-14 the top's ``clk`` chain failed, because the RTL's tie cell still
drove a net named ``scan_out[16]``, which a netlist written from the database
joins to the port; the top's scan stage now renames that net.

Flat timing
~~~~~~~~~~~

The table below is of slice-13 and top-19, with top-17 for comparison. The
release layout's figures are in the flat reports of top-35 (setup +1.3 ps
and hold +28.4 ps at SS, hold +7.4 ps at FF, skew 71.0 ps, insertion
537.8 ps, budget within 14.4 ps). Top-19's figures:

==============================  ============  ============  ==========  ==========
Figure                          SS            FF            Limit       top-17 SS
==============================  ============  ============  ==========  ==========
functional setup WNS (TNS)      -65.9 ps      +96.1 ps      0           -40.5 ps
                                (-65.9 ps)
functional hold WNS             +29.3 ps      +6.6 ps       0           +32.7 ps
shift setup WNS                 +4,202 ps     +4,561 ps     0           +4,245 ps
shift hold WNS                  +29.3 ps      +6.6 ps       0           +33.2 ps
``clk`` insertion, latest pin   532.1 ps      330.0 ps      595 ps      529.2 ps
``clk`` skew, all pins          70.3 ps       43.2 ps       100 ps      142.1 ps
``clk`` skew, flops alone       56.5 ps       42.2 ps                   128.4 ps
``reg_clk`` insertion, skew     74.2, 1.8 ps  43.0, 1.5 ps
slice budget, worst of eight    12.5 ps       8.0 ps        25 ps       12.5 ps
==============================  ============  ============  ==========  ==========

The one setup miss at SS runs from the ``scan_in[11]`` port through its
port buffer, a BUFx2 that drives a long wire to ``u_slice5``'s scan input.
The slice's first input hold buffer then takes 269 ps on the slow slew. The
top's own timing reads the slice from its Liberty view, where the pin has no
slew limit and the path meets its budget, so nothing at the top repaired it.
The skew at SS runs from a top register of the input stations to a store
macro clock pin of ``u_slice6``. In shift mode ``scan_en`` is left free, so
that the registers behind clock gates are clocked (with it held at 1 they
had no arrival at all), and every flop and SRAM clock pin is checked for an
arrival in both modes.

On top-14 flat timing also failed in shift mode (``reg_rst_n`` to
``reg_ack`` through the reset bypass, -253.6 ps); the shift mode now holds
both resets high, as the interface's scan section says.

``make signoff`` ran to its end from a clean checkout with all four scripts
passing in top-28 (with the top's ECO change pulled into the clone during
the run), in one go in top-31 for release 1.0, and in run C of release 1.1
(top-35).
