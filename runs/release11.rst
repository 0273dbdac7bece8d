Release 1.1: repeatable rebuilds and their fixes
================================================

Top-32: the rebuild of release 1.0
----------------------------------

Commit ``d12373f`` has the flow, constraints and RTL of ``103e5cc``, the
commit of release 1.0. A clean clone of it beside the project's folder, with
``build/`` an empty link and the pinned thread counts (6 for the slice and
for the top), ran ``make signoff`` in 2 h 23 min with nothing pulled in. It
built slice-22 and top-32 and ended ``signoff: 1 of 4 steps failed``. The
build folder of that run is not on this machine, so the figures below are
those its logs gave::

  FAIL  electrical   11 of 13 items passed, 1224 s
          fail slew/func/SS: 1 pins over; worst wire12619/A 0.32 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst wire12619/A 0.32 ns (at most 0.32)
  SIGNOFF FAIL src_top (not signed off): 28 passed; failed: electrical

=========================================  ==================  ==================
Item                                       top-31 (release     top-32 (rebuild)
                                           1.0)
=========================================  ==================  ==================
slice clock stage, ``DPL-0020 Mirrored``   8,226 instances     8,225 instances
slice sign-off                             PASS, 28 checks     PASS, 28 checks
top placed: cells, setup                   21,659, -39.7 ps    21,616, -33.2 ps
top after the tree: cells, setup, hold                         26,134, +13.4 ps,
                                                               +12.6 ps
top routed: setup, slew pins               -92.4 ps, 220       -12.9 ps, 170
ECO round 1: setup, slew pins              -0.2 ps, 5          +7.5 ps, 14
ECO round 2: setup, slew pins              +11.2 ps, 0         +10.6 ps, 1
top sign-off                               PASS, 29 checks     FAIL, electrical
sign-off setup SS, hold FF                 +10.5, +11.4 ps     +10.6, +10.3 ps
static IR drop VDD, VSS                    0.969%, 0.954%      1.011%, 1.236%
own scripts                                4 of 4              4 of 4
flat setup SS, hold FF, skew               +6.8, +9.5, 72.8 ps +10.6, +9.2, 70.2 ps
buffers without a load                     none                ``place10753``,
                                                               ``place10768``
=========================================  ==================  ==================

At TT and FF the worst slew of top-32 was 0.3046 and 0.3079 ns, at
``u_station6.slice_ctl_close$_DFF_P_/SE``. So release 1.0's layout passed,
and a rebuild of its flow failed on one slew pin that its ECO's second round
had left at the limit and then did not repair.

Where two builds part
---------------------

We built the slice twice more from ``d12373f`` as slice-23 and slice-24
(two clones, 6 threads each, run side by side) and compared them stage by stage with
``scripts/compare_builds.py``, which writes each stage's database out as DEF
and hashes it::

  synth.v        equal  a65323cc82d17e26  a65323cc82d17e26
  ...
  tree.odb       equal  25d2b69f0c6c3502  25d2b69f0c6c3502
  cts.odb        DIFFER  7dc998bcfff8d676  af519cf8e4d353aa
    24535 and 24535 instances; 1 placed differently; 0 in one build only
      hold4017: (98550, 104490, 'S', 'BUFx2_ASAP7_75t_R') against (98550, 104490, 'FS', 'BUFx2_ASAP7_75t_R')
  compare_builds: first difference at cts.odb

The clock stage's log is the same line for line in both builds up to
``DPL-0020 Mirrored 8226 instances`` against ``8225``, and the routed
slices then read +45.2 and +45.0 ps of setup at SS. Against slice-21's
build, the same script found one more cell flipped in the placement stage
(``_28481_``), which the scan stage's own legalization flipped back.

We then ran the clock stage alone on one scan database, with the database
written just before ``optimize_mirroring``:

==============================================  ===========  ============================
Session                                         Runs         ``Mirrored``
==============================================  ===========  ============================
whole clock stage, 6 threads                    3            8,225 or 8,226 (2 and 1)
whole clock stage, 6 threads, ASLR off          3            8,225 or 8,226 (2 and 1)
whole clock stage, 1 thread                     3            8,225 in each
fresh session on the saved database, 6 threads  12           8,226 in each
the same with ``detailed_placement`` first      6            8,226 in each
==============================================  ===========  ============================

