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
