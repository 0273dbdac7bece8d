Top, electrical repair: slew after routing
==========================================

The whole sign-off run of top-17 failed the electrical check on slew alone::

    fail slew/func/SS: 201 pins over; worst u_station2.st_data[0]$_DFF_P_/D 0.5365 ns (at most 0.32)
    fail slew/func/TT: 57 pins over; worst wire11737/A 0.4886 ns (at most 0.32)
    fail slew/func/FF: 45 pins over; worst wire11737/A 0.4875 ns (at most 0.32)

The shift mode read the same. Capacitance passed at every corner (worst
``_27168_/Y``, 12.89 fF against 23.04 fF), and neither Liberty nor the SDC
sets a fanout limit. The flow's own views of top-17 count the same pins
(``final_electrical_SS.rpt``, 201), so the flow sees what sign-off sees.

Where the pins are
------------------

The 201 pins at SS sit on 195 nets, read from top-17's final database and
SPEF at SS. Nearly all are long one-cycle wires between the stations, the
slices and the shared units (the advance to the stations, for one), or
segments of such a wire between two repair buffers:

==========================================  ====  =====================
Net                                         Nets  Half-perimeter (um)
==========================================  ====  =====================
segment between two repair buffers          60    108 to 207
slice output (``st_data``, ``st_busy``,     37    107 to 177
``st_short``) to the station's register
top cell to a slice input, INVx1            34    76 to 118
top cell to a slice input, BUFx2            29    207 to 239
top cell to a slice input, INVx2            24    151 to 250
register output                             6     84 to 186
other (INVx3, BUFx16f)                      5     108 to 260
==========================================  ====  =====================

The slice's outputs come from its view with a weak driver (137 ps of
transition at 23 fF, 270 ps at 46 fF at SS), and no repair can size it. The
others are small drivers left on wires that the placement estimate read as
short. Routed, these nets carry 1.34 times the capacitance of the estimate
from their half-perimeter at the median and 1.74 times at the 90th
percentile (SPEF of top-17 over the same nets), because their routes go round
the slices. The flow repaired slew only at the clock stage (2 pins left
there on the estimate), and placement's setup repair had taken out 251
buffers after its repair_design, which left 97 pins over at placement.

Fix
---

* Placement buffers wires at 100 um rather than the resizer's 151 um, with
  30% slew and capacitance margins. The second repair_design after setup
  repair was tried and dropped (below).
* The ECO stage repairs slew and capacitance with ``repair_design`` on the
  routed database, finding the nets on the extracted parasitics (no margin,
  BUFx2 and BUFx3 kept out), legalizes the new cells with the others
  locked and routes the changed nets again, as for its timing edits. It
  counts the pins over each limit before and after, and a net whose pin
  loses its access point in the router (DRT-1231) is routed again, twice at
  most.
* The route stage writes the pins over the limits after its repair on the
  global routes. It does not repair them (below).

The margins stand in the top's settings (electrical repair).

Trials
------

Placement, on a copy of top-17's floorplan, one thread:

==================================  =========  ==========  ===========  =====
Run                                 WNS (ps)   TNS (ps)    Slew pins    Cells
==================================  =========  ==========  ===========  =====
top-17 (repair_design as stock)     -36.9      -438.7      97           24,377
100 um, 30% margins                 -29.9      -167.9      10           27,193
same, repair_design again after     -66.0      -6,772.8    4            27,297
setup repair
==================================  =========  ==========  ===========  =====

The 100 um repair put in 3,709 buffers (top-17: 811) and setup repair took
411 out again, but ended at +0.2 ps before legalization. A second
repair_design then rebuffered 97 long wires and cost 36 ps, so it was taken
out. Of the 10 pins left, four are on ``scan_mode``, which is held by case
analysis and gets no port buffer, as on top-17.

Route stage, on a copy of the clock-stage database (rebuilt after top-17;
global route at -33.4 ps), run up to the detailed route:

* repair_design on the global routes, inside the incremental routing,
  stopped the router on one of its new nets::

      [ERROR GRT-0183] Net net17680: heap underflow during 3D maze routing.

  The same happened with the repair ahead of the incremental routing.
* on the placement estimate, ahead of the incremental routing, the
  legalizer crashed (signal 11 in ``grt::GlobalRouter::addDirtyNet``).