The database before ``optimize_mirroring`` was the same file in all nine
whole-stage runs. So the repairs and legalization repeat, and only
``optimize_mirroring`` does not: it reads some state that the multi-threaded
repairs leave in the session and that the database does not hold. Address
layout plays no part, since turning ASLR off (``setarch -R``) changed
nothing. Read from the saved database in a fresh session it gives the same
result every time.

The fix moves ``optimize_mirroring`` from the end of the placement and clock
stages to the start of the stage after each (scan and route), right after
``read_db``, at both levels. The stream of each GDS is also written again
with its dates cleared (``scripts/gds_clear_dates.py``), since KLayout puts
the time of writing into every structure and two equal layouts otherwise
differ in 1,056 bytes. ``write_spef`` puts the date into its header, and
the comparison leaves that line out.

After the fix the two clean builds of ``5994411`` (runs A and B below) gave
the same slice at every stage, GDS included, and the same top up to its
clock stage::

  synth.v        equal  a65323cc82d17e26  a65323cc82d17e26
  ...
  final.def      equal  27998cd168537766  27998cd168537766
  final.spef     equal  06db671fcc6bd850  06db671fcc6bd850
  final.gds      equal  5303b344a3e4e839  5303b344a3e4e839
  compare_builds: every stage of src_slice is equal

Both tops then read the same figures in every stage's metrics up to the
ECO's first round (placed -39.1 ps, after the tree +10.6 ps, routed and
extracted -128.5 ps with 297 pins over 95% of the slew limit).

ECO that ends below the limits
------------------------------

Top-32's ECO left ``wire12619/A`` at 0.320 ns after its second round, and
nothing looked at it again. The ECO now counts and repairs slew against a
ceiling of 95% of the limit (304 ps), set design-wide with
``set_max_transition`` in its session, and buffers new nets to a further 5%
on the estimate. Its second round extracts after its route and, while any
pin is over, repairs slew and capacitance and routes again, three passes at
most. If a pin is still over after that, the stage stops with the count and
the report's name. Each round also says how much setup its route took from
the estimate, and how much the round lost against the database it read.

We tried the second round on a copy of top-31's first-round database. At
the 304 ps ceiling it found 32 pins over (5 over 320 ps), buffered and
resized 92 cells, routed 156 nets again with no marker, and extracted 3
pins still over (319.3 ps at ``u_input.station_data[380]$_DFF_P_/SI``,
318.3 ps at ``place8201/A``, 305.5 ps at ``place8251/A``). It then began
its first electrical pass, where the session was stopped by the kernel's
out-of-memory killer (15.4 GB, beside two whole builds). A second try from
that output was stopped by hand to free memory for the builds, so the loop
was first seen to its end in the release runs below.

Liberty clock tree arcs
-----------------------

The top's views of release 1.0 gave ``min_clock_tree_path`` above
``max_clock_tree_path`` on the falling edge of ``clk``. In a session on
top-31's final database at SS, with the driverless constraints and SPEF of
the views stage and the derates unset, the arcs are the ``network latency``
lines of ``report_clock_latency -include_internal_latency``, and not its
total::

  rise -> rise
  198.318         network latency u_slice2/clk
          220.749 network latency u_slice6/clk
  209.603 267.060 internal clock latency
  407.921 487.809 latency
  fall -> fall
  433.468         network latency u_output.g_bank[5].entry[344]$_DFF_P_/CLK
          232.519 network latency u_slice6/clk
    0.000 282.983 internal clock latency
  433.468 515.503 latency

