Top, second pass: output buffer, scan pins, repair after global route, ECO
=========================================================================

Runs top-15 to top-18 took the top from top-14's routed result (setup
-205.2 ps at SS) to a routed top on the slice's final views (slice-13, the
same flow as slice-12 run again in the main build). Each run was judged at
placement or global route before the next change was made. Figures are at SS
with 5% derates, from the flow's own timing unless marked.

What top-14 left
----------------

Top-14's worst paths, read from its routed database in sta with its SPEF:

* slice 0's ``out_valid`` into every entry clock gate of the output buffer,
  -205.2 ps. The enable crossed the die (two 138 ps wire buffers), and each
  gate is clocked about 100 ps before its registers. The data paths into the
  same entries had +267 ps.
* ``out_ready`` into the port register's clock gate, -53.3 ps, with the gate
  clocked at 291 ps against the registers' 451 ps.
* the functional-mode scan outputs from slices 1 and 7 to the chain pins
  beside the clock, -42.0 ps, with 174 ps in one BUFx3 on the long wire.

Banked output buffer (top-15)
-----------------------------

Each slice's beats now land in a bank of its own, written on that slice's
``out_valid`` (RTL commit 3e82faf). Top-15 placed and routed globally on the
earlier slice views (slice-11) to judge the change. No entry enable was among
the worst paths. The worst were the scan outputs (-143.1 ps placed, -169.7 ps
at global route), then station control and settings paths (-79.4 and
-68.6 ps, before any repair at global route). No overflow; 21,382 cells.

Chain pins by channel (top-16)
------------------------------

The slices' chain pins moved from beside the clock to the south edge under
the vertical channel nearest to each slice's scan pins (commit af26e13), and
the top's scan buffers lost the brackets in their names, which SPEF reading
in OpenROAD could not match (92 warnings on the ECO trial below). Top-16, on
the slice-13 views:

======================  ==========  ==========================================
Stage                   WNS (ps)    Worst path
======================  ==========  ==========================================
placed                  -51.7       scan and settings paths
clock tree (both        -100.6      ``out_ready`` to the port register's hold
corners loaded)                     multiplexers, 513 endpoints, TNS -25.7 ns
global route, SS        -31.3
after repair on the     -32.3
global routes
detailed route          0 markers
======================  ==========  ==========================================

The out_ready path went through the load logic (NOR2, OR2), a six-level
fan-out tree and two gates of the hold multiplexer (AO221, OA21), 418 ps in
all against about 350 ps left after the 445 ps input budget. Repair could not
shorten it, since the fan-out follows the logic. The ECO stage stopped on
this run in its setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'rebuffer12619/Y' and net 'net12615' ...: found route to 1 pins, expected 2

A database read back after detailed routing has no global routes for
rebuffering, so the ECO's setup repair now sizes and swaps Vt only. Run again
that way on top-16, the ECO read -122.5 ps of setup and +5.2 ps of hold from
the extracted parasitics at both corners, changed 245 cells, routed 527 nets
again without markers, and ended at -125.1 ps: sizing cannot shorten the
fan-out either.

Ready select (top-17)
---------------------

Both next values of the port register are formed from registers, and
``out_ready`` selects between them in a module of its own (commit 8d6ee47).
Synthesis gave the top 19,670 cells, 2,829 more than top-16.

======================  ==========  ==========================================
Stage                   WNS (ps)    Worst path
======================  ==========  ==========================================
placed                  -36.9       read pointer bit 0 to the port register,
                                    through the six-entry read multiplexer
clock tree (both        -52.3       the same; hold +10.5 ps, hold buffers
corners loaded)                     4,514 cells, 7.1% of cell area
global route, SS        -33.4
after repair on the     +7.1        out_ready to the port register
global routes
detailed route          0 markers
extracted, both         -24.3,      read at the start of the ECO stage
corners                 hold -1.5
======================  ==========  ==========================================

Per-bank read pointers (top-18, dropped)
----------------------------------------

A one-hot read pointer in each bank, so that each pointer bit selects only
its bank's 64 bits, placed at -119.6 ps: the banks sit near their slices,
and the pointers' load from ``out_ready`` had to reach them across the
strips (a 180 ps wire buffer). The change was not kept, and the run was
stopped after placement.

ECO trial on top-14
-------------------

The ECO stage was first run on a copy of top-14's routed database: hold from
-1.3 to +5.4 ps at FF with 38 cells new or resized and 86 nets routed again,
no router markers, in 40 minutes on four threads (11 of them in the router's
first pass over the whole block). Setup stayed at -212.9 ps, on the path that
the banked buffer removed.

Top-17 to GDS and its sign-off
------------------------------

The ECO stage read -24.3 ps of setup and -1.5 ps of hold from the extracted
parasitics with both corners loaded, changed 10 cells, routed 20 nets again
without markers, and ended at -12.2 ps and +5.2 ps. The views, one corner an
OpenROAD session, read:

======  =========  =========  =========
Corner  Setup WNS  Setup TNS  Hold WNS
======  =========  =========  =========
SS      -12.2 ps   -34.5 ps   +33.2 ps
TT      +101.4 ps  0          +17.9 ps
FF      +158.6 ps  0          +5.2 ps
======  =========  =========  =========

The whole sign-off run of the top on this layout, after the slice's run on
the same GDS (slice-13, SIGNOFF PASS), ran every check. Its own lines for the
misses::

    fail setup/func/SS: -0.012174 ns (at least 0), u_output.read_index[0]$_SDFFE_PN0P_/QN
         to u_output.out_data[403]$_DFF_P_/D; 3 of 12814 endpoints miss, by 0.02213 ns in all
    fail drop/VDD: 10.39 % (at most 2.25), 72.7 mV at u_station4.outward_far[38]$_DFF_P_ (604.557, 146.07)
    fail drop/VSS: 10.644 % (at most 2.25), 74.5 mV at u_station5.slice_cfg_collapse[3]$_DFF_P_ (604.503, 145.8)
    fail slew/func/SS: 201 pins over; worst u_station2.st_data[0]$_DFF_P_/D 0.5365 ns (at most 0.32)
    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": fb_data[0], fb_data[1]
    fail other/rst_n: rst_n, reg_rst_n: matches no crossing that an earlier entry has not taken

The last two were the configuration's: the weight unit never reads the two
low bits of a feedback count, and with both resets held high in shift mode
there is no reset crossing left in that mode. Both entries were corrected.
The pending rows of checks that now pass were removed, and the run's verdict
was SIGNOFF FAIL for those stale rows. DRC ran on 342 of the die's 1,708
windows and found only the 208,383 markers of the 18 rules that stock blocks
break too. The run took 50 minutes, most of it in DRC, crossings and LVS.

What is open
------------

* Setup: the read pointer drives the six-entry multiplexer over 513 bits;
  the banks sit near their slices, so the pointer's fan-out spans the
  strips. A copy of the pointer for the north and the south row, each beside
  its half of the port register, is the next change to try.
* IR drop: the worst point is the east margin beside the middle channel, the
  farthest place from the M9 supply pins. The grid was checked by sign-off's
  grid check (pass) but the drop was first read here.
* Slew: 201 pins at SS, on long nets between the stations and the slices
  that the ECO's timing repair does not touch; the route and ECO stages have
  no electrical repair.
