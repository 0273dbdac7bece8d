Top, clock skew through the hierarchy
=====================================

The specification limits the clock skew over every flip-flop and SRAM clock
pin of the assembled block to 100 ps at SS, with an insertion of at most
595 ps. Flat timing of top-17 with slice-13 (``make check-flat-timing``) read
142.1 ps::

    flat_timing: FAIL func SS: clk skew 142.1 ps, from u_output.g_bank[4].entry[63]$_DFF_P_/CLK
                 to u_slice7/u_store.g_pass[3].u_ram.u_macro/clk, limit 100 ps
    flat_timing: note func SS: clk skew over the flops alone 128.4 ps, SRAM clock pins from 497.2 to 529.2 ps

This record covers the cause, the new balancing in the top's clock stage,
and clock trial 1, which ran the new clock stage on top-17's scan database.

Cause
-----

We listed the late arrival at SS of every clock group of top-17's routed
database (``final.odb`` with ``final.spef``, one corner) and of the clock
stage's database (placement parasitics), from a tap or a clock gate down to
its flip-flops. A sta session with the same netlists and parasitics as flat
timing gave the same extremes (387.0 to 529.2 ps) and the slices' own
flip-flops at 461.9 to 515.4 ps.

==============================  =====  ================  ================
Group (top-17)                  Flops  clock stage (ps)  routed (ps)
==============================  =====  ================  ================
slice clock pins                    8  277.9 to 283.1    220.4 to 240.8
region south_3, gate tap          841  451.8 to 550.6    387.0 to 487.2
bank 4 entry 5 gate, south_3        1  451.8             387.0
bank 4 entry 4 gate, south_3        1  452.8             388.8
bank 4 entry 3 gate, south_3        4  516.8             451.6
region west_north, free           464  497.9 to 529.1    429.6 to 456.8
region south_1, free              494  521.9 to 545.8    462.8 to 488.1
all top flip-flops on clk       5,876  451.8 to 550.6    387.0 to 488.1
==============================  =====  ================  ================

The output buffer's entry gates are cloned, one copy a region, and two
copies in the south strip (bank 4, entries 4 and 5) clock a single register
each. The tree builder skips such a net, so the gate drives its register
directly, without the one or two buffer levels that every other gated
register has below its gate::

    [WARNING CTS-0041] Net "u_output.g_bank\[4\].entry_clock\[5\]_south_3" has 1 sinks. Skipping...

These two registers came about 65 ps before the rest. The balancing loop
only looked at the mean over a whole tap, and the south_3 gate tap's mean
(532.9 ps over 841 registers) did not move for them, so the loop read the
groups as balanced (``clock: round 1`` between 503.8 and 534.6 ps). The
groups' own spread, up to 31 ps in the west_north region, was not looked at
either.

Routing moved everything earlier, the top's groups more than the slice
pins. From the clock stage to the routed database the slice pins' mean fell
by 49 ps and the top's groups by 49 to 77 ps, so against the slice pins the
groups ended 28 ps earlier to 5 ps later than estimated. The routed slice
pins also spread 20 ps, against 5 ps at the clock stage. With the two
single-register copies left out, top-17 still reached only 99.6 ps, because
the free registers of the west_north region sat at 429.6 ps.

Fix
---

The clock stage now balances 84 groups: the free registers of each of the
twelve regions (at the tap) and each of the 72 gate copies (ahead of the
copy's clock pin, so that a copy without a tree is delayed on its own). The
gate taps are no longer delayed. For every group the stage reads the
earliest and latest late arrival at its registers and puts a chain of BUFx4
(about 28 ps a stage) and BUFx4f (about 21 ps) in front of it, chosen so
that the group's span is centred in a window after the slice pins. Up to
four rounds are run, and a group is moved only when it is 10 ps or more
short of the centre.

The window comes from the slice's clock budget. The slice's latest sink is
its stores at 280.4 ps after the pin, so the block stays within 100 ps if
the top's registers lie between 180.4 and 280.4 ps after the pin. The lower
edge is raised by 60 ps, to 240.4 ps, to cover the 28 ps that routing took
off the top's groups in top-17, the 12 ps by which flat timing put the
slice's stores beyond its budget and the 20 ps spread of the routed slice
pins. The slices are delayed only if a group ends a whole stage beyond the
window, which did not happen. The stage now also prints its estimate of the
flat skew, from the top's registers and the slice pins plus the budget's
earliest flop and latest store.

Clock trial 1
-------------

The new clock stage ran on a copy of top-17's scan database (four threads,
12 minutes)::

    clock: window for the top's registers 240.4 to 280.4 ps after the slice pins
    clock: round 0, slice pins 280.2 ps, window 520.6 to 560.6 ps, registers 410.6 to 556.4 ps, 48 of 84 groups outside
    clock: round 1, slice pins 280.2 ps, window 520.6 to 560.6 ps, registers 520.7 to 564.2 ps, 2 of 84 groups outside
    clock: round 2, slice pins 280.2 ps, window 520.6 to 560.6 ps, registers 523.7 to 564.2 ps, 2 of 84 groups outside
    clock: estimated flat skew 87.2 ps, from 477.0 to 564.2 ps, limit 100.0 ps

The two groups outside are the free registers of the east regions, 2.1 and
3.6 ps beyond the upper edge after a chain of three buffers overshot. A sta
session on the trial's ``cts.odb`` (placement parasitics, SS alone) read
nearly the same after timing repair: free registers from 523.4 ps
(west_north) to 563.7 ps (east_north), and the registers behind the 72 gate
copies at 524.0 to 550.7 ps.

