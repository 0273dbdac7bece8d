Release 1.2: the spacing rule in a full build, hold and the ECO's route
=======================================================================

Release 1.1 (``0051163``) signs off at both levels, but on thin margins:
sign-off setup +1.3 ps at SS, flat hold +7.4 ps at FF, routed setup 48.8 ps
below placed, and the ECO's own route took 15.7 ps in its second round. This
record covers the work towards release 1.2: a full build of the head with the
double-spacing rule of ``b4cf398`` (run F), the causes of the hold misses at
FF and of the ECO's route loss, and the trials of their fixes.

Run F: the spacing rule in a full build
---------------------------------------

A clean clone of ``cd24ee1`` beside the project's folder, with ``build/`` an
empty link and the pinned thread counts (6 for the slice and the top), ran
``make signoff``. Its slice is slice-30 and its top top-40.

The slice's flow has not changed since the release commit, and slice-30's
final DEF and GDS equal slice-27's (``27998cd168537766``,
``5303b344a3e4e839``). Its ``--record`` sign-off gave SIGNOFF PASS with 28
checks. The top's placed and clock-stage figures equal top-35's, as they
should, since the rule only acts from the route stage on.

The route stage gave 290 nets the rule, the same nets as trial top-38, and
its detailed route reported the same violation counts at each step of its
first iterations as top-38's. Its routed database is the same
file as top-38's (``route.odb``, ``94110651d63a3bdf``), and it read the same
figures: setup +5.3 ps and hold +24.1 ps extracted at SS, no router marker.

=================================  ==================  ==================
Route stage                        top-35 (run E)      top-40 (run F)
=================================  ==================  ==================
nets at double spacing             none                290
routed setup, extracted SS         -87.9 ps            +5.3 ps
below placed (-39.1 ps)            48.8 ps             none (44.4 ps above)
detailed route, processor time     3 h 47 min          10 h 37 min
detailed route, wall               42 min              2 h 0 min
whole stage, wall                  1 h 6 min           2 h 22 min
=================================  ==================  ==================

Where the route's time goes was read from the logs of top-38 and top-35,
whose detailed routes ended with no marker:

==================  =====================  =====================
Iteration           top-35 (no rule)       top-38 (290 nets)
==================  =====================  =====================
0                   1 h 30 min, 10,175     3 h 33 min, 13,739
1                   1 h 28 min, 1,690      4 h 35 min, 1,705
2                   34 min, 1,115          1 h 6 min, 1,276
3                   11 min, 39             34 min, 68
later, to 0         3 min                  30 min
whole stage         3 h 47 min             10 h 18 min
==================  =====================  =====================

The figures are processor time and the violations left after each
iteration. The violation counts are close, so the rule does not make the
router repair more. Each pass over the die costs 2.4 to 3 times as much, and
run F's route, beside only one other run of 6 threads, went at the pace of
top-38's, which had run beside a sign-off at a load of about 21. The cost is
the rule, not the load.

We did not change the thresholds. From top-35's clock-stage database
(placement estimate) and its routed and extracted database, 27 endpoints end
under 15 ps routed without the rule. Their clock-stage slack lies between
10 and over 150 ps, with 8 between 110 and 130 ps, so a lower slack
threshold would leave paths that need the rule without it. On top-38 one
endpoint ends under 15 ps, ``u_slice2/cfg_disagree[4]`` at +5.3 ps, whose
clock-stage slack was over 150 ps.

Run F's first ECO round, with the ECO's settings as in release 1.1, lost
almost nothing in its route::

  eco: 415 cells new, resized or moved, 660 nets to route again, setup 40.7 ps on the estimate
  eco: round 1 lost 0.6 ps of setup in its route (40.7 ps on the estimate, 40.1 ps extracted)
  eco: setup WNS 40.1 ps (was 5.3), hold WNS 5.6 ps (was 5.5)
  eco: pins over the slew, capacitance and fanout limits: 7 0 0 (were 276 0 0)

