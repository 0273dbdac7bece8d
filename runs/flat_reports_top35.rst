Flat reports on slice-27 and top-35
===================================

``make flat-reports HANDOFF_SLICE_RUN=slice-27 HANDOFF_TOP_RUN=top-35`` timed
the assembled block flat at SS and FF in both modes, with slice-27 in each of
its eight places and top-35 around it, from the final netlists and SPEF of
run C (commit ``0051163``, runs/release11.rst). The reports are in
``build/flat_reports`` and are not kept in git.

==============================  ============  ============  ===========
Figure                          func SS       func FF       Limit
==============================  ============  ============  ===========
setup WNS, endpoints failing    +1.3 ps, 0    +112.5 ps, 0  0
hold WNS                        +28.4 ps      +7.4 ps       0
``clk`` insertion               399.2 to      up to         595 ps
                                537.8 ps      336.6 ps
``clk`` skew                    71.0 ps       46.9 ps       100 ps
``reg_clk`` insertion, skew     up to 74.2    up to 44.0
                                ps, 3.7 ps    ps, 3.4 ps
slice clock budget, worst       14.4 ps       8.1 ps        25 ps
==============================  ============  ============  ===========

Shift mode: setup +4,192.2 ps at SS, hold +28.4 ps at SS and +7.4 ps at FF.

Port budgets, worst of the eight slices (ps; max is met at or below the
budget, min at or above it):

===============  ====  ==========  ================  ================  ================  ================
Group            Dir   Budget      func SS           func FF           shift SS          shift FF
                       max, min    max, min          max, min          max, min          max, min
===============  ====  ==========  ================  ================  ================  ================
detectors        in    625, 20     574.3, 65.4       384.1, 28.7       574.3, 65.4       384.1, 28.7
decoder          out   625, 0      592.4, 6.7        387.7, 4.3        592.4, 6.7        387.7, 4.3
controls         in    625, 20     556.1, 61.0       353.6, 31.1       556.1, 61.0       353.6, 31.1
``st_sel``       in    500, 20     412.9, 71.2       254.8, 38.8       412.9, 71.2       254.8, 38.8
status           out   610, 0      499.3, 26.2       348.2, 19.6       499.3, 26.2       348.2, 19.6
neighbor in      in    480, 20     196.2, 124.0      102.3, 58.8       196.2, 124.0      102.3, 58.8
neighbor out     out   480, -20    79.7, 47.3        46.0, 21.3        79.7, 47.3        46.0, 21.3
``scan_in``      in    650, 20     625.0, 67.2       563.9, 45.6       (6000) 5181.5,    (6000) 5121.4,
                                                                       74.3              49.9
``scan_out``     out   625, 0      578.8, 178.6      534.6, 107.4      (6000) 5133.5,    (6000) 5088.2,
                                                                       171.5             103.1
===============  ====  ==========  ================  ================  ================  ================

Every budget holds on both sides, in both modes and at both corners. The
smallest max margin is 25.0 ps on ``scan_in`` at SS, which the split of
release 1.0 (610 ps) would have missed by 15.0 ps. The smallest min margin
is 4.3 ps on the decoder outputs at FF.
