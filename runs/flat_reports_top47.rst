Flat reports on slice-35 and top-47
===================================

The flat reports of top-47 timed the assembled block flat at SS and FF in
both modes, with slice-35 in each of its eight places and top-47 around it,
from the final netlists and SPEF of clone J, a second clone at commit
``4e982e8``. Top-47 is run I's top, finished by the ECO of that commit,
which clone J ran again from run I's routed database (record Four port
defects and the layout of the repaired RTL, section Run I). Its final DEF
and GDS are ``ea5cb9fe4987af8e`` and ``4597d3acb1739cd9``. The reports were
written by ``scripts/flat_reports.tcl``, the script that ``make
flat-reports`` runs, called outside make because the top's sign-off held
clone J's build at the time. Each of the four sessions ended without a
failed item. The reports are not kept in git.

The top's ``--record`` sign-off of this layout was still running when the
reports were read. It had passed 14 checks (lock, size, design, equiv,
structure, bench, coverage, rtl, crossings, gatesim, mutants, lvs,
placement, grid) and failed none, and the rest, among them drc, slack,
clocks and ir, had not reported. The own scripts had not reported either,
and ``make handoff`` had not run on this layout. The sign-off ended later
with SIGNOFF PASS (29 checks), and the own scripts passed 4 of 4, since the
flat timing check of the time did not judge port budgets. Top-48 replaced
this layout (record The st_sel port budget and top-48).

Summary
-------

==============================  ============  ============  ============  ============  ==========
Figure                          top-35 SS     top-47 SS     top-35 FF     top-47 FF     Limit
==============================  ============  ============  ============  ============  ==========
setup WNS, endpoints failing    +1.3 ps, 0    +14.5 ps, 0   +112.5 ps, 0  +130.9 ps, 0  0
hold WNS                        +28.4 ps      +34.2 ps      +7.4 ps       +12.7 ps      0
``clk`` insertion               399.2 to      410.8 to      up to         254.5 to      595 ps
                                537.8 ps      547.9 ps      336.6 ps      341.1 ps
``clk`` skew                    71.0 ps       72.6 ps       46.9 ps       47.6 ps       100 ps
``clk`` skew, flops alone       64.6 ps       59.7 ps       46.9 ps       46.4 ps
``reg_clk`` insertion, skew     up to 74.2    61.8 to 74.9  up to 44.0    35.6 to 43.6
                                ps, 3.7 ps    ps, 2.3 ps    ps, 3.4 ps    ps, 2.1 ps
slice clock budget, worst       14.4 ps       14.4 ps       8.1 ps        8.3 ps        25 ps
==============================  ============  ============  ============  ============  ==========

The top-35 columns are those of the record Flat reports on slice-27 and
top-35, where the insertion at FF and on ``reg_clk`` was read as its latest
arrival alone. Shift mode: setup +4,269.0 ps at SS and +4,573.2 ps at FF,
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
  detectors    input    544    554.8    625.0    +70.2      67.9     20.0    +47.9  u_slice3/det_valid[2], u_slice7/det_data[5]
  decoder      output   528    526.4    625.0    +98.6      19.9      0.0    +19.9  u_slice7/out_valid, u_slice5/out_data[10], 7 pins untimed
  controls     input    280    571.1    625.0    +53.9      55.2     20.0    +35.2  u_slice2/cfg_disagree[1], u_slice0/wt_data[1]
  st_sel       input     48    572.5    500.0    -72.5      70.3     20.0    +50.3  u_slice1/st_sel[5], u_slice7/st_sel[5]
  status       output   128    436.6    610.0   +173.4       8.9      0.0     +8.9  u_slice1/st_short[2], u_slice3/st_short[2]
  neighbor_in  input     32    194.7    480.0   +285.3     125.3     20.0   +105.3  u_slice5/nb_hi_in[0], u_slice1/nb_hi_in[1], 4 pins untimed
  neighbor_out output    32     95.0    480.0   +385.0      51.2    -20.0    +71.2  u_slice1/nb_hi_out[1], u_slice5/nb_hi_out[0], 4 pins untimed
  scan_in      input     16    589.3    650.0    +60.7      78.8     20.0    +58.8  u_slice4/scan_in[1], u_slice3/scan_in[1]
  scan_out     output    16    550.0    625.0    +75.0     181.6      0.0   +181.6  u_slice1/scan_out[1], u_slice2/scan_out[1]

Port budgets
------------

Worst of the eight slices (ps; max is met at or below the budget, min at or
above it):

===============  ====  ==========  ================  ================  ================  ================
Group            Dir   Budget      func SS           func FF           shift SS          shift FF
                       max, min    max, min          max, min          max, min          max, min
===============  ====  ==========  ================  ================  ================  ================
detectors        in    625, 20     554.8, 67.9       387.5, 27.9       554.8, 67.9       387.5, 27.9
decoder          out   625, 0      526.4, 19.9       368.1, 18.6       526.4, 19.9       368.1, 18.6
controls         in    625, 20     571.1, 55.2       334.7, 27.0       571.1, 55.2       334.7, 27.0
``st_sel``       in    500, 20     572.5, 70.3       367.0, 36.9       572.5, 70.3       367.0, 36.9
status           out   610, 0      436.6, 8.9        285.6, 9.3        436.6, 8.9        285.6, 9.3
neighbor in      in    480, 20     194.7, 125.3      102.0, 59.0       194.7, 125.3      102.0, 59.0
neighbor out     out   480, -20    95.0, 51.2        52.8, 23.9        95.0, 51.2        52.8, 23.9
``scan_in``      in    650, 20     589.3, 78.8       559.9, 50.0       (6000) 5145.4,    (6000) 5117.4,
                                                                       85.8              54.0
``scan_out``     out   625, 0      550.0, 181.6      518.4, 107.7      (6000) 5105.1,    (6000) 5072.1,
                                                                       174.6             103.7
===============  ====  ==========  ================  ================  ================  ================

Top-47 misses one budget: the max budget of ``st_sel`` by 72.5 ps at SS,
in both modes (``u_slice1/st_sel[5]``). Top-35 met every budget. Flat setup
is met (+14.5 ps at SS), so the slice paths behind ``st_sel`` need less than
their share of the cycle, and the miss is one of the split, not of the
block's timing. Every other budget holds on both sides, in both modes and at
both corners.

The smallest min margin is 7.0 ps on the controls group at FF. In shift mode
the scan pins arrive at most 5,145.4 ps after the mean clock, against their
6,000 ps budget.

What was not checked
--------------------

The untimed pins of the port budget table (seven decoder pins, four pins of
each neighbor group) are the ones named in the integration notes. In
top-47's final netlist the ``out_last`` net of every slice but slice 3 joins
only its slice pin. The paths behind the ``st_sel`` miss were not read on
this layout, and the flat reports were not run at TT.
