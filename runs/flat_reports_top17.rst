Flat reports on slice-13 and top-17
===================================

``make flat-reports`` timed the assembled block flat, at SS and FF in both
modes, with slice-13 in each of its eight places and top-17 around them.
runs.csv records slice-13 at commit ``36ac93a`` and top-17 at ``3bf3a73``.
Both layouts were built in the tree of ``3bf3a73``. The reports were made
on copies of both levels' final netlists and SPEF in ``build/handoff_check``,
taken before the main run rebuilds the top, so they stay tied to these two
runs. The reports themselves are in ``build/flat_reports`` and are not kept
in git.

Each mode and corner is one sta session, which loads the layouts as the flat
timing check does (``scripts/flat_load.tcl``) and writes the worst five
paths of each path group, a setup and hold summary, the insertion and skew
of each clock, the slice clock budget in all eight placements and the
slice's port budgets against what the top delivers.

Summary
-------

==============================  ============  ============  ===========
Figure                          func SS       func FF       Limit
==============================  ============  ============  ===========
setup WNS, TNS, endpoints       -40.5 ps,     +119.4 ps     0
                                -126.9 ps, 9
hold WNS                        +32.7 ps      +5.2 ps       0
``clk`` insertion               332.7 to      210.7 to      595 ps
                                529.2 ps      327.5 ps
``clk`` skew (flops alone)      142.1 ps      82.2 ps       100 ps
                                (128.4 ps)    (81.3 ps)
``reg_clk`` insertion, skew     62.2 to       35.8 to
                                76.3 ps,      44.4 ps,
                                3.3 ps        2.8 ps
slice clock budget, worst       12.5 ps       8.0 ps        25 ps
==============================  ============  ============  ===========

In shift mode setup has +4,245.0 ps at SS and +4,588.2 ps at FF, and hold
+33.2 ps and +5.2 ps.

Lines from ``func_SS.rpt``::

  u_slice7  flops      3240    209.0    279.0      199.1      266.6     +9.9    +12.4
  u_slice7  stores        5    252.8    292.8      242.2      280.4    +10.6    +12.4
  u_slice7  deskews       8    246.5    284.8      236.0      272.3    +10.5    +12.5

  group        dir     pins      max   budget   margin       min   budget   margin
  decoder      output   528    656.9    610.0    -46.9      52.1      0.0    +52.1
  controls     input    280    680.4    610.0    -70.4      32.5     20.0    +12.5
  st_sel       input     48    621.5    500.0   -121.5      58.1     20.0    +38.1
  scan_in      input     16    638.2    610.0    -28.2      62.2     20.0    +42.2

Port budgets
------------

At SS the top misses four of the slice's max budgets: ``out_valid`` of
slice 7 (-46.9 ps), ``ctl_mask[1]`` of slice 2 (-70.4 ps), ``st_sel[3]`` of
slice 1 (-121.5 ps) and ``scan_in[1]`` of slice 5 (-28.2 ps). At FF the
control pins' hold budget is missed by 2.7 ps (``wt_commit`` of slice 0).
Two figures were compared by hand with full path reports. The path
through ``u_slice1/st_sel[3]`` leaves the top's inverter that drives the pin
at 1,010.8 ps, 515.5 ps after the late mean of 495.3 ps at the slice's
flip-flops. The report gives the wire to the slice's first buffer only
together with that buffer, so the remaining 106 ps of the 621.5 ps figure
was not taken apart. The path still meets setup by 19.3 ps, because the
slice's path behind the pin is short. The path through ``u_slice7/out_valid``
fails a clock gate check in the output buffer by 4.6 ps. Its required time
at the slice's port buffer (632.4 ps) with slice 1's early mean of 425.6 ps
gives 657.0 ps, against 656.9 ps in the report with slice 7's own mean.

What failed or went unchecked
-----------------------------

Functional setup at SS and the ``clk`` skew at SS miss, as the flat timing
check found before. In shift mode the clock reaches only 7,174 of the
31,900 ``clk`` sinks. Every register behind a clock gate, in the slices and
in the top's output buffer, and 40 of the 104 SRAM clock pins have no
arrival, so shift timing covers only the ungated registers. The cause was
not found in this run. The shift-mode port figures that are given in the
reports cover the same subset. The top's Liberty files of top-17 give a
``min_clock_tree_path`` on ``clk`` larger than the ``max_clock_tree_path``
(341.5 against 218.7 ps at SS), which was not looked into either.
