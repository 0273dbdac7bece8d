Flat reports on slice-19 and top-28
===================================

``make flat-reports HANDOFF_SLICE_RUN=slice-19 HANDOFF_TOP_RUN=top-28``
(scripts of commit ``0875a3e``) timed the assembled block flat at SS and FF
in both modes, with slice-19 in each of its eight places and top-28 around
it, from the final netlists and SPEF that ``make signoff`` built in a clean
checkout (the record of the clean runs top-27 and top-28). Top-28 is the
release layout. The reports are in ``build/flat_reports`` and are not kept
in git. The reports of top-27, the same layout without the clock slew
buffer, are in the record of its flat reports.

Summary
-------

==============================  ============  ============  ===========  ==========
Figure                          func SS       func FF       Limit        top-27 SS
==============================  ============  ============  ===========  ==========
setup WNS, endpoints failing    +3.4 ps, 0    +129.0 ps, 0  0            +3.3 ps, 0
hold WNS                        +20.1 ps      +8.6 ps       0            +20.6 ps
``clk`` insertion               395.2 to      248.4 to      595 ps       395.2 to
                                531.3 ps      329.4 ps                   531.3 ps
``clk`` skew                    70.0 ps       43.0 ps       100 ps       70.0 ps
``clk`` skew, flops alone       57.5 ps       42.0 ps                    56.5 ps
``reg_clk`` insertion, skew     61.5 to       35.6 to
                                75.9 ps,      44.6 ps,
                                3.5 ps        3.1 ps
slice clock budget, worst       12.4 ps       7.9 ps        25 ps        12.4 ps
==============================  ============  ============  ===========  ==========

Shift mode: setup +4,199.8 ps at SS and +4,556.4 ps at FF, hold +28.4 ps at
SS and +8.6 ps at FF.

Lines from ``func_SS.rpt``::

  u_slice7  flops      3240    208.8    280.1      198.9      267.7     +9.9    +12.4

  group        dir     pins      max   budget   margin       min   budget   margin
  detectors    input    544    553.6    610.0    +56.4      68.1     20.0    +48.1
  decoder      output   528    617.8    610.0     -7.8       7.9      0.0     +7.9
  controls     input    280    556.2    610.0    +53.8      58.7     20.0    +38.7
  st_sel       input     48    270.7    500.0   +229.3      77.0     20.0    +57.0
  status       output   128    498.0    610.0   +112.0      17.9      0.0    +17.9
  neighbor_in  input     32    202.7    480.0   +277.3     129.1     20.0   +109.1
  neighbor_out output    32     80.2    480.0   +399.8      52.0    -20.0    +72.0
  scan_in      input     16    615.2    610.0     -5.2      57.5     20.0    +37.5
  scan_out     output    16    598.1    610.0    +11.9     192.8      0.0   +192.8

Port budgets
------------

Two max budgets are missed at SS and none at FF: the decoder outputs
(``u_slice7/out_valid``) by 7.8 ps and ``scan_in`` of ``u_slice0`` by
5.2 ps. Flat setup is met (+3.4 ps), so the slice paths behind those pins
have the slack, and the budgets are tighter than the layout needs there.
Every min budget is met at both corners.

What was not checked
--------------------

Seven decoder pins and four pins of each neighbor group are reported untimed
by the port budget table, as on top-19 and top-27; that was not looked into.
The two load-free buffers of top-27 (``place10753``, ``place10768``) are in
top-28 too and are named in the reports.