* on the placement estimate, inside the incremental routing: 358 pins
  found and 360 buffers put in, but setup on the global routes read
  -257.1 ps (from -33.4) when setup repair started, and -94.3 ps after it,
  with 110 pins still over the limit on the global routes. Without BUFx2
  and BUFx3 it put in 343 buffers and setup read -267.7 ps; that run was
  stopped there.

So the route stage keeps only its setup repair.

ECO stage, on a copy of top-17's routed database and SPEF, three threads:

==========================  ==========  ========  ==============  =======  ======
ECO run                     Setup WNS   Hold WNS  Slew pins       Cells    Nets
                            SS (ps)     FF (ps)   SS / TT / FF    changed  routed
==========================  ==========  ========  ==============  =======  ======
top-17 (no electrical       -12.2       +5.2      201 / 57 / 45   10       20
repair)
trial 1: 30% margins        -136.8      +4.8      52 / 41 / 39    656      1,241
trial 2: 30% margins,       -77.8       +3.3      39 / 35 / 34    670      1,261
no BUFx2 or BUFx3
==========================  ==========  ========  ==============  =======  ======

Capacitance had no pin over the limit in any run, and there is no fanout
limit. The slew counts are one corner per OpenROAD session on the trial's
final database and SPEF. Trial 2's slacks are from the same sessions and
trial 1's from the ECO stage itself, with both corners loaded. Both trials
routed without markers, in 45 to 55 minutes on three threads.

With a 30% margin the resizer found 617 pins in both trials, three times the
pins over the limit, and gave most of those nets one buffer (495 in 492
nets in trial 2), sized on the placement estimate. Routed, the new buffer
drives most of the detoured wire, and the stage after it takes the slow
slew. From the worst path of each trial::

    trial 1   53.1 1072.8 v wire17737/Y (BUFx2_ASAP7_75t_L)
             265.9 1338.8 v wire11672/Y (BUFx16f_ASAP7_75t_R)
    trial 2   32.3 1060.4 v wire17730/Y (BUFx4f_ASAP7_75t_L)
             204.0 1264.4 v rebuffer12432/Y (BUFx12f_ASAP7_75t_SL)

The ECO's setup repair could not see this, because the new nets have no
parasitics until they are routed (EST-0027). An estimate made ahead of the
extracted parasitics stopped repair_design (EST-0104). Trial 2's worst path
is the read pointer to ``u_output.out_data[0]``, through a wire that was
within the limit before the ECO. The slice outputs got worse too
(``u_station2.st_data[5]`` 734 ps in trial 1). So the committed ECO stage
keeps BUFx2 and BUFx3 out and repairs with no margin, so that only the pins
over the limit are touched. That setting has not been run in a trial.

What was not run
----------------

* The placement change was judged at placement only. Scan, the clock stage
  and routing after it were not run on it; the main run will show them.
* The route stage's report after the repair was run on the clock-stage
  database rebuilt after top-17, not on top-17's.
* The committed ECO setting (no margin) has not been run in a trial; both
  ECO trials ran with 30% margins. Its effect on setup and the slew pins it
  leaves will first show in the main run.
* The DRT-1231 retry in the ECO stage never fired in a trial, so that path
  is untested. (It first met the case on top-22, failed, and was replaced by
  a retry in a fresh session: record of top-20 to top-22.)
* No sign-off run was made on a trial result; the counts here are the flow's
  own, one corner per OpenROAD session as the views stage reads them.

Flat setup miss into slice 2
----------------------------

Flat timing of top-17 (``scripts/flat_timing.tcl`` as the make target runs
it, with the report in the trial folder) missed setup at SS by 40.5 ps on
``u_station2.slice_ctl_mask[1]`` into ``u_slice2/u_control.mask_in[1]``.
Read with slews, and again on ECO trial 2's netlist and SPEF:

==============================  ===================  ===================
Stage                           top-17               ECO trial 2
                                delay (slew) ps      delay (slew) ps
