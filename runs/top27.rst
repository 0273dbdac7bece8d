Clean-checkout runs of make signoff: top-27 to top-31
=====================================================

Each run is ``make signoff`` in a clone of main in a cache folder, with
``build/`` an empty link, six threads a level, on the machine that replaced
the one of top-25 and top-26 (whose build folders went with it).

=========  ===========================  ==================================================
Run        Commit                       Notes
=========  ===========================  ==================================================
slice-18,  ``6ebb541``                  the commit of top-25; three later commits were
top-27                                  pulled into the clone while the top was built
                                        (below)
slice-19,  ``b838abe``, then            the clock slew ECO of ``b449d3d`` pulled into the
top-28     ``b449d3d`` from the         clone while the top was routed, before its ECO
           top's ECO on                 stage began; the release layout
slice-20,  ``1e6b00c``                  the release commit in one go, nothing pulled;
top-29                                  SIGNOFF FAIL at the top (setup -7.8 ps)
top-30     ``e510727``                  not a clean run: the ECO with a setup margin,
                                        run by make on a copy of top-29's build
slice-21,  ``103e5cc``                  the release commit in one go, nothing pulled;
top-31                                  SIGNOFF PASS at both levels, the release layout
=========  ===========================  ==================================================

Top-27
------

Top-27 repeated top-25 to the picosecond: 26,134 cells after the tree, setup
+13.4 ps and hold +12.6 ps there, routed -19.2 ps and -0.4 ps with 164 pins
over the slew limit. The ECO's first round changed 308 cells and left
+3.3 ps, +10.9 ps and 8 slew pins; the second changed 15 and left no pin
over the slew, capacitance or fanout limits (``eco.log``)::

  eco: setup WNS 3.3 ps (was 3.3), hold WNS 10.9 ps (was 10.9)
  eco: pins over the slew, capacitance and fanout limits: 0 0 0 (were 8 0 0)

