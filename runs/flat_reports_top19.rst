Flat reports on slice-13 and top-19
===================================

``make flat-reports HANDOFF_SLICE_RUN=slice-13 HANDOFF_TOP_RUN=top-19`` timed
the assembled block flat at SS and FF in both modes, with slice-13 in each of
its eight places and top-19 around it, from the final netlists and SPEF in
the two levels' build folders. runs.csv records slice-13 at commit
``36ac93a`` and top-19 at ``1a81443``. The reports are in
``build/flat_reports`` and are not kept in git. The earlier reports of
top-17 are in the record of its flat reports.

Summary
-------

==============================  ============  ============  ===========  ==========
Figure                          func SS       func FF       Limit        top-17 SS
==============================  ============  ============  ===========  ==========
setup WNS, TNS, endpoints       -65.9 ps,     +96.1 ps      0            -40.5 ps,
                                -65.9 ps, 1                              9
hold WNS                        +29.3 ps      +6.6 ps       0            +32.7 ps
``clk`` insertion               397.0 to      248.9 to      595 ps       332.7 to
                                532.1 ps      330.0 ps                   529.2 ps
``clk`` skew                    70.3 ps       43.2 ps       100 ps       142.1 ps
``reg_clk`` insertion, skew     61.6 to       35.6 to
                                74.2 ps,      43.0 ps,
                                1.8 ps        1.5 ps
slice clock budget, worst       12.5 ps       8.0 ps        25 ps        12.5 ps
==============================  ============  ============  ===========  ==========

Lines from ``func_SS.rpt``::

  u_slice7  flops      3240    209.0    279.0      199.1      266.6     +9.9    +12.4

  group        dir     pins      max   budget   margin       min   budget   margin
  detectors    input    544    550.4    610.0    +59.6      59.2     20.0    +39.2
  decoder      output   528    624.1    610.0    -14.1       4.3      0.0     +4.3
  controls     input    280    571.2    610.0    +38.8      61.0     20.0    +41.0
  st_sel       input     48    260.1    500.0   +239.9      68.3     20.0    +48.3
  status       output   128    478.6    610.0   +131.4      15.6      0.0    +15.6
  neighbor_in  input     32    206.4    480.0   +273.6     126.9     20.0   +106.9
  scan_in      input     16    661.6    610.0    -51.6      79.7     20.0    +59.7

Port budgets
------------

At SS the top now meets the slice's control and ``st_sel`` budgets, which
top-17 missed by 70.4 and 121.5 ps. It still misses two max budgets. The
decoder outputs (``u_slice7/out_valid`` worst) are taken 14.1 ps later than
the slice's budget allows, which flat timing absorbs. ``scan_in`` is 51.6 ps
late at ``u_slice5``, and that pin's path is the one flat setup miss: the
top's BUFx2 port buffer drives a long wire, and the slow slew at the slice
pin makes the slice's first input hold buffer take 269 ps. At FF every min
budget is met, and ``scan_in`` is 7.1 ps over its max budget.

What failed or went unchecked
-----------------------------

Functional setup at SS misses on the ``scan_in[11]`` path above. Shift mode
now clocks every register (``scan_en`` left free), with setup +4,202 ps at
SS and +4,561 ps at FF and hold +29.3 and +6.6 ps. Seven decoder pins and
four neighbor inputs are reported untimed by the port budget table, which
was not looked into.

``make handoff HANDOFF_VIEWS= HANDOFF_SLICE_RUN=slice-13 HANDOFF_TOP_RUN=top-19``
then wrote the hand-off folder from the same layouts: 18 files with their
manifest, and the LEF pin check passed (10 of 10, each supply pin with 144
shapes on M9). ``HANDOFF_VIEWS=`` skips the views targets, whose stage keys
in the top's folder belong to an earlier placement (the run record of
top-19).