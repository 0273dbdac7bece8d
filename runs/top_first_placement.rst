Top, first placements and global route
======================================

The first runs of the top through placement and global route, with the slices
as black boxes. Timing is at SS with ideal clocks, 5% derates and 25 ps of
setup uncertainty. The slice paths come from the slice's views, which are
written from its placed database, so every figure here is an estimate until
the slice is routed and the top has a clock tree.

Run top-1: a placeholder slice, soft channel blockages
------------------------------------------------------

Top-1 ran on a placeholder slice view of the planned size (111.888 x 105.84 um,
four passes), with its pins where the slice floorplan puts them and arcs
without insertion delay, and with soft placement blockages over the channels.
The floorplan check found logic between the slices::

    check_floorplan: FAIL channels hold only buffers: 345 others, such as
      {_11683_ (OR4x1_ASAP7_75t_SL)} {_11684_ (OR4x1_ASAP7_75t_SL)} ...

The cells sat at the edges of the middle channel, beside the slices' inner
pins, so global placement and legalization had both used the channels.

The worst path of the register port started at a pin::

    reg_addr[9] (input)  u_weight.st_sel[0]$_DFFE_PP_/D  -54.57

The core reads ``reg_addr`` at the pins once the synchronized request is up.
The request needs two core edges through its synchronizer, so the address has
two core periods on chip, not one. The bound became the 5 ns budget plus two
core periods (6777.6 ps), which the functional constraints explain.

Run top-2: hard channel blockages
---------------------------------

With hard blockages over the channels, global placement still left cells in
the middle channel, and detailed placement stopped::

    [ERROR DPL-0036] Detailed placement failed.

The middle channel is 10.8 um tall between two slice rows, and the nearest
free row was more than 100 rows away, beyond the legalizer's reach. The rows
now stop at the slice array, so the channels have no rows at all during
placement, and the clock tree stage will add rows there for its buffers.

Run top-3: the slice's views, channels without rows
---------------------------------------------------

Top-3 ran on the slice's own views, by then for five passes (133.056 x
105.84 um), so the outline grew to 606.528 x 278.64 um. The channels held no
logic, and global route finished without overflow::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M4       1508540   327112     21.68%         0 /  0 /  0
    M6       1024875   139316     13.59%         0 /  0 /  0
    M7        960216     6238      0.65%         0 /  0 /  0
    Total    8461918  1090981     12.89%         0 /  0 /  0

The congestion map shows the busiest gcells along the slices' bus edges in the
north and south strips, and none in the channels.

.. image:: ../doc/congestion_top.png
   :width: 100%

Three groups of paths fail, and all three are one-cycle paths that cross a
large part of the die::

    u_output.ctl_adv$_SDFF_PN0_/QN   u_slice0/ctl_adv                        -648.16
    u_weight.wt_sel[3]$_DFF_P_/QN    u_station7.slice_wt_sel[3]$_DFF_P_/D    -623.67
    u_input.station_valid[15]$_SDFF_PN0_/QN
                                     u_input.station_valid[14]$_SDFF_PN0_/D  -578.02

* The advance leaves its register in the east margin and reaches every slice's
  ``ctl_adv`` in one cycle, about 500 um to slices 0 and 7.
* The weight unit in the south strip drives the stations of the west slices
  in one cycle.
* ``station_valid`` is fed back through a reduction over all 32 input
  stations, which stand along the 279 um west margin.

==========================  ========  ========  ========
Figure                      top-1     top-2     top-3
==========================  ========  ========  ========
stage reached               placed    global    global
                                      place     route
setup WNS (ps)              -432.3    -936.9    -648.2
setup TNS (ps)              -20,209   -44,755   -64,069
hold WNS (ps)               12.4      -6.9      13.1
overflow                                        0
cells                       16,747              17,508
cell area (um2)             2,826.6             2,876.2
utilization (%)             68.1                69.3
==========================  ========  ========  ========

Top-2's figures are from global placement, before repair. Placement runs no
setup repair of its own yet, only electrical repair, so top-3's paths are as
placed and buffered. One ``repair_timing -setup`` on top-3's placed database,
outside the flow, took the placed WNS from -585.8 to -393.9 ps and the TNS from
-49.1 to -19.7 ns, and then its twelve worst paths were all the
``station_valid`` loop, which no repair of placement or sizing can close. The clock tree, routing, hold at FF and the power grid's
drop have not been run.