Slice-18 signed off: SIGNOFF PASS, 27 checks. The top's ``signoff run
--record`` ended in SIGNOFF FAIL with 26 checks passed and two failed::

  FAIL  electrical   13 of 14 items passed, 1722 s
          fail pending/*: nothing fails under the pending row src_top:electrical: remove the row
  FAIL  clocks       14 of 16 items passed, 2691 s
          fail slew/func/TT: 60.138 ps (at most 60), u_input.station_data[143]$_DFF_P_/CLK; 1 of 5921 pins over
          fail slew/shift/TT: 60.138 ps (at most 60), u_input.station_data[143]$_DFF_P_/CLK; 1 of 5921 pins over

Top-25 (same commit, same layout) ended in SIGNOFF FAIL too; its report was
lost with the old machine, and these two failures are the likely reason.

What each failure came from, and the fix:

- **Electrical**: the detour buffers and the second ECO round leave no pin
  over a limit, so the pending row was stale. It was removed in
  ``014106a``, pulled into the clone two seconds before the top's sign-off
  run started, but the run had already read the old row.
- **Clock slew at TT**: the leaf buffer of
  ``clknet_3_3__leaf_clock_tap_north_1_free_net`` (a BUFx16f at x = 182.7 um)
  stands about 70 um west of its 11 flops (x = 232 to 268 um), and the
  worst of them reaches 60.1 ps at TT. The flow judged no clock slew at all.
  The ECO now measures every register clock pin against 54 ps (60 ps less
  10%) at the slowest loaded corner, and a clock net with a pin over it
  gets a BUFx16f at the centre of its loads (``b449d3d``). On a copy of
  top-27's routed database this net was the only one found (10 pins, worst
  64.2 ps at SS).
- **Own scripts**: the scan shift and flat timing checks failed in top-25
  and top-26 because ``$(OWN_DIR)/netlist`` did not exist in a clean build:
  the shell opens the netlist log before openroad makes the folder
  (``d773321``). With the folder made, the scan shift check passed on
  top-27 (20 of 20 at the top, 3 of 3 at the slice). Flat timing then
  stopped on "12 slices linked", since the tie cells of top-25 onwards are
  named after the slice pins they serve (``u_slice0_12980``), and failed
  "every driver annotated" on two buffers whose nets have no load
  (``place10753``, ``place10768``, load-free since the clock tree stage).
  ``b838abe`` finds the slices by cell and names load-free drivers as a
  note. With it, ``make check-flat-timing`` on top-27 passed 48 of 48.

Own scripts in the run itself (commit ``084f3f1``'s scripts): reset 13 of
13, scan shift passed, physical passed, flat timing failed as above.
Flat timing with ``b838abe``'s scripts, run after: 48 of 48
(runs/flat_reports_top27.rst for the figures).

The two failures make top-27 unfit for release; it stays as the record of
the layout that the flow built before the clock slew fix.

Top-28: the release layout
--------------------------

The clone was made at ``b838abe`` (the scripts' fixes above) at 18:43 and
``make signoff`` started at once. While the top was being routed, commit
``b449d3d`` (the clock slew buffer in the ECO) was pulled into it, and the
top's ECO stage, which began after, ran with it. The stages before the ECO
ran with ``b838abe``'s files; ``b449d3d`` adds two settings to
``flow/src_top/setup.tcl`` that only ``eco.tcl`` reads, but every top
stage's key covers that file, so a clone of ``b449d3d`` would build those
stages again. That was seen when ``make handoff`` in the clone began to
rebuild the top's floorplan and placement; it was stopped, and the hand-off
folder was assembled with ``HANDOFF_VIEWS=`` from the views that the run had
written. The final database, GDS, SPEF and views are those of the run.

Figures (logs and reports of the run):

======================================  ==============  ==============
Item                                    top-27          top-28
======================================  ==============  ==============
routed: setup, hold (SS, FF)            -19.2, -0.4 ps  -19.2, -0.4 ps
ECO round 1: cells changed              308             309 (one clock
                                                        buffer)
ECO round 1: setup, hold, slew pins     +3.3, +10.9     +3.4, +10.9
                                        ps, 8           ps, 8
ECO round 2: slew pins, clock pins      0, not counted  0, 0
over 54 ps
final setup SS, hold FF                 +3.3, +10.9 ps  +3.4, +10.9 ps
worst register clock slew at TT         60.138 ps       33.713 ps
(sign-off)
top's ``signoff run --record``          SIGNOFF FAIL    SIGNOFF PASS,
                                                        28 checks
own scripts in the run                  3 of 4          4 of 4
======================================  ==============  ==============

The ECO's DEF of top-28 is identical (same MD5) to the one that the ECO
wrote by hand on a copy of top-27's routed database with ``b449d3d``.

Sign-off of top-28, from the run's log::

  PASS  electrical   13 of 13 items passed, 1719 s
  PASS  clocks       16 of 16 items passed, 2510 s
  PASS  ir           2 of 2 items passed, 2723 s
  SIGNOFF PASS src_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  own-checks: 4 passed, 0 failed
  signoff: 0 of 4 steps failed

The lock check is not applicable in a clone outside the project's own
folder, since the lock it compares against lies beside that folder; CI runs
it. ``signoff run --release`` then ran on the same layouts with its own
``--out``: slice-19 ended in SIGNOFF PASS with 28 checks, and top-28 in
SIGNOFF PASS with 29 checks (lock,
frozen, antenna, rebuilt and faults not applicable).

Figures worth watching: setup +3.4 ps at SS, the worst slew 0.3196 ns at SS
(``u_slice1/cfg_disagree[3]``) against 0.32 ns, static drop 1.014% on VDD
and 1.238% on VSS (worst at ``clkbuf_leaf_26_clock_tap_west_south_free_net``
on the west edge), and flat hold +8.6 ps at FF.

Top-29: the release commit in one go
------------------------------------

The clone was made at ``1e6b00c`` and ``make signoff`` ran from 22:13 to
01:05 with nothing pulled into it. It ended in ``signoff: 2 of 4 steps
failed``: the slice signed off, the top did not, and flat timing failed
on the same path.

Slice-20 signed off (SIGNOFF PASS, 27 checks), with setup +45.2 ps and hold
+9.2 ps. It is not identical to slice-19, although every stage key up to
the clock stage is. In the clock stage ``optimize_mirroring`` mirrored 8,226
cells where slice-19's mirrored 8,225 (DPL-0020), and that one cell changed
the routes, the SPEF and the slice's timing views a little. Through the
views the top's placement changed too (21,659 cells placed against 21,616,
placed WNS -39.7 ps against -33.2 ps). So a run does not repeat exactly at
a fixed thread count, as top-25 and top-27 had suggested.

=========================================  ==============  ==============
Item                                       top-28          top-29
=========================================  ==============  ==============
after the tree: cells, setup, hold         26,134, +13.4,  26,307, +11.9,
                                           +12.6 ps        +13.4 ps
routed, extracted: setup, hold, slew pins  -19.2, -0.4     -92.4, +11.4
                                           ps, 164         ps, 220
ECO round 1: cells, setup, slew pins       309, +3.4 ps,   308, -0.2 ps, 5
                                           8
ECO round 2: cells, setup, slew pins       15, +3.4 ps, 0  11, -7.8 ps, 0
top's ``signoff run --record``             SIGNOFF PASS    SIGNOFF FAIL
own scripts                                4 of 4          3 of 4
=========================================  ==============  ==============

Sign-off of top-29, from the run's log::

  FAIL  slack        29 of 30 items passed, 2280 s
          fail setup/func/SS: -0.00781 ns (at least 0), u_weight.st_sel[3]$_DFFE_PP_/QN to u_station7.outward_far[3]$_DFF_P_/D; 1 of 12826 endpoints miss, by 0.00781 ns in all
  SIGNOFF FAIL src_top (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
  flat_timing: FAIL func SS: setup WNS -7.8 ps, TNS -8.8 ps

Every other check passed, electrical and clock slew included. Flat timing
otherwise read hold +32.8 ps at SS and +9.5 ps at FF, insertion 531.5 ps,
skew 72.8 ps and the slice budget within 12.5 ps (SS) and 8.0 ps (FF).

The failing path carries ``st_sel[3]`` from the weight unit in the south
strip (x = 276 um) up the central column and round to station 7 at the
west edge, through nine buffers. Its last long wire runs 180 um from
``wire12362`` (BUFx16f) to ``place8201`` (BUFx2), whose input slew is
233 ps. On top-29's routed database the path had +15.6 ps. The first ECO
round touched no cell on it, but its route moved three of its nets (the
net into ``wire12362`` went from 26.8 to 28.8 fF, and its wire delay from
59.4 to 65.6 ps), which left -0.2 ps. The second round upsized
``place8201`` to a BUFx3 with a margin of 0 (estimate +0.8 ps), the
legalizer moved it 0.6 um, and its two nets, routed again, came out at
-7.8 ps. The paths were read with ``report_checks`` on the routed and the
first round's databases and their SPEF.

The ECO now repairs setup to 10 ps on the estimate (``e510727``), so that
the second round has room for what the first round's route and its own
cost.

Top-30: the ECO with a setup margin, on top-29's build
------------------------------------------------------

Top-30 is not a clean run. A clone of ``e510727`` got a copy of top-29's
kit, slice and top build folders, and ``make top-final`` in it found every
stage key before the ECO unchanged, so only the two ECO rounds, the views
and the GDS were built again. The top's sign-off and the own scripts then
ran in the clone as ``make signoff`` runs them.

=========================================  ==============  ==============
Item                                       top-29          top-30
=========================================  ==============  ==============
ECO round 1: cells, estimate, routed       308, +0.7 ps,   318, +11.1 ps,
setup                                      -0.2 ps         -0.2 ps
ECO round 2: cells, estimate, routed       11, +0.8 ps,    21, +11.2 ps,
setup                                      -7.8 ps         +11.2 ps
final hold FF, slew pins                   +11.4 ps, 0     +11.4 ps, 0
sign-off setup SS, hold FF                 -7.8, +11.4 ps  +10.5, +11.4 ps
flat setup SS, hold FF                     -7.8, +9.5 ps   +6.8, +9.5 ps
own scripts                                3 of 4          4 of 4
=========================================  ==============  ==============

The first round's route again took the ``st_sel[3]`` path from +15.6 to
-0.2 ps without touching it, and the second round repaired it with the
margin (12 cells resized, 10 of them by Vt alone). Flat timing passed 48 of
48, with insertion 531.5 ps, skew 72.8 ps and the slice budget within
12.5 ps.

The top's ``signoff run --record`` passed every check but one, 27 passed::

  FAIL  levels       0 of 1 items passed, 0 s
          fail src_slice: no run of its own has judged this GDS; see 'signoff help levels'

The slice's own run was missing from the clone's build folder, since only
the slice's layout had been copied, and so the slices' power was missing
from the top's figure too (11.5 mW against 355.8 mW in top-29).
The slice's ``signoff run --record`` was then run in the clone on the same
GDS (SIGNOFF PASS, 27 checks, setup +45.2 ps and hold +9.2 ps as in
slice-20), and the top's levels and power checks again with their own
``--out``: both passed, and the power read 355.81 mW with each slice at
its own run's 43.04 mW. The top's whole ``signoff run --record`` was then
run again with its own ``--out``, after the slice's, and ended in SIGNOFF
PASS with 28 checks (lock, frozen, antenna, rebuilt and faults not
applicable). ``--release`` was not run on top-30, and its hand-off views
were not assembled.

Top-31: the release layout, in one go
-------------------------------------

The clone was made at ``103e5cc`` (the ECO's setup margin of ``e510727``
and the records after it) under the project's parent folder, so that
sign-off's lock check applies, and ``make signoff`` ran from 04:34 to 07:18
with nothing pulled into it. The slice reached its GDS at 04:46, the top
its routed database at 05:34 and its GDS at 06:25. The run ended::

  SIGNOFF PASS src_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS src_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  own-checks: 4 passed, 0 failed
  signoff: 0 of 4 steps failed

Slice-21 mirrored 8,226 cells in its clock stage, as slice-20 did, and the
top then repeated top-29 up to its ECO and top-30 after it:

=========================================  ==============  ==============
Item                                       top-29          top-31
=========================================  ==============  ==============
placed: cells, setup                       21,659, -39.7   21,659, -39.7
                                           ps              ps
routed, extracted: setup, hold, slew pins  -92.4, +11.4    -92.4, +11.4
                                           ps, 220         ps, 220
ECO round 1: cells, routed setup, slew     308, -0.2 ps,   318, -0.2 ps,
pins                                       5               5
ECO round 2: cells, estimate, slew pins    11, +0.8 ps, 0  21, +11.2 ps, 0
sign-off setup SS, hold FF                 -7.8, +11.4 ps  +10.5, +11.4 ps
flat setup SS, hold FF                     -7.8, +9.5 ps   +6.8, +9.5 ps
top's ``signoff run --record``             SIGNOFF FAIL    SIGNOFF PASS
own scripts                                3 of 4          4 of 4
=========================================  ==============  ==============

Sign-off figures of top-31: static drop 0.969% on VDD and 0.954% on VSS
(worst at the row ends of the east edge beside the middle channel), the
worst slew 0.3199 ns at SS (``place10634/A``) against 0.32 ns, register
clock slew 46.5 ps at TT, and no slew, capacitance or fanout pin over at
any corner. Flat timing passed 48 of 48: functional setup +6.8 ps at SS and
+106.7 ps at FF, hold +32.8 ps at SS and +9.5 ps at FF, insertion 531.5 ps,
skew 72.8 ps and the slice budget within 12.5 ps (SS) and 8.0 ps (FF) in
all eight placements. Physical targets 12 of 12 (hold buffers 5.20%, SLVT
18.3%), the reset check 13 of 13 and the scan shift 3 of 3 and 20 of 20.

The lock check applied, since the clone stood beside the project's own
folder. In the same clone, after adding the rows of slice-21 and top-31 to
``runs/runs.csv`` (which no stage key reads):

- ``make flat-reports`` and ``make handoff`` with ``HANDOFF_SLICE_RUN=slice-21
  HANDOFF_TOP_RUN=top-31`` wrote 4 of 4 flat reports and 18 hand-off files
  with their manifest, every file naming commit ``103e5cc``; the top's LEF
  pin check passed 10 of 10 (runs/flat_reports_top31.rst).
- ``make own-checks-bad`` caught all seven bad cases in 9 minutes.
- ``signoff run --release`` with its own ``--out`` ended::

    SIGNOFF PASS src_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS src_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Top-31 is the release layout. Its final database has no buffer without a
load (``place10753`` and ``place10768`` of top-27 and top-28 drive a buffer
each here), read with an odb script over every buffer's output net. The
top's Liberty at SS gives ``min_clock_tree_path`` 198.3 ps rising and
433.5 ps falling against ``max_clock_tree_path`` 220.7 and 232.5 ps, while
``report_clock_latency`` on the same database, driverless constraints and
SPEF reads 390.7 to 495.4 ps rising and 411.8 to 527.5 ps falling.