The round took 2 h 4 min. Its second round, the sign-off and the own scripts
were still running when this record was written.

Hold at FF
----------

Flat timing of top-35 at FF lists 76 hold endpoints under 10 ps in each mode
(a one-off listing with ``scripts/flat_load.tcl``, every endpoint under
15 ps). The functional and shift lists are the same:

=============================================  ========  ==============
Group                                          Count     Worst
=============================================  ========  ==============
inside a slice, store and deskew macro inputs  72 (9 in  +8.5 ps
                                               each)
slice output into the top (``out_data[50]``    2         +7.4 ps
into the output buffer's bank 2)
top, station ``outward_far`` into              2         +8.3 ps
``slice_wt_data`` and ``slice_st_sel``
=============================================  ========  ==============

No neighbor path through the top's OR gate, no SRAM clock pin and no scan
link is among them.

Inside the slice the clock stage repairs hold to 15 ps on the placement
estimate, and the slice is not repaired again after routing. The estimate
reads the short data nets slower than extraction at FF. On the worst path,
``u_capture.store_data[46]`` into ``wd_in[46]`` of the fifth store macro, the
flop's output took 45.0 ps into 7.2 fF on the estimate and 38.6 ps into
4.3 fF extracted, and the wire to the macro 13.5 ps against 10.7 ps. The
clock arrivals moved by 5 and 7 ps in the same direction. The endpoint went
from +19.3 ps on the estimate to +8.5 ps routed.

=====================================  ==========================  ============================
Trial on slice-27                      Result                      Cost
=====================================  ==========================  ============================
clock stage hold margin 25 ps (s1)     stopped: ``RSZ-0060 Max     4,481 buffers and still
                                       buffer count reached``      short, against 2,113 at 15 ps
hold repair on the routed database     FF hold +8.5 to +12.8 ps,   139 buffers, 274 nets
at 15 ps (s2)                          SS setup +26.8 ps as        routed again, no router
                                       before                      marker, 14 min at 6 threads
=====================================  ==========================  ============================

The routed repair is ``flow/src_slice/hold_repair.tcl``, run by the slice's
route stage after ``route.tcl``. It reads the final database and its
extracted parasitics at both corners, repairs hold to
``routed_hold_margin``, lets only the new cells move, and routes what
changed. Its clock budget moved by 0.1 ps. The setting is 0 (off) until a
full build runs with it.

At the top the ECO repairs hold to 5 ps on the extracted parasitics, and
top-35 ended at +8.3 ps at FF. Flat timing read 0.9 ps less on the same path.
The margin is now the setting ``eco_hold_margin``, 5 ps until a full build
runs with 15.

The ECO's own route
-------------------

Each ECO round now lists the ten endpoints that lost most from the estimate
to extraction, and writes their paths beside the estimate's worst paths and
the list of nets it routed again. We ran the second round of top-35 again
from run E's ``eco1`` database with that logging (trial t2, 6 threads). It
wrote the same final DEF as top-35 (``b2d5a172b5d145b7``), so the logging
changes nothing, and it gave::

  eco: round 2 route loss 29.4 ps at u_weight.read_data[1]$_DFF_P_/D (41.2 ps on the estimate, 11.8 ps extracted)
  eco: round 2 route loss 16.1 ps at u_weight.count_value[9]$_DFF_P_/D (17.4 ps on the estimate, 1.3 ps extracted)
  eco: round 2 route loss 11.9 ps at u_weight.count_value[5]$_DFF_P_/D (43.0 ps on the estimate, 31.0 ps extracted)

Two causes show in these paths.

- A new net is an ideal wire on the estimate. On ``read_data[1]`` the
  round's slew repair put ``wire17193`` on ``st_data[1]``, and its new net
  ``net17164`` took 127.4 ps to ``place8290`` once routed.
- A net routed again adds coupling to wires that were not touched. On
  ``count_value[9]`` neither ``net12563`` nor ``_12543_`` was routed again,
  and their resistance is unchanged in the two SPEF files, but their coupling
  grew from 9.85 to 12.68 fF and from 7.42 to 9.51 fF. Of that, 4.69 fF is
  to ``net12462`` and 3.78 fF to ``net17165``, both routed in the round.

The fixes act ahead of the round's route, and each is a setting that stays
off until a full build runs with it:

- ``eco_estimate_new_nets``: after the slew repair the round writes the
  placement estimate of every net to a SPEF file and merges the nets that
  extraction lacks into a copy of the extracted SPEF
  (``flow/src_top/spef_merge.py``), which it reads for both corners.
  ``read_spef`` drops every estimate, so the estimate cannot simply be laid
  over the extracted parasitics. On trial top-38's first-round database the
  merge added 414 nets (348 detour nets, 65 repair buffers and the clock
  slew buffer), and a detour net read 12.9 fF in place of none.
- ``eco_spacing_length``: a net longer than this that the round routes
  again gets the double-spacing rule of the route stage.
- ``eco_setup_margin``: the setup margin on the estimate, 10 ps as before.

Two trials ran the ECO from trial top-38's routed database, which run F
then built again bit for bit, with 6 threads each:

- t3: hold margin 15 ps and every long net routed again double spaced. The
  first round gave 619 of its 729 rerouted nets the rule, and its route had
  not ended after 65 minutes and 5.8 h of processor time, when we stopped
  it. Spacing is therefore limited to the long rerouted nets on paths under
  ``route_spacing_slack``.
- t4: hold margin 15 ps, setup margin 20 ps, new nets estimated, and long
  rerouted nets on critical paths double spaced (13 nets in round 1).

=====================================  ==================  ==================
ECO round 1                            top-35 (no rule)    t4
=====================================  ==================  ==================
routed setup, hold before the round    -87.9, +3.9 ps      +5.3, +5.5 ps
slew pins over 304 ps before           309                 276
cells changed, nets routed again       453, 717            448, 726
setup on the estimate                  +11.6 ps            +23.7 ps
setup, hold extracted after            -18.2, +8.3 ps      +11.3, +15.0 ps
lost in the route                      29.8 ps             12.5 ps
slew pins over 304 ps after            6                   15
round, wall                            52 min              2 h 5 min
=====================================  ==================  ==================

In t4's first round the estimate added 414 nets to the extracted SPEF, but
none of them lay on the 87 endpoints within 60 ps, so the estimate's worst
slack was the same as without them. Nine of the ten endpoints that lost most
are ``out_data`` registers of the output buffer fed from ``out_ready``::

  eco: round 1 route loss 12.7 ps at u_output.out_data[130]$_DFF_P_/D (24.0 ps on the estimate, 11.3 ps extracted)

On that path the hold repair put ``hold17154`` on the ``out_ready`` input,
which the estimate counted, and ``net8444`` after ``place8444`` was routed
again. The estimate's worst path there rises at the register and the
extracted one falls, so the two reports do not give the loss net by net. We
have not found this cause yet. Run F's first round, on the same routed
database with the ECO's release 1.1 settings, lost 0.6 ps (+40.7 to
+40.1 ps) but left hold at +5.6 ps. So on this database the loss in t4 comes
with its settings, most likely the 15 ps hold margin, whose buffers took
setup from +40.7 to +23.7 ps on the estimate and sit on the ``out_ready``
paths that lost most.