So ``write_timing_model`` chooses the earliest and the latest register with
a slice's own insertion counted, and then writes only the latency up to the
slice's clock pin. The min fall arc comes from a flop of the top, which has
no internal latency, and is right; the other three stop at a slice pin.
The slice's own views, whose registers are flops and SRAMs, were right at
every corner. The views stage now writes every clock tree arc again from
that report's total, without derates like every other arc of a view
(``flow/lib/view_arcs.tcl``), and ``make handoff`` compares every view with
the timer on its own layout (own sign-off scripts document, section View
check). On the views handed off with release 1.0 the check passed 505 items and
failed 11: every ``clk`` arc of the top at every corner but the falling
min arc at SS. At TT, for example, the view gave 153.4 to 172.3 ps rising
where the timer reads 311.0 to 371.3 ps. The slice's arcs and the top's
``reg_clk`` arcs passed.

Slice port budgets
------------------

Top-31 missed two functional max budgets at SS, ``out_valid`` of slice 7 by
1.2 ps and ``scan_in`` of slice 5 by 10.1 ps, and in shift mode its scan
pins arrived up to 177 ps after their 5,000 ps budget. The shift miss is
one of the split, not of the layout: the top holds its own scan ports to
half of the 10 ns shift period, and its wires from those ports to a slice
then come on top of the slice's half. The functional misses are long top
wires (the decoder bus to the east margin and a scan link) against a split
that left the top 610 ps. The slice's port paths had 65.6 to 90.1 ps of
setup slack at SS (slice-21), against its worst slack of 43.6 ps on
``st_busy``:

===============  ===================  ================
Ports            slack at SS (ps)     new max budget
===============  ===================  ================
``det_*``        66.4                 610 to 625 ps
``out_*``        70.8                 610 to 625 ps
controls         65.6                 610 to 625 ps
``st_*`` out     43.6                 610 ps (kept)
``scan_in``      90.1                 610 to 650 ps
``scan_out``     74.3                 610 to 625 ps
shift scan       not limiting         5,000 to 6,000 ps
===============  ===================  ================

The slice floorplan document (section Port budgets) gives the new split,
the slice's constraints and sign-off configuration carry it, and every port
path of the slice keeps at least 50 ps at SS on slice-21's layout.

Buffers without a load
----------------------

Until the scan stage stitches the chains, each flop's ``SI`` takes its own
``QN``, and placement may buffer such a link. A buffer that drove only the
``SI`` is left without a load by the stitch (``place10753`` and
``place10768`` on top-27, top-28 and top-32). The scan stage now removes
every buffer and inverter without a load, and repeats while a removal
leaves another. On a copy of top-31's placed database with four links
buffered by hand (a BUFx2, a BUFx3, two buffers in a chain and two
inverters in a chain), it removed 4 cells in its first pass and 2 in its
second, and the rest of the database was the same as top-31's scan
database. The physical check gained an item that fails on any buffer or
inverter without a load; it passed on top-31 and slice-21, and its bad
case adds such a buffer.

Routed setup against placed
---------------------------

Top-31 read -39.7 ps placed and -92.4 ps routed and extracted, and the
loss fell on other endpoints than the placed worst one. We timed the
fifteen worst routed endpoints at every step of the flow on top-31's own
databases and SPEF (mean over the fifteen, ps of slack):

======================================  =======  =======  =========  ==========
Step                                    slack    clock    cell       wire
======================================  =======  =======  =========  ==========
placed to clock tree                    -32.4    -20.0    -16.6      -0.1
clock tree to first global route        -6.3     -2.4     +2.0       -6.1
first to second global route            -50.9    +0.4     -18.3      -33.0
second global route to extraction       -57.0    +4.7     -10.1      -51.4
======================================  =======  =======  =========  ==========

Every one of them is a one-cycle outward control from the south strip to a
station beside the middle channel, through six to nine long-wire buffers.
Their long wires (86 to 238 um) were on M2 and M3 in the central column
channel and the north strip, where 80 to 85% of their capacitance is
coupling to neighbours that run beside them, and the extractor puts a
piece's coupling on its far node. The route stage's setup repair on the
global routes and the second global route after it had moved those wires
to M2 and M3. Routed from the same clock-stage database on its first global
route alone, top-31 read -20.9 ps extracted, with no router marker. The
route stage now does that.

