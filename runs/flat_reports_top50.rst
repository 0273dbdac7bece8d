Flat reports on slice-35 and top-50
===================================

The flat reports of top-50 timed the assembled block flat at SS and FF in
both modes, with slice-35 in each of its eight places and top-50 around it,
from the final netlists and SPEF of clone L, a clone of main at ``91d703e``
with a copy of run I's build. Top-50 is run I's routed top, the database
that top-47 was finished from, finished by the ECO of ``91d703e`` (record
The st_sel port budget, top-49 and the head's ECO). Its final DEF and GDS
are ``abf248c5e0dfc518`` and ``d9d509181b6691c7``. The reports were written
by ``make flat-reports`` in clone L, and each of the four sessions ended
without a failed item. The reports are not kept in git.

On top-47 the flat reports read ``u_slice1/st_sel[5]`` at 572.5 ps after the
slice's mean clock at SS, against its 500 ps budget (record Flat reports on
slice-35 and top-47). The top times each slice input against the slice's
view, whose setup arc holds the slice's own short path, so nothing in
placement or repair kept the station's launch register and the chain after
it near the slice. Flat setup was met, so only the split of the cycle
between the levels was broken.

The ECO of ``91d703e`` reads the slice's input budgets and the mean flop
insertion of its clock budget. Every input that comes within 20 ps of its
budget at SS keeps its launch register and that register's clock, and the
buffers and inverters after the register are placed again at even steps
along the shortest path round the slices to the pin. On top-50 the first
round found three such inputs, and the later rounds none:

============================  ===========  ===========  =====  ===========
Pin                           Figure (ps)  Budget (ps)  Cells  Spread (um)
============================  ===========  ===========  =====  ===========
``u_slice2/cfg_disagree[1]``  822.8        625.0        4      210.2
``u_slice1/st_sel[5]``        692.2        500.0        4      192.8
``u_slice5/st_sel[3]``        543.2        500.0        4      159.5
============================  ===========  ===========  =====  ===========

The figures are the ECO's own, from the routed database before the round.
The launch registers (``u_station2.slice_cfg_disagree[1]``,
``u_station1.slice_st_sel[5]`` and ``u_station5.slice_st_sel[3]``) stayed
where they were.

Top-50's sign-off (``signoff run --record``) ended with ``SIGNOFF PASS
src_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
record``. Slice-35's ended with ``SIGNOFF PASS src_slice: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. The own
scripts ended with 4 passed and 0 failed, and ``make handoff`` checked the
views of both levels (510 items passed, 0 failed).

Summary
-------

==============================  ============  ============  ============  ============  ==========
Figure                          top-47 SS     top-50 SS     top-47 FF     top-50 FF     Limit
==============================  ============  ============  ============  ============  ==========
setup WNS, endpoints failing    +14.5 ps, 0   +14.5 ps, 0   +130.9 ps, 0  +130.9 ps, 0  0
hold WNS                        +34.2 ps      +34.2 ps      +12.7 ps      +12.7 ps      0
``clk`` insertion               410.8 to      410.8 to      254.5 to      254.5 to      595 ps
                                547.9 ps      547.9 ps      341.1 ps      341.1 ps
``clk`` skew                    72.6 ps       72.6 ps       47.6 ps       47.6 ps       100 ps
``clk`` skew, flops alone       59.7 ps       59.7 ps       46.4 ps       46.4 ps
``reg_clk`` insertion, skew     61.8 to 74.9  61.8 to 74.9  35.6 to 43.6  35.6 to 43.6
                                ps, 2.3 ps    ps, 2.3 ps    ps, 2.1 ps    ps, 2.1 ps
slice clock budget, worst       14.4 ps       14.4 ps       8.3 ps        8.3 ps        25 ps
``st_sel`` inputs, max          572.5 ps      279.6 ps      367.0 ps      159.0 ps      500 ps
control inputs, max             571.1 ps      496.2 ps      334.7 ps      338.4 ps      625 ps
==============================  ============  ============  ============  ============  ==========