T4's second round changed 35 cells and routed 60 nets again, with +29.8 ps
on the estimate. Its route was still running when this record was written.

Runs G and H: the candidate
---------------------------

Commit ``d22385f`` turns the settings on: the slice's routed hold repair at
15 ps, and in the top's ECO estimated new nets, double spacing of long
rerouted nets on critical paths (50 um), a setup margin of 20 ps and a hold
margin of 12 ps. The setup margin is the +15 ps sign-off target and the
5 ps that the ECO's own route may lose. The hold margin is the +10 ps flat
target and the 0.9 ps by which flat timing read top-35's worst top path
worse than the ECO did, with 1 ps to spare, below t4's 15 ps, which cost
setup on the ``out_ready`` paths.

Two clean clones of ``d22385f`` (runs G and H, ``build/`` an empty link
each, 6 threads a level) started ``make signoff`` side by side at 08:00.
Their slices, slice-33 and slice-34, wrote the same final DEF and GDS
(``e97ff8debce0ad12``, ``f28421a157077902``), and each ``--record`` sign-off
gave SIGNOFF PASS with 28 checks. The routed hold repair did what trial s2
did on slice-27::

  hold_repair: routed setup WNS 28.9 ps, hold WNS 8.5 ps
  hold_repair: hold repair added 139 cells
  hold_repair: 274 nets to route again
  hold_repair: 0 violations left by the router
  hold_repair: setup WNS 28.9 ps (was 28.9), hold WNS 12.8 ps (was 8.5)