In the release runs below the same change took the routed setup before the
ECO from -128.5 ps (run A, with the repair and the second route) to
-87.9 ps (runs C and D, with the first route alone), on the same placement
(-39.1 ps) and clock tree (+10.6 ps). That is 48.8 ps below placed, so the
target of 30 ps is missed. The ECO then repaired 309 slew pins and the
setup in two rounds (-18.2 ps, then +1.3 ps), and its second round's route
again took 15.7 ps from its estimate. What is left of the loss is the step
from the global routes to extraction: the long buffer-to-buffer wires of the
outward controls on M2 and M3, whose coupling sits on each piece's far node
and which the placement and global-route estimates do not see. The fixes
not yet tried are a higher layer or a double-spacing rule for those nets, a
per-layer RC for the global-route estimate fitted to extraction, and
keeping the wires of a cell that the ECO only swaps to another Vt.

Release runs C and D
--------------------

Two clean clones of ``0051163`` beside the project's folder ran ``make
signoff`` side by side from 14:40, 6 threads each for the slice and for the
top, with nothing pulled in. (Runs A and B, of ``5994411``, the commit
before the route change, were stopped: B by hand once the route change was
made, A when the out-of-memory killer took its ECO's second round.) Runs C
and D built slice-27 and slice-28, top-35 and top-36, and every stage's
metrics agree. Their final files::

  src_slice/final.def   27998cd168537766  27998cd168537766
  src_slice/final.gds   5303b344a3e4e839  5303b344a3e4e839
  src_top/final.def     b2d5a172b5d145b7  b2d5a172b5d145b7
  src_top/final.gds     daaff312387ecd5d  daaff312387ecd5d
  src_top/final.v       0115189f07f8a7db  0115189f07f8a7db
  src_top/final.spef    2317b1d0b1c73bae  2317b1d0b1c73bae  (without *DATE)

=========================================  ==================
Item                                       top-35 (run C)
=========================================  ==================
placed: cells, setup                       21,583, -39.1 ps
after the tree: setup, hold                +10.6, +15.1 ps
routed, extracted: setup, slew pins        -87.9 ps, 309
ECO round 1: setup, slew pins              -18.2 ps, 6
ECO round 2: estimate, extracted, pins     +16.9, +1.3 ps, 0
sign-off setup SS, hold FF                 +1.3, +8.3 ps
worst slew (SS), clock slew (TT)           0.3019 ns, 39.7 ps
static IR drop VDD, VSS                    0.915%, 0.841%
flat setup SS, hold FF, skew               +1.3, +7.4, 71.0 ps
=========================================  ==================

Slew pins are counted against 304 ps from the ECO on, 320 ps before it.
The ECO's second round needed no electrical pass. Run C ended::

  SIGNOFF PASS src_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS src_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  own-checks: 4 passed, 0 failed
  signoff: 0 of 4 steps failed

Run D's slice passed sign-off in the same way and its own scripts passed 4
of 4, but the kernel's out-of-memory killer stopped its top's sign-off
process (14.9 GB), while run C's sign-off and a release sign-off of run C
shared the machine, so run D ended in ``signoff: 1 of 4 steps failed``.
The release sign-off was stopped by hand to protect run
C. Run D's top sign-off, run again on the same databases once run C's had
ended, gave::

  SIGNOFF PASS src_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's release sign-off of run C was started again at the same time and
had not ended when this record was written.

In run C's clone, ``make flat-reports`` wrote 4 of 4 reports
(runs/flat_reports_top35.rst) and ``make handoff`` assembled the hand-off
folder (the top LEF's pin check 10 of 10, the view check 516 of 516).
``signoff run --release`` on the slice gave SIGNOFF PASS (29 checks).

Run E: a third build of the release commit
------------------------------------------

On a new machine, with nothing left from runs C and D, a third clean clone
of ``0051163`` beside the project's folder ran ``make signoff`` from 19:35,
6 threads for the slice and for the top (run E, slice-29 and top-37). It
built the same files as runs C and D::

  src_slice/final.def   27998cd168537766
  src_slice/final.gds   5303b344a3e4e839
  src_top/final.def     b2d5a172b5d145b7
  src_top/final.gds     daaff312387ecd5d
  src_top/final.v       0115189f07f8a7db
  src_top/final.spef    2317b1d0b1c73bae  (without *DATE)

Every stage's figures were those of run C (placed -39.1 ps, after the tree
+10.6 ps, routed -87.9 ps, ECO rounds -18.2 and +1.3 ps). The slice's
``signoff run --record`` gave SIGNOFF PASS (28 checks). Once the top's
final files were written and found equal, the top's ``--record`` sign-off
that ``make signoff`` had started was stopped, and ``signoff run
--release`` ran on that layout in its place, so run E has no top figures in
runs/signoff.csv. Its result is below.

Closure attempts after run C
----------------------------

Run C lost 48.8 ps from placement to the routed and extracted layout, all
of it on the long buffer-to-buffer wires of the outward controls, whose
capacitance is mostly coupling to neighbours running beside them. Two more
attempts were tried as trials, each on a copy of a database of top-37
(equal to top-35) with the flow's own stage scripts.

Attempt 2 (trial top-38) gives the nets that matter a double-spacing rule
before the global route. In the route stage's session, on the placement
estimate with the clock tree built, we take every net that drives a pin on
a path with less than 100 ps of setup slack and spans more than 50 um, and
assign it ``create_ndr -spacing "M2:M7 *2"``. On top-37's clock-stage
database that chose 290 nets (168 at 50 ps, 516 at 150 ps). The router
left no marker, and the routed layout read::

  route: 290 nets at double spacing
  groute_after_tree: setup_wns_ps -1.3
  route: 0 violations left by the router
  route: setup_wns_ps 5.3
  route: setup_tns_ps 0.0

========================================  ===============  ===============
Item                                      top-37 (flow)    top-38 (spacing)
========================================  ===============  ===============
first global route estimate, setup        -17.9 ps         -1.3 ps
routed and extracted: setup, TNS          -87.9, -573.2    +5.3, 0.0 ps
routed and extracted: hold                +25.0 ps         +24.1 ps
routed: slew pins over 304 ps             309              276
routed against placed (-39.1 ps)          48.8 ps below    44.4 ps above
detailed route, processor time            3 h 47 min       10 h 18 min
========================================  ===============  ===============

The worst routed path moved from the outward controls to a slice
configuration register (``u_station2.slice_cfg_disagree[4]`` into slice 2,
+5.3 ps). The rule costs router time: the detailed route took 2.7 times the
processor time (1 h 56 min on 6 threads beside two other runs, against
42 min). The route stage now has the rule on (setup settings,
``route_spacing_slack``). The trial's first ECO round repaired to +40.7 ps
on the estimate, from 276 slew pins, and was stopped in its route to give
the release sign-off the processors, so the ECO and sign-off figures with
the rule are not known.

Attempt 3 (trial top-39) aims at the loss in the ECO's own route. A cell
that a round only swaps to another Vt in its place keeps its nets' wires,
since the three Vt of a cell have the same pin shapes. On top-37's routed
database the first round swapped only 4 of its 453 changed cells so, and
rerouted 709 nets against 717. Its route took 44.3 ps from its estimate
(+11.6 ps to -32.7 ps extracted), against 29.8 ps in top-37 (+11.6 to
-18.2 ps), so the route of the round's new buffers decides the loss, and
the kept wires do not. The setting stays in the ECO, off. The trial was
stopped in its second round to free memory for the release sign-off.

Run E's top release sign-off, on the layout equal to top-35, ended::

  PASS  ir           2 of 2 items passed, 6267 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS src_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With the slice's release sign-off on run C's layout (29 checks), release
1.1 is declared on ``0051163``. Run E's own scripts, which ran beside that
sign-off on a machine loaded past its cores (load average about 21), passed
3 of 4: the scan shift check of the top stopped at its one-hour limit with
about 4,400 of 6,121 cycles simulated (``scan_shift: FAIL the simulation
ran past 3600 s``), on a netlist equal to run C's, where it passed.
