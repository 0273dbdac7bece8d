Flat reports on slice-18 and top-27
===================================

``make flat-reports HANDOFF_SLICE_RUN=slice-18 HANDOFF_TOP_RUN=top-27``
timed the assembled block flat at SS and FF in both modes, with slice-18 in
each of its eight places and top-27 around it, from the final netlists and
SPEF that ``make signoff`` built in a clean checkout of commit ``6ebb541``
(the record of the clean runs top-27 and top-28). The scripts were those of
commit ``b838abe``, which finds the slices by their cell rather than by
name: top-27 has tie cells named after the slices (``u_slice0_12980``), and
the scripts of ``6ebb541`` counted 12 slices and stopped. The reports are in
``build/flat_reports`` and are not kept in git.

Summary
-------

==============================  ============  ============  ===========  ==========
Figure                          func SS       func FF       Limit        top-19 SS
==============================  ============  ============  ===========  ==========
setup WNS, endpoints failing    +3.3 ps, 0    +127.4 ps, 0  0            -65.9 ps, 1
hold WNS                        +20.6 ps      +8.6 ps       0            +29.3 ps
``clk`` insertion               395.2 to      248.4 to      595 ps       397.0 to
                                531.3 ps      329.4 ps                   532.1 ps
``clk`` skew                    70.0 ps       43.0 ps       100 ps       70.3 ps
``reg_clk`` insertion, skew     61.5 to       35.6 to
                                75.9 ps,      44.6 ps,
                                3.5 ps        3.1 ps
slice clock budget, worst       12.4 ps       7.9 ps        25 ps        12.5 ps
==============================  ============  ============  ===========  ==========

Shift mode: setup +4,199.8 ps at SS and +4,556.4 ps at FF, hold +27.7 ps at
SS and +8.6 ps at FF, every flop and SRAM clock pin clocked.

Lines from ``func_SS.rpt``::

  u_slice7  flops      3240    208.8    280.1      198.9      267.7     +9.9    +12.4

  group        dir     pins      max   budget   margin       min   budget   margin
  detectors    input    544    553.7    610.0    +56.3      68.0     20.0    +48.0
  decoder      output   528    617.8    610.0     -7.8       7.9      0.0     +7.9
  controls     input    280    556.2    610.0    +53.8      58.7     20.0    +38.7
  st_sel       input     48    248.6    500.0   +251.4      77.0     20.0    +57.0
  status       output   128    463.1    610.0   +146.9      17.9      0.0    +17.9
  neighbor_in  input     32    202.7    480.0   +277.3     129.1     20.0   +109.1
  neighbor_out output    32     80.2    480.0   +399.8      52.0    -20.0    +72.0
  scan_in      input     16    614.7    610.0     -4.7      58.0     20.0    +38.0
  scan_out     output    16    598.6    610.0    +11.4     192.3      0.0   +192.3

Port budgets
------------

Two max budgets are missed at SS and none at FF. The decoder outputs
(``u_slice7/out_valid`` worst) are taken 7.8 ps later than the slice's
budget allows, and ``scan_in`` reaches ``u_slice0`` 4.7 ps after its budget.
Flat timing absorbs both: setup is met with +3.3 ps, so the budgets are
tighter than the layout needs there, not broken paths. Top-19 missed the
same two by 14.1 and 51.6 ps. Every min budget is met at both corners.

What was not checked
--------------------

Seven decoder pins and four pins of each neighbor group are reported untimed
by the port budget table, as on top-19; that was not looked into. Two
buffers of the top, ``place10753`` and ``place10768``, drive nets with no
load and so have no parasitics; the reports name them. Where they come from
in the ECO stage was not traced.