Sign-off read +26.8 ps setup at SS and +12.8 ps hold at FF, against +26.8
and +8.5 ps on slice-27, for 10.1 um2 more cell area (3,092.3 to
3,102.5 um2).

The slice's timing view changed with the buffers, and the top's placement
reads it, so the top no longer follows top-35. Both tops came out the same,
and worse than top-35 at the placed and clock stages:

==========================  ==================  ==================
Top, SS                     top-35              runs G and H
==========================  ==================  ==================
placed WNS, hold            -39.1, +12.7 ps     -53.0, +12.7 ps
clock stage WNS, hold       +10.6, +15.1 ps     -2.7, +15.0 ps
==========================  ==================  ==================

The worst placed path is now inside the top, ``u_station3.st_full`` into
``u_sequencer.slices_full`` through the OR tree of the station flags, at
-53.0 ps with ideal clocks, which misses the -44 ps placed target. After the
tree the worst paths are the outward controls again,
``u_output.ctl_adv`` into ``u_station0.slice_ctl_adv`` (-2.7 ps) and
``u_weight.wt_sel[3]`` into ``u_station0.outward_far[15]`` (-1.5 ps).

The route stage gave 326 nets the double-spacing rule (290 in run F) and
took 2 h 30 min of wall time beside the other build. Both routed databases
are the same file (``route.odb``, ``6e0ef1d0c39828eb``)::

  route: 326 nets at double spacing
  route: 0 violations left by the router
  route: setup_wns_ps -14.4
  route: hold_wns_ps 28.4

Routed setup is 38.6 ps above placed, inside the 30 ps target. The worst
routed paths run from the ``out_ready`` input port into the output buffer's
``out_data`` registers, where an AO21x2 drives the register through 146.5 ps
of its own delay and wire. The ECO's first round read -12.2 ps and 291 slew
pins before its repair, and +38.9 ps on its estimate after it::

  eco: 13 nets routed again at double spacing
  eco: 443 cells new, resized or moved, 688 nets to route again, setup 38.9 ps on the estimate

The session stopped both runs during the second round's route. Run again
with ``make signoff`` in the same clones at 14:22, both restarted at the
second round, since the first had written its database before the stop and
every stage is keyed by the content of its inputs. The first round's DEF is
the same file in both runs. Its route lost 3.3 ps against the estimate, well
inside the 5 ps that the setup margin allows for::

  eco: 0 violations left by the router
  eco: round 1 route loss 42.6 ps at u_output.out_data[140]$_DFF_P_/D (79.6 ps on the estimate, 36.9 ps extracted)
  eco: round 1 lost 3.3 ps of setup in its route (38.9 ps on the estimate, 35.7 ps extracted)
  eco: setup WNS 35.7 ps (was -12.2), hold WNS 12.3 ps (was 7.0)
  eco: pins over the slew, capacitance and fanout limits: 11 0 0 (were 291 0 0)