Flat setup, hold and every clock figure of top-50 equal top-47's. The ECO
keeps each launch register where it was, on its own clock leaf, and it ended
with no register clock pin over 54 ps of slew. On top-49, whose ECO moved
the launch registers beside their pins, the flat ``clk`` insertion reached
649.3 ps and the skew 173.2 ps at SS (record The st_sel port budget, top-49
and the head's ECO).

The top-47 columns are those of the record Flat reports on slice-35 and
top-47. Shift mode on top-50: setup +4,269.0 ps at SS and +4,573.2 ps at FF,
hold +34.2 ps at SS and +12.7 ps at FF.

Lines from ``func_SS.rpt``::

  clock    sinks     pins early_min  late_max late_skew      kind
  clk      all      31958     410.8     547.9      72.6
  clk      flops    31854     410.8     535.0      59.7
  clk      srams      104     453.4     547.9      28.8
  reg_clk  all         36      61.8      74.9       2.3
  reg_clk  flops       36      61.8      74.9       2.3

  u_slice4  flops      3240    219.7    288.1      209.6      273.7    +10.1    +14.4

  group        dir     pins      max   budget   margin       min   budget   margin  worst pins (max, min)
  detectors    input    544    551.5    625.0    +73.5      67.9     20.0    +47.9  u_slice3/det_valid[2], u_slice7/det_data[5]
  decoder      output   528    526.6    625.0    +98.4      19.9      0.0    +19.9  u_slice7/out_valid, u_slice5/out_data[10], 7 pins untimed
  controls     input    280    496.2    625.0   +128.8      55.2     20.0    +35.2  u_slice2/wt_data[2], u_slice0/wt_data[1]
  st_sel       input     48    279.6    500.0   +220.4      70.3     20.0    +50.3  u_slice1/st_sel[0], u_slice7/st_sel[5]
  status       output   128    460.9    610.0   +149.1       8.9      0.0     +8.9  u_slice1/st_short[2], u_slice3/st_short[2]
  neighbor_in  input     32    194.6    480.0   +285.4     125.3     20.0   +105.3  u_slice5/nb_hi_in[0], u_slice1/nb_hi_in[1], 4 pins untimed
  neighbor_out output    32     94.9    480.0   +385.1      51.2    -20.0    +71.2  u_slice1/nb_hi_out[1], u_slice5/nb_hi_out[0], 4 pins untimed
  scan_in      input     16    589.3    650.0    +60.7      78.8     20.0    +58.8  u_slice4/scan_in[1], u_slice3/scan_in[1]
  scan_out     output    16    550.7    625.0    +74.3     181.6      0.0   +181.6  u_slice1/scan_out[1], u_slice2/scan_out[1]

Port budgets
------------

Worst of the eight slices on top-50 (ps; max is met at or below the budget,
min at or above it):

===============  ====  ==========  ================  ================  ================  ================
Group            Dir   Budget      func SS           func FF           shift SS          shift FF
                       max, min    max, min          max, min          max, min          max, min
===============  ====  ==========  ================  ================  ================  ================
detectors        in    625, 20     551.5, 67.9       385.2, 27.9       551.5, 67.9       385.2, 27.9
decoder          out   625, 0      526.6, 19.9       368.1, 18.6       526.6, 19.9       368.1, 18.6
controls         in    625, 20     496.2, 55.2       338.4, 27.0       496.2, 55.2       338.4, 27.0
``st_sel``       in    500, 20     279.6, 70.3       159.0, 36.9       279.6, 70.3       159.0, 36.9
status           out   610, 0      460.9, 8.9        328.7, 9.3        460.9, 8.9        328.7, 9.3
neighbor in      in    480, 20     194.6, 125.3      102.0, 59.0       194.6, 125.3      102.0, 59.0
neighbor out     out   480, -20    94.9, 51.2        52.8, 23.9        94.9, 51.2        52.8, 23.9
``scan_in``      in    650, 20     589.3, 78.8       559.9, 50.0       (6000) 5145.4,    (6000) 5117.4,
                                                                       85.8              54.0
``scan_out``     out   625, 0      550.7, 181.6      518.4, 107.5      (6000) 5105.8,    (6000) 5072.1,
                                                                       174.6             103.6
===============  ====  ==========  ================  ================  ================  ================

Every budget holds on top-50, on both sides, in both modes and at both
corners, and ``make check-flat-timing`` passed the same judgement in the own
scripts. The worst ``st_sel`` input at SS went from 572.5 ps
(``u_slice1/st_sel[5]``) on top-47 to 279.6 ps (``u_slice1/st_sel[0]``), and
the worst control input from 571.1 ps (``u_slice2/cfg_disagree[1]``) to
496.2 ps (``u_slice2/wt_data[2]``).

The smallest min margin is 7.0 ps on the controls group at FF. In shift mode
the scan pins arrive at most 5,145.4 ps after the mean clock, against their
6,000 ps budget.

What was not checked
--------------------

The untimed pins of the port budget table (seven decoder pins, four pins of
each neighbor group) are the ones named in the integration notes. In
top-50's final netlist the ``out_last`` net of every slice but slice 3 joins
only its slice pin. The flat reports were not run at TT. ``signoff run
--release`` then gave SIGNOFF PASS on the slice (29 checks) and the top
(30 checks).
