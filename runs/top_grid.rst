Top, power grid for the drop limit
==================================

The whole sign-off run of top-17 failed the top's static drop limit of 2.25%
(15.75 mV) on both rails::

    fail drop/VDD: 10.39 % (at most 2.25), 72.7 mV at u_station4.outward_far[38]$_DFF_P_ (604.557, 146.07)
    fail drop/VSS: 10.644 % (at most 2.25), 74.5 mV at u_station5.slice_cfg_collapse[3]$_DFF_P_ (604.503, 145.8)
    note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9

The grid trials rebuilt the grid of copies of top-17's databases with a new
power script. Grid trial 1 on top-17 was a first version without the rail
vias below. Grid trial 2 on top-17 is the committed grid: its drop was
estimated on the final database, and the first global route of the routing
stage was run on the clock-stage database. No new layout was made.

Cause
-----

We read sign-off's voltage file and the power report of top-17. There were two
faults.

The worst cells lay in the margins at the height of the middle channel. There
the west, channel and east row pieces abut, and pdngen left the margin
pieces without an M1 to M2 via, so their M1 rails were fed only along M1 from
the channel piece. The drop along the east margin's rail at y = 146.07 um rose
by about 4 mV/um from the channel to the clock buffer ``clock_margin_east``,
with via stacks to M7 right above it that the M1 rail never reached.

All eight slices were over the limit too, at 21.9 to 35.5 mV. Sign-off joins a
slice's 61.5 mA to the middles of its M6 straps, and the nearest M7 strap was
4.04 um from the middle on one side and 17.6 um on the other, so about 14 mV
was lost in the slice's own M6 straps before the current reached the top's
grid. The top's own strips had no straps below M7, so their cells were up to
10.8 um of rail from a via stack.

Fix
---

The floorplan document, section Power grid, derives the new grid from the
current of each region. In short:

* 72 supply pins in a bump grid of 47.088 x 46.44 um, VDD and VSS alternating
  like a chessboard, one column over each slice's middle. A bump's pin is its
  own net's M9 under a 16 um square.
* M5 straps every 2.7 um and M6 every 5.4 um a net in the strips, margins and
  channels, as in the slice.
* Four M7 straps around each slice's middle (0.48 and 1.44 um from it for
  each net) and every 21.6 um along the slice. M7 every 21.6 um elsewhere.
* M8 of 0.8 um every 2.7 um a net, M9 of 1.6 um every 4.709 um a net, over the
  whole die.
* An M1 to M2 via on every rail piece that pdngen leaves without one.

The estimate script (``flow/src_top/ir_estimate.tcl``) was first run on
top-17's final database with its old grid and gave sign-off's figures exactly
(72.73 and 74.51 mV, at the same place). Grid trial 1, without the rail vias,
brought the slices to about 6 mV but left the middle band of both margins at
64 mV (9.20% and 9.10%), which is how the missing vias were found.

Results
-------

=========================  ================  ================
Figure                     top-17            grid trial 2
=========================  ================  ================
drop, VDD                  72.7 mV, 10.39%   6.39 mV, 0.91%
drop, VSS                  74.5 mV, 10.64%   6.41 mV, 0.92%
worst slice, VDD (mV)      35.5              6.4
worst slice, VSS (mV)      34.6              5.9
worst cell, VDD (mV)       72.7              6.4
worst cell, VSS (mV)       74.5              6.4
global route overflow      0                 0
global route wire (um)     748,914           751,397
M6 resources (derated)     1,023,996         916,843
M6 use                     18.19%            22.60%
M5 resources (derated)     1,423,521         1,334,719
setup WNS at global route  -33.4 ps          -46.6 ps
setup TNS at global route  -1,487.5 ps       -1,469.4 ps
=========================  ================  ================

The top-17 drops are sign-off's. The trial's are the estimate's, on top-17's
placement and wiring with the grid rebuilt. The worst places are now
``u_slice3`` on VDD and ``hold16882`` (605.205, 147.96) in the east margin on
VSS. The global route figures come from the clock-stage database with the old
grid and with the new one, run with the same scripts. The old grid's run gave
top-17's own figures exactly.

The floorplan stage itself was then run with the new power script in a trial
folder, from top-17's synthesized netlist, and the floorplan check passed on
its database (10 passed, supply pins on M9). The power script's first
committed version stopped that stage, because a fresh floorplan has no VDD
and VSS ports yet. The next commit creates them. The estimate script stops
on an unknown net or a missing power report, and the map script on a file
that is not a voltage file, as tried once each.

The estimate ran with one thread a net, about 4.5 minutes and 5.6 GB each,
on the power of top-17's sign-off run. The first drop map in the floorplan
document (``doc/ir_top_before.png``) was drawn from that sign-off run's
voltage file, and the second at first from the estimate's. In the commands
below, ``<sign-off>`` is the top's folder of a sign-off run, which holds
``report.json``, ``power/instances.tsv`` and ``ir/VDD.voltage.csv``
(``build/signoff/src_top`` after a full ``signoff run`` on the top).
``<outlines>`` lists the slices' outlines in um, one slice a line as
``x0 y0 x1 y1``, which ``make top-groute`` writes to
``build/src_top/groute_macros.txt``::

    IR_DB=<database> IR_NET=VDD IR_POWER=<sign-off> IR_OUT=<folder>/VDD \
      openroad -no_init -no_splash -threads 1 -exit flow/src_top/ir_estimate.tcl
    python3 flow/src_top/drop_map.py <sign-off>/ir/VDD.voltage.csv doc/ir_top_after.png \
      --net VDD --die 606.528 278.64 --macros <outlines>

The second map was then drawn from the sign-off run of top-19 (1.085% on
VDD, 1.071% on VSS) in place of the estimate's voltage file, then from that
of top-28 (1.014% on VDD, 1.238% on VSS), then from that of top-31, the
layout of release 1.0 (0.969% on VDD, 0.954% on VSS). It is now drawn from
the release sign-off of run E, a third build of release 1.1 whose final
files are equal to top-35's (0.915% on VDD, 0.841% on VSS). Its
``--macros`` file lists the slices' outlines as read from run E's final DEF
of the top, where the slices are fixed as at global route.

The estimate is a design aid. The grid has not been through detailed routing
or sign-off, so these were not checked:

* the routed drop at sign-off, with the routed netlist's wiring and cells;
* detailed routing with the denser M5 and M6 straps and the 34,700 via stacks
  a net from M2 to M5, which take landing pads on M3 and M4;
* the deck's rules on the new M8 (0.8 um, 0.55 um apart) and M9 (0.75 um
  apart) straps and on the added rail vias, which end 0.5 um or more short of
  their rail's ends;
* setup at global route read 13 ps worse, which the routing stage's repair
  has to recover;
* current density, which the kit does not limit.