The paths that lost most are the ``out_data`` registers behind
``out_ready``, 40 ps each, but from 77 to 80 ps on the estimate, so they
stay well above the worst path. The second round started from +35.7 ps with
11 slew pins and one register clock pin at 60.2 ps of slew::

  eco: 36 cells new, resized or moved, 62 nets to route again, setup 35.7 ps on the estimate

After the restart each run's slice ``--record`` sign-off, run again by
``make signoff``, gave SIGNOFF PASS with 28 checks as before, and
``signoff run --release`` on slice-33 gave SIGNOFF PASS with 29 checks.
Trial t5, the second round with the candidate's settings on t4's first
round, was stopped with the session and not run again, since the
candidate's own second round answers the same question.

The second round and its electrical pass
----------------------------------------

The second round of runs G and H repaired 36 cells and routed 62 nets again,
in a detailed route of 1 h 34 min of wall time (8 h 57 min of processor
time) with no marker left. Its route lost 0.1 ps against its estimate::

  eco: round 2 route loss 6.7 ps at u_input.station_data[251]$_DFF_P_/D (99.1 ps on the estimate, 92.3 ps extracted)
  eco: round 2 lost 0.1 ps of setup in its route (35.7 ps on the estimate, 35.5 ps extracted)
  eco: electrical pass 1 on 1 0 0 pins over the slew, capacitance and fanout limits

So the last round's loss is well inside the 5 ps target. The DEF that the
round wrote after its route was the same file in both runs. One pin was
over the 304 ps ceiling after extraction (``_22456_/A``, 311.8 ps), and the
round began its first electrical pass in the same session at 16:41. At
18:02 both runs were still in it, each on one processor. A backtrace of
run G's process read::

  #1  drt::DesignCallBack::inDbITermPostDisconnect(odb::dbITerm*, odb::dbNet*)
  #2  odb::dbITerm::disconnect()
  #3  odb::dbInst::destroy(odb::dbInst*)
  #4  dpl::Opendp::removeFillers()

The pass starts with ``remove_fillers``. After a detailed route in the same
session, the router's callback runs on every pin that a removed filler
disconnects, 1,563,701 fillers with their supply pins here, and copies the
supply nets' pin lists each time. In a fresh session nothing is registered,
and the same removal took seconds at the start of each round. No
electrical pass had run to its end before: run C needed none, and the trial
in the release 1.1 record was stopped. The ECO's own comment also records
that a second detailed route in the session of a first one left markers
that it could not clear.

A second fault came with it: the round wrote ``final.odb`` after its route,
before the pass. Had the session been stopped there by the machine rather
than by make, the next ``make`` would have taken that database, with its pin
over the ceiling, as the finished stage.

Commit ``6bb8303`` runs each electrical pass in a session of its own. The
round writes a pass file with its figures and stops with code 4, and the
make recipe starts the next pass, three at most. Each round writes its
database, DEF, netlist and SPEF under working names and renames them to the
stage's names at its end, the database last. Both runs were stopped at
18:27, pulled ``6bb8303`` and started ``make signoff`` again. Since
``eco.tcl`` is an input of both rounds, both start again at the first round;
the slices, placement, tree and route stages are reused. Restarted on ``6bb8303``,
the first round read and repaired as before (-12.2 ps and 291 slew pins
before it, 443 cells, 688 nets to route again, +38.9 ps on the estimate).
The working session ended at about 19:45, in that round's route, and both
runs started ``make signoff`` again at 19:53; with no ``eco1.odb`` under the
new names the round ran again from its start.

Rerun on ``6bb8303``, both rounds gave the files of the ``d22385f`` run, in
G and H alike (sha256, first 16; the SPEF differs only in its date line):

- First round: ``eco1.def`` ``039c8333e14033cd``, netlist
  ``9ffe89eb90c8403f``; +35.7 ps at SS and hold +12.3 ps at FF extracted,
  11 pins over the ceiling. Its route ended at 22:12, beside the slices'
  ``--record`` runs for its first 40 minutes.