Figures at SS with placement parasitics, from the clock stage's log. The
top-17 column is ``build/src_top/cts.log``, which was written again later on
the same inputs and reads the same timing and hold buffers as top-17's clock
stage.

===============================  ===============  ===============
Figure                           top-17           clock trial 1
===============================  ===============  ===============
top flip-flops on clk (ps)       451.8 to 550.6   523.4 to 563.7
spread of the top's flops (ps)   98.8             40.3
slice clock pins (ps)            277.9 to 283.1   277.9 to 283.1
groups outside the window        62 of 84         2 of 84
estimated flat skew (ps)         111.7            87.2
delay buffers in the tree        21               126
setup WNS (ps)                   -52.3            -49.3
setup TNS (ps)                   -3,642.5         -3,449.0
hold WNS at FF (ps)              +10.5            +9.6
hold buffers (cells)             4,514            4,405
hold buffers (um2, % of area)    329.1, 7.1       321.1, 6.9
cells                            29,936           29,920
cell area (um2)                  4,665.6          4,668.1
===============================  ===============  ===============

The top-17 estimate uses the same formula on its clock stage.

The trial was then routed in its folder with the committed routing script
(detailed routing 50 minutes on three threads, no marker left), and flat
timing (``scripts/flat_timing.tcl``, func at SS) ran on its routed netlist
and ``route.spef`` with slice-13's netlist and parasitics::

    flat_timing: ok   func SS: clk insertion at most 529.7 ps over 31900 pins (u_slice7/u_store.g_pass[3].u_ram.u_macro/clk), limit 595 ps
    flat_timing: ok   func SS: clk skew 81.3 ps, from u_output.g_bank[3].entry[57]$_DFF_P_/CLK
                      to u_slice7/u_store.g_pass[3].u_ram.u_macro/clk, limit 100 ps
    flat_timing: note func SS: clk skew over the flops alone 67.5 ps, SRAM clock pins from 497.1 to 529.7 ps
    flat_timing: ok   func SS: u_slice7 clock budget within 25 ps, off by 12.5 ps

Every slice placement stayed within 12.1 to 12.5 ps of its budget. The late
arrivals at SS, from the same netlists and parasitics (the slice pins from
an openroad session on the top's database and SPEF):

===========================  =================  =================
Clock pins                   top-17 final (ps)  trial routed (ps)
===========================  =================  =================
slice clock pins             220.4 to 240.8     220.3 to 241.3
top flip-flops on clk        387.0 to 488.1     448.4 to 509.3
slices' flip-flops           461.9 to 515.4     461.8 to 515.9
slices' SRAM clock pins      497.2 to 529.2     497.1 to 529.7
flat skew                    142.1              81.3
===========================  =================  =================

Top-17's column is after its ECO and the trial's before any ECO. Flat timing
of top-17's routed database before its ECO (``route.odb`` and
``route.spef``) read the same skew and insertion, so the ECO did not move
the clock. At that same stage flat setup WNS was -40.5 ps and hold +18.2 ps
in top-17, against -25.9 ps and +20.0 ps in the trial. The routing stage's
own report (top alone with the slice's views, extracted parasitics) read
setup +21.9 ps and hold +34.7 ps, against +7.1 and +37.8 ps in top-17's
``route.metrics``. The top's flip-flops ended within 4 ps of what the clock
stage's changes, added to top-17's routed arrivals, had predicted (451.8 to
506.6 ps). The earliest pin is now a register behind bank 3's entry gate at
448.4 ps, 18.7 ps inside the limit, and the earliest free registers are
west_north's at 452.4 ps. The latest pin is still a slice's store, so the
insertion grew by only 0.5 ps.

The top's registers are now clocked about 30 ps after the slices' mean
flop (260 against 229 ps after the pin), where top-17 had them at that
mean. Timing at the clock stage changed little, but the slices' port budgets
are counted from their mean flop, so the paths between the top and the
slices now see that offset.

The slice's share
-----------------

The top fits without a change to the slice. In top-17's flat timing the
slices alone span 461.9 ps (earliest flip-flop) to 529.2 ps (latest store),
67 ps including the 20 ps between the routed slice pins. What limits the top
is only the latest store: every top register must come within 100 ps of it.
In top-17 the earliest free group (west_north, 429.6 ps) met that by only
0.4 ps, and the two single-register gate copies missed it by 42 ps. Had the
top been left as it was, the slice's latest store would have had to come 42
ps earlier, at 238 ps after the pin in its budget instead of 280.4 ps (251
instead of 292.8 ps in flat timing), with the flip-flops unchanged.

What was not run or failed
--------------------------

* The trial was routed and timed flat before any ECO, in func mode at SS
  only. Shift mode, FF and the ECO stage were not run on it, and hold
  at FF after routing is not known.
* A first routing try of the trial stopped in global routing with
  ``[ERROR GRT-0183] Net net17418: heap underflow during 3D maze routing``.
  It ran the working tree's routing script with a ``repair_design`` under
  incremental global routing that was not committed yet. The net is not in
  the clock stage's database (a net made by that repair).
* The window's 60 ps margin rests on top-17's routing alone.
* Two groups (the east regions' free registers) ended 2.1 and 3.6 ps above
  the window at the clock stage, because chains only add delay and three
  stages overshot. After routing they stayed below the slices' stores.
* Groups are balanced as a whole. A group wider than the window (none is
  wider than 31 ps against 40 ps) would need delays on its leaves.
* Hold and setup at the clock stage are with placement parasitics. The
  fast corner was not looked at group by group.
