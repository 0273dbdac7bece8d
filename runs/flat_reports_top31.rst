Flat reports on slice-21 and top-31
===================================

``make flat-reports HANDOFF_SLICE_RUN=slice-21 HANDOFF_TOP_RUN=top-31``
(commit ``103e5cc``) timed the assembled block flat at SS and FF in both
modes, with slice-21 in each of its eight places and top-31 around it, from
the final netlists and SPEF that one ``make signoff`` of ``103e5cc`` built
in a clean clone (the record of the clean runs top-27 to top-31). Top-31 is
the release layout. The reports are in ``build/flat_reports`` and are not
kept in git.

Summary
-------

==============================  ============  ============  ===========  ==========
Figure                          func SS       func FF       Limit        top-28 SS
==============================  ============  ============  ===========  ==========
setup WNS, endpoints failing    +6.8 ps, 0    +106.7 ps, 0  0            +3.4 ps, 0
hold WNS                        +32.8 ps      +9.5 ps       0            +20.1 ps
``clk`` insertion               399.2 to      248.0 to      595 ps       395.2 to
                                531.5 ps      329.7 ps                   531.3 ps
``clk`` skew                    72.8 ps       42.9 ps       100 ps       70.0 ps
``clk`` skew, flops alone       59.0 ps       41.9 ps                    57.5 ps
``reg_clk`` insertion, skew     61.3 to       35.2 to
                                74.0 ps,      42.9 ps,
                                2.1 ps        1.8 ps
slice clock budget, worst       12.5 ps       8.0 ps        25 ps        12.4 ps
==============================  ============  ============  ===========  ==========

Shift mode: setup +4,203.0 ps at SS and +4,559.5 ps at FF, hold +32.8 ps at
SS and +9.5 ps at FF.

Lines from ``func_SS.rpt``::

  u_slice7  flops      3240    209.0    279.0      199.1      266.6     +9.9    +12.4

  group        dir     pins      max   budget   margin       min   budget   margin
  detectors    input    544    567.1    610.0    +42.9      71.6     20.0    +51.6
  decoder      output   528    611.2    610.0     -1.2      13.1      0.0    +13.1
  controls     input    280    593.1    610.0    +16.9      53.7     20.0    +33.7
  st_sel       input     48    250.6    500.0   +249.4      71.0     20.0    +51.0
  status       output   128    468.8    610.0   +141.2      11.2      0.0    +11.2
  neighbor_in  input     32    205.7    480.0   +274.3     127.4     20.0   +107.4
  neighbor_out output    32     81.7    480.0   +398.3      50.5    -20.0    +70.5
  scan_in      input     16    620.1    610.0    -10.1      63.7     20.0    +43.7
  scan_out     output    16    600.6    610.0     +9.4     187.4      0.0   +187.4

Port budgets
------------

In the functional mode two max budgets are missed at SS and none at FF:
the decoder outputs (``u_slice7/out_valid``) by 1.2 ps and ``scan_in`` of
``u_slice5`` by 10.1 ps. On top-28 the same two missed by 7.8 and 5.2 ps.
Flat setup is met (+6.8 ps), so the slice paths behind those pins have the
slack, and the budgets are tighter than the layout needs there. Every min
budget is met at both corners.

In shift mode the scan pins are over their 5,000 ps budgets by up to
177.0 ps at SS (``scan_in`` 5,177.0 ps, ``scan_out`` 5,155.0 ps) and
114.6 ps at FF, against a shift setup slack of 4,203.0 ps flat. The shift
budgets of earlier runs were not read, so it is not known whether this is
new.

What was not checked
--------------------

The untimed pins of the port budget table (seven decoder pins, four pins of
each neighbor group) are the ones named in the integration notes. The
paths behind the two functional budget misses were not read on this layout.