- Second round: ``final_routed.def`` after its route
  ``5ed2b4eb4cfc3255``; 36 cells, 62 nets, +35.7 ps on the estimate and
  +35.5 ps extracted (0.1 ps lost), one pin over 304 ps. It ran from 22:25
  to 00:30; its route ended with no violation after four optimisation
  iterations (2,224, 384, 367 and 0 left), as before.

At 00:30 each second round wrote its pass file and stopped with
code 4, and make started the first electrical pass in a fresh session. It
read the database, removed the fillers and repaired within 3 minutes, as in
trial p1 (2 cells, 3 nets, +35.5 ps on the estimate), and was in its route
when this record was written.

Trial p1 (top-46 in the run table) ran the first electrical pass alone in a fresh session, on run G's
database and SPEF after the second round's route, with a pass file written
by hand from the round's figures (3 threads), from 18:26. Reading the
database, removing the fillers, the repair and its estimate took 2 min 15 s,
where the pass in the route's session was still removing fillers after
1 h 21 min (the backtrace at 18:02) and was stopped at 18:27. Its route started at 18:29::

  eco: electrical pass 1 on 1 0 0 pins over the slew, capacitance and fanout limits, in a fresh session
  eco: 2 cells new, resized or moved, 3 nets to route again, setup 35.5 ps on the estimate

Its route was stopped at 19:10, 30% into the first iteration (150
violations after 27 min), to leave the processors to runs G and H, so
the pass's own route, extraction and outputs under the new names have not
been seen to their end.

Flat timing after the second round's route
-------------------------------------------

Trial f44 ran ``scripts/flat_timing.tcl`` (the check of ``make
check-flat-timing``) in both modes at SS and FF on run G's netlist and SPEF
after the second round's route of ``d22385f`` (top-44), with slice-33's
final netlist, SPEF and clock budgets, on 2026-12-24 from 20:43, one sta
session a mode and corner, beside runs G and H. That layout is the one
before the electrical pass, which changes two cells and three nets. All four
runs passed every item::

  flat_timing: ok   func SS: setup WNS 23.9 ps, TNS 0.0 ps
  flat_timing: ok   func SS: hold WNS 26.4 ps, TNS 0.0 ps
  flat_timing: ok   func FF: setup WNS 119.0 ps, TNS 0.0 ps
  flat_timing: ok   func FF: hold WNS 12.3 ps, TNS 0.0 ps
  flat_timing: ok   shift SS: setup WNS 4196.2 ps, TNS 0.0 ps
  flat_timing: ok   shift FF: hold WNS 12.3 ps, TNS 0.0 ps
  flat_timing: ok   func SS: clk insertion at most 543.5 ps over 31909 pins (u_slice6/u_store.g_pass[3].u_ram.u_macro/clk), limit 595 ps
  flat_timing: ok   func SS: clk skew 72.3 ps, from u_input.station_data[99]$_DFF_P_/CLK to u_slice6/u_store.g_pass[3].u_ram.u_macro/clk, limit 100 ps

The slice clock budget held in all eight placements, off by at most 14.5 ps
at SS and 8.4 ps at FF. Against release 1.1's flat figures (top-35), setup
at SS rose from +1.3 to +23.9 ps and hold at FF from +7.4 to +12.3 ps, so
both flat targets (+10 ps setup at SS and hold at FF) are met on this layout. The
worst hold path at FF is inside the top, ``u_input.pin_valid[31]`` to
``u_sequencer.slices_short[28]`` (+12.3 ps); the worst inside a slice is
``u_input.beat_data[52]`` to the deskew macro of track 3 (+12.8 ps in slices
0 to 3). The release figures come from ``make check-flat-timing`` on the
release build's final databases, which had not run when this was written.