==============================  ===================  ===================
station register CLK to QN      110.3                109.6
``wire12211`` + wire            44.5 + 106.8 (323)   44.5 + 94.1 (284)
``wire12210``, ``wire12209``    78.5 + 35.1          74.3 + 33.7
+ wire                          + 105.1 (315)        + 84.8 (255)
``_28006_`` + wire to the       INVx3, 122.8 + 88.6  INVx4, 103.6 + 91.0
slice pin                       (372)                (348)
``hold4336`` (slice)            86.3                 83.5
``hold2552``, ``input2132``,    76.4                 76.0
``hold2553`` (slice)
slack                           -40.5                +19.8
==============================  ===================  ===================

The data reaches the slice pin 56 ps sooner once the top's drivers and
slews are repaired, the slack gains 60 ps, and this miss is gone. The slice's three hold buffers on ``ctl_mask``
cost 142 ps at SS here, 86 ps of it in the first one, which takes the
348 to 372 ps slew of the pin. The scan path into slice 5 (``scan_in[11]``,
-34.4 ps) has the same shape: 244 ps in the first hold buffer behind a long
wire. Trial 2 as a whole still missed at -77.8 ps, on the read pointer wire
that its ECO set back.

The hold buffers are there because the slice's inputs are budgeted at 20 ps
after the mean clock arrival at its flip-flops (integration document, Port
budgets). Whether the budget can be raised depends on what the top delivers.
The earliest arrival at each slice input at FF was read on top-17's final
database and SPEF (the top with the slice's FF view, not flat), against the
slice clock pin's late arrival plus slice-13's mean insertion at FF
(140.8 ps). The slice's own hold slack is from slice-13 alone at FF under
its own constraints:

================================  =================  ===================
Inputs                            Top delivers (ps)  Slice's hold slack
                                                     at 20 ps (ps)
================================  =================  ===================
``wt_commit``, ``wt_data``,       -11.8 to -3.7      20.5 to 29.3
``wt_revert``, ``wt_sel``,
``wt_we``
``det_data``, ``det_valid``       -4.2, -2.5         24.4, 21.2
``cfg_collapse``,                 -4.1, -4.4         29.1, 20.2
``cfg_disagree``
``ctl_mask``, ``ctl_pass``,       -2.2 to +4.2       22.2 to 26.1
``ctl_capture``, ``ctl_close``,
``ctl_replay``
``st_sel``, ``scan_in``,          +1.3 to +12.2      19.0 to 25.1
``rst_n``, ``ctl_adv``
``nb_lo_in``, ``nb_hi_in``        +41.8, +41.3       19.2, 18.9
================================  =================  ===================

The top delivers its data up to 32 ps before the 20 ps budget, and the flat
hold slack at FF (+5.2 ps on top-17) lives on the 19 to 29 ps that the
slice's hold repair left above its budget. Taken against the mean of the
clock pin's early and late arrivals the figures move up by about 10 ps,
which does not change that. We recommend that the slice's minimum input
budget stays at 20 ps: raising it would take hold buffers out of the slice
that the top's early data needs. Only the neighbour inputs arrive later
(+41 ps), and they have no hold buffers. The setup cost of the hold buffers
is best cut at the top, by keeping the slew at the slice pins well under the
limit, which the ECO trial shows is worth about 60 ps on this path. The
slice's files were not changed.

Three flat sessions were run: top-17 at SS and FF, and ECO trial 2 at SS.
The working copy of ``scripts/flat_timing.tcl`` was being reorganized at the
time, and the trial 2 session ran the newer one (one check more, every clock
pin clocked).

Top-19
------

The committed plan ran on top-19 (run record of top-19). Placement with
100 um wires and 30% margins cost the one-hot pointer RTL 87 ps of placed
setup, so placement went back to the resizer's own wire length. The ECO
then ran in two rounds at zero margin:

==========  ============  ===========  ===========
Corner      routed        ECO round 1  ECO round 2
==========  ============  ===========  ===========
SS          260 (both)    97           87
TT                        54           50
FF                        50           46
setup, SS   -50.3 ps      -2.0 ps      +10.2 ps
==========  ============  ===========  ===========

A third attempt, a BUFx6f beside each slice output pin with far loads,
ended at 100 pins and -26.7 ps and was dropped. Sign-off's electrical check
on top-19 stays open at 87, 50 and 46 pins, worst ``u_station1.st_busy`` D at
0.616 ns. Capacitance and fanout pass.

Slew at the slice pins
----------------------

Flat timing of top-19 missed setup at SS by 65.9 ps on ``scan_in[11]`` into
slice 5. Read with slews (func, SS)::

     Cap   Slew  Delay   Time   Description
     39.3  258.3   46.7  977.5 ^ input11059/Y (BUFx2_ASAP7_75t_L)
          522.8  165.0 1142.5 ^ u_slice5/hold4386/A (BUFx2_ASAP7_75t_R)
      0.6   30.5  104.2 1246.7 ^ u_slice5/hold4386/Y (BUFx2_ASAP7_75t_R)

The port buffer drives 38.7 fF of top wire (the top's SPEF) straight into the
slice, and no check at the top saw the 523 ps at the slice's first cell. The
slice's timing view, as ``write_timing_model`` writes it, gives each input
pin scalar setup and hold constraints (``scan_in[1]``: setup -117.5 ps, one
value for any slew) and no ``max_transition``. So the top's repair left the
slew at slice pins alone, the top's electrical check had no limit there, and
sign-off's top run, which times the top on that view, passed the path at
+10.2 ps.

Read on top-19's final database and SPEF with the slice's SS view (the
top's own timing, not flat), 200 of the 952 slice input pins were over
320 ps, 455 over 200 ps and 623 over 100 ps; the worst were the eight
``scan_mode`` pins (1.17 to 1.43 ns, a constant net that has no port
buffer), then ``det_data`` and ``ctl_pass`` pins of slices 5 and 2 (600 to
737 ps). Flat, 192 pins inside the slices were over their limit at SS.

Fix: every input pin of a level's timing view now carries the kit's cell-pin
limit as ``max_transition`` (320 ps; flow/lib/view_limits.tcl, called by the
views stage of both levels), so the top repairs the slew at slice pins as at
any cell pin. Flat timing gained a check that no pin inside the slices is
over its limit, since only the flat view has the top's wires driving the
slice's cells. Its bad case swaps the top's driver into slice 0's first scan
input for an HB1xp67 (slew at the slice's cell 199 to 559 ps on top-19).

Trial on top-19's floorplan with the limited views (placement and clock tree
only, six threads):

====================  ===========  ===========  ========  ======
Views                 placed WNS   clock tree   hold      cells
                      (ps)         WNS (ps)     (ps)      placed
====================  ===========  ===========  ========  ======
top-19 (no limit)     -3.1         +11.4        +12.7     21,336
limit 160 ps          -82.4                               21,952
limit 320 ps          -39.7        +11.9        +13.4     21,661
====================  ===========  ===========  ========  ======

Flat timing of top-22's route stage, before its ECO (slice-14's netlist and
SPEF in the eight places, the top's route-stage netlist and SPEF, functional
mode at SS), with the new slew item:

=======================================  ================  =================
Item                                     top-19, final     top-22, routed,
                                                           before the ECO
=======================================  ================  =================
pins inside the slices over the limit    192               50
worst of them                            737 ps            596 ps
``scan_in[11]`` into slice 5             -65.9 ps          +5.7 ps
worst path into a slice                  -65.9 ps          -34.4 ps
                                                           (``scan_in[1]``
                                                           into slice 0)
flat setup WNS                           -65.9 ps          -55.9 ps (a top
                                                           path, as the
                                                           top's own)
=======================================  ================  =================

``scan_in[1]`` still meets a long routed wire (41.3 fF from a BUFx12f, 243 ps
to the slice's first cell), one of the 45 slice pins that the ECO's first
reading listed. A copy of top-22 taken through both ECO rounds by hand
(runs/top22.rst) ended with 98 slew pins in the ECO's own count, 26 of them
at slice pins, and flat timing met setup and hold in both modes at SS and
FF (+5.7 ps setup at SS), with 26 pins inside the slices over their limit
at SS (top-19: 192) and 72 top pins (top-19: 88 in the same session).

The placed misses of both trials are top paths that do not touch a slice
(``u_weight.wt_sel[4]`` to the far stations' ``outward_far``), moved by the
new buffers; in the 320 ps trial the clock stage's repair closed them. The
160 ps limit put in twice the buffers and was not taken further.

Routing over the slices (attempt 4)
-----------------------------------

The slew pins that top-19 kept sit on long vertical nets between the south
strip and the middle channel. One, from the ECO's ``wire12113`` at
(481.8, 32.9) um to ``wire12112`` at (529.7, 141.8) um, both within slice 4's
x range, ran 117 um up the column channel at x 442 um on M3 and 84 um back
east on M2 (top-19's DEF): 8.2 kohm and 44.8 fF in the SPEF, and 0.566 ns of
slew at ``wire12112/A``. M7, the one vertical layer that a slice leaves
free, carried 13.4 mm of top-19's wire, all of it in the channels and
margins, against 141 mm on M3.

The global router never crossed a slice. Guides counted by their centre over
the slices' interiors (3 um in from the edges), global route alone on
top-19's clock-stage database:

===============================================  =========  ==============
Trial                                            M7 guides  over a slice
===============================================  =========  ==============
route stage settings (10% critical nets)         1,051      none
top's M7 straps and vias over the slices         807        none
taken out
read from DEF with the slice's LEF as written    30         none
same, the LEF's M6 obstruction taken out         238        198, and 37
                                                            guides on M6
same, M6 obstructed by the top over each slice   199        189, none on
                                                            M6
===============================================  =========  ==============

The last three read the DEF with run-time copies of the slice's LEF and no
timing, hence the fewer M7 guides. Three more trials that took the
obstructions out of the database's own slice master changed nothing,
because that master is frozen. With all nets resistance-aware (100% critical
nets) M7 kept 2% of the demand, and 137 slew pins stood at global route
against 138. So where a block's LEF obstructs M6 over its
whole area, the router also leaves the M7 above it unused; with the same
obstruction made by the top, M7 opens and M6 stays closed. The cause inside
the router was not looked into.

The attempt: the top's floorplan reads a run-time copy of the slice's LEF
without its M6 obstruction and obstructs M6 over each slice itself, around
the slice's M6 supply pins on which the grid's M6 to M7 vias stand (968
rectangles; the stage fails unless obstructions and pins cover each slice).
Hand-off and sign-off keep the slice's LEF as written. It ran as a whole
``make signoff`` from a clean checkout of commit ``4c05ac5`` (top-21, on a
branch), beside the main run:

=============================  ============  ============
Stage (SS)                     top-22        top-21, M7
                               (main)        over slices
=============================  ============  ============
placed WNS                     -39.7         -28.5
clock tree WNS                 +11.9         -23.0
global route after repair,     138           69
slew pins
M7 wire after routing          15.8 mm       30.3 mm
router markers                 0             3
routed, extracted: WNS         -55.9         -76.2
routed, extracted: slew pins   187 (45 at    94
                               slice pins)
=============================  ============  ============

Top-21's router left three markers, all on one net, ``net1072``, at slice 6's
west edge: an M7 wire at x 163.0 um that runs over the slice from y 36 to
131 um too close to a VSS shape, and a short with VSS and with the top's M6
obstruction where the wire drops to M6 at y 131 um, 1.6 um inside the
slice. Top-21's first ECO round was stopped by hand, with its detailed route
at three markers, to give top-22 the cores, so its ECO result is not known.
Routed and extracted, routing over the slices halved the slew pins (94
against 187) but read 20 ps worse in setup. Before it can be kept, the M6
obstruction's edge (the global router took M6 in a cell that straddles the
slice's edge) and the setup cost need looking into. The change stays in the
flow behind the top's ``m7_over_slices`` setting, off.

Buffers along the way round the slices (attempts 5 and 6)
---------------------------------------------------------

Read on the copy of top-22 after both ECO rounds (runs/top22.rst), in the
ECO's own session at SS: the 98 pins over the slew limit sit on 69 nets.
Routed length from the router's own count (``report_wire_length``),
half-perimeter from the pins:

==============================================  ====  ====================
Net                                             Nets  Routed length over
                                                      half-perimeter
==============================================  ====  ====================
single load, from a resizer buffer (40 from     42    1.02 to 2.22 (108 to
the ECO's ``wire*``, 2 from placement's)              183 um of
                                                      half-perimeter)
several loads (2 to 56), from a resizer buffer  6     1.02 to 1.55
the edge slices' tied neighbor inputs           1     1.01 (446 um, one
                                                      tie cell, 4 loads)
nets with bus names, into slice pins and        20    not measured (the
station registers                                     script's net lookup
                                                      missed them)
==============================================  ====  ====================

The single-load nets run mostly on M2 and M3 (``net12313``: 94 um of M2,
126 um of M3, 32 um of M4; M2 has 1.4 times the resistance of the flow's
wire estimate). ``net12718``: 157.6 um of half-perimeter, routed 244.1 um,
660.8 ps. The resizer split these wires by the Steiner tree; where that
tree crosses a slice, its buffers are legalized on both sides of the slice
and the wire between them still goes round (``wire12346`` at (485.1, 33.2)
um in the south strip, ``wire12345`` at (529.8, 142.0) um in the middle
channel, slice 4 between them).

Both attempts ran on copies of top-22's routed database and SPEF, both ECO
rounds with the fresh-session retry, four threads. Each round's figures are
the ECO's own count after its route and extraction:

=====================================  =========  =========  =========  =======
ECO                                    Round      Setup WNS  Hold WNS   Slew
                                                  SS (ps)    FF (ps)    pins
=====================================  =========  =========  =========  =======
as committed (``5a97f57``)             routed     -55.9      +5.7       187
                                       1          -14.9      +6.7       108
                                       2          +8.1       +6.7       98
attempt 5: the nets over the limit     1          -83.6      +6.4       31
rebuffered at 75 um of Steiner length  2          -111.0     +7.2       27
attempt 6: single-load nets buffered   1          -29.6      +6.1       38
along the shortest way round the
blocks, a buffer each 80 um at most
=====================================  =========  =========  =========  =======

Attempt 5 (the resizer's own net repair, ``rsz::repair_net_cmd``, at a
maximum wire length of 75 um) put one or two buffers on each of 157 nets.
On the crossing nets they again landed on both sides of a slice: after
round 2, ``wire17041`` drove 252.6 um round slice 4 (768 ps of slew, 348 ps
of delay) on the worst setup path, from ``u_sequencer.capture_pass[1]`` to
``u_station3.outward_far[29]``. It was dropped.

Attempt 6 (flow/src_top/detour.tcl) finds for each single-load net over the
limit the shortest rectilinear path from its driver to its load outside
every block, on the grid of the blocks' edges 2 um out, and inserts
``BUFx4f_ASAP7_75t_L`` along it at most 80 um of path apart (286 buffers on
147 nets, such as ``net12718``: 236.8 um round the blocks, two buffers).
After its first round 38 pins stayed over: the four tied neighbor inputs,
the many-load nets that it leaves to the resizer (the scan enables of
``u_output.g_bank[5]``'s clock gates, 34 loads, 399.7 ps; ``u_input``'s
station registers), and a few segments between 320 and 340 ps. Its worst
setup path (-29.6 ps, ``u_feedback.beat_full`` to ``u_weight.st_sel[2]``)
passes two of its buffers (52.4 and 50.1 ps) and then a BUFx3 and a
NAND2x1 that the round did not size.

What went into the flow (commit ``fb058b5``): attempt 6 for single-load
nets, attempt 5's net repair at 75 um for the many-load nets (which it
cleared in attempt 5), and, in the scan stage, a tie cell beside each of
the four tied slice pins (``repair_tie_fanout``; on top-22's placed
database the four cells landed 1.4 to 2.7 um west of the slices). The
combination ran first as a whole ``make signoff`` from a clean checkout
(top-25, runs/top23.rst); attempt 6's second round on the copy was not
finished, and the copy was lost with the machine that held it.

Result on whole runs (top-27 and top-28)
----------------------------------------

On top-27 (clean checkout of ``6ebb541``, the flow of ``fb058b5``) the
routed database had 164 pins over the slew limit at SS. The first ECO round
left 8 (``u_station5.st_data[6]`` D pin worst, 427.2 ps) and the second
none, with no pin over the capacitance or fanout limits either
(``final_electrical_SS.rpt``, ``_TT`` and ``_FF``: no violator). Sign-off's
electrical check on top-27 passed all its items except the stale pending
row (runs/top27.rst). The ``src_top:electrical`` row was removed in
``014106a``. Top-28 ran the same flow with the clock slew buffer added to
the ECO (runs/top27.rst).