The same netlists and SPEF went through ``scripts/flat_reports.tcl`` (the
sessions of ``make flat-reports``, run by their log targets, since the run
table has no row for a layout before its pass). Every slice port budget
held on both sides, in both modes, at SS and FF. The smallest max margin is
22.5 ps on ``scan_in`` at SS (627.5 against 650 ps; top-35: 25.0 ps), and
the smallest min margin 3.1 ps on the controls at FF (23.1 against 20 ps;
top-35's smallest was 4.3 ps on the decoder outputs). These reports are
not the release's; ``make flat-reports`` on the final layout gives those.

A stop during the electrical pass
---------------------------------

With ``6bb8303`` a machine stopped during the second round's electrical
pass lost the whole round: the round's outputs carry the stage's names only
at its end, and its recipe deleted the pass file before starting again, so
the next make ran the round from its start (about 2 h 15 min in runs G and
H) and then the pass. Commit ``77deebc`` changes only the recipe in
``flow/top.mk``, which is not an input of any stage key. Before each pass
it keeps the pass file, the database and SPEF that the pass reads and the
stage's key under ``_resume`` names, the key last; a later make whose key
is the same puts them back and runs only that pass. The pass reads nothing
else, so the result is the one of an unbroken round.

The recipe was run once outside the flow, with a stub in place of
openroad whose pass half writes the database and, in the first make, dies
there as a stopped machine would. The stub and its make file are not kept,
because the requirements leave tests of the build scripts out of scope::

  eco_resume: ok   it starts again at pass 1, from the round's database and SPEF (trace: pass 0,pass 1,pass 1 read round round,pass 1,pass 1 read round round,)
  eco_resume: ok   it starts the round again at pass 0 (trace: pass 0,pass 1,pass 1 read round round,pass 0,pass 1,pass 1 read round round,)
  8 passed, 0 failed

With the restore of the database taken out of the recipe, the same run
failed on the pass that read the half-written one (``pass 1 read half
round``).

Runs G and H had started their make with the old recipe, so their
``_resume`` files were made outside the flow: a shell loop waited for each
run's pass file and copied it, the round's database and SPEF and the stage
key under the names that the new recipe uses, the key last, at 00:30:41
(G) and 00:31:38 (H), within a second of the pass file. ``cmp`` then found
each copy equal to the file that the pass was reading and the key equal to
``eco.key``, in both runs. The clones were brought to the new recipe by a
pull, which changes no stage key.

The scan check under load
-------------------------

Run E's scan shift check of the top stopped at its 3600 s limit in Icarus.
The check now builds the netlists in Verilator (doc/signoff_scripts.rst,
section Scan shift simulation). On the release 1.1 netlists the whole block
took 183 s against 4,788 s in Icarus, with the same 20 report lines, and the
slice 53 s against 284 s. The cut-link bad case still fails on chain 0.

Open
----

- Release 1.2 is not declared. Runs G and H (clean clones, now at
  ``b5fed0b``) have built equal slices that signed off (slice-33, also
  with ``--release``) and equal tops through the second ECO round's route.
  The second round's electrical pass, the top's views, its ``--record``
  sign-off and the own scripts, the comparison of the final DEF and GDS,
  and ``signoff run --release`` at the top are still to run.
- The spacing rule more than doubles the route stage (2 h 22 min against
  1 h 6 min of wall time), and every ECO route on that database sweeps the
  whole die: about 1 h 35 min even for the 3 nets of an electrical pass. A
  full ``make signoff`` with the rule takes about 12 hours of wall time,
  more than one working session, and resumes by its stage keys.
- The placed setup target (-44 ps) is missed at -53.0 ps, on the station
  flags' OR tree (``u_station3.st_full`` to ``u_sequencer.slices_full``),
  and no fix was tried. The route and the ECO recover it: +35.5 ps after
  the second round.
- The outward controls from the south strip to the stations are no longer
  the worst routed paths with the rule: top-38's and top-40's worst routed
  path is ``u_station2.slice_cfg_disagree[4]`` into slice 2 (+5.3 ps), a net
  over the slew limit that the ECO buffers. No register stage was added,
  and the RTL is unchanged.
