Top floorplan
=============

The top ``src_top`` is a wide outline of about 2:1 that holds the eight
hardened slices in two rows of four, with the top's own logic in strips and
margins around them. Data enters on the west edge, flows east through the
strips beside the slice rows, and leaves on the east edge. The clock, the
register port and scan enter on the south edge.

.. image:: floorplan_top.png
   :width: 100%

Slice array
-----------

The north row holds slices 0 to 3 from west to east in orientation R0. The
south row holds slices 7 to 4 from west to east in R180. Slices 3 and 4 meet at
the east end, so every pair of neighbors (k, k+1) is adjacent, either across a
column channel or, for 3 and 4, across the middle channel. The floorplan script
finds the slices by their master and numbers them by the digits of their
instance names, so it needs no list of names.

A slice has its bus pins (``det_*``, ``out_*``) on its outer edge, which R180
turns to the south for the south row. Both rows therefore take their buses from
the strip beside them, and the 512-bit buses never enter a channel. The clock,
``ctl_*``, ``cfg_*``, ``wt_*``, ``st_*`` and scan pins sit on the inner edge,
facing the middle channel. The neighbor pins sit on the side edges beside the
inner corners at the same heights on both sides, so slice k's ``nb_hi_out``
faces slice k+1's ``nb_lo_in`` across one channel in both rows.

Outline
-------

The outline follows from the slice's size and the margins below. The slice size
is read from the slice's LEF view, so the outline moves with it.

==================  ========  ==============================================
Region              Planned   Holds
==================  ========  ==============================================
west margin         20 um     detector pins and input stations
east margin         30 um     output buffer, advance source, feedback
                              receiver, decoder pins
north strip         20 um     the north row's input fan-out and output
                              gathering
south strip         35 um     the south row's buses, register port,
                              registers, sequencer, weight unit, clock root,
                              south pins
column channels     8 um      wires, buffers and the clock tree
middle channel      10 um     control wires to the inner pins, clock H-tree
==================  ========  ==============================================

Slices are placed on a grid of 0.432 um across (8 sites, 9 M5 tracks, 12 M3
tracks) and 2.16 um up (8 rows, 45 M4 tracks). The slice's own die is a
multiple of the same grid, so an R180 copy keeps its pins on the top's tracks
and rows stay whole around it. Each position is rounded to the grid, so margins
and channels move by up to half a grid step from the planned values.

For the slice of five passes, 133.056 x 105.84 um, the derivation is:

* width: 20 + 4 x 133.056 + 3 x 8 + 30 = 606.224 um, rounded up to 606.528 um
  (1404 grid steps);
* height: 35 + 2 x 105.84 + 10 + 20 = 276.68 um, rounded up to 278.64 um
  (129 grid steps);
* aspect ratio 2.18.

With four passes the slice was 111.888 um wide, and the same sums gave
521.856 x 278.64 um, an aspect ratio of 1.87.

The placed positions then give these sizes:

==================  ===========================================
Region              Placed
==================  ===========================================
west margin         19.872 um
column channels     8.208, 7.776 and 8.208 um
east margin         30.240 um
south strip         34.56 um
middle channel      10.80 um
north strip         21.60 um
==================  ===========================================

The core is inset 1.08 um from the die on every side, so the outer rails lie
whole inside it.

Keep-outs
---------

Rows stop 1.08 um short of every slice, so each slice keeps a halo of one
grid step. The rows between the slices are cut at the halos and kept under
names ending in ``_channel``, so that they get taps and supply rails like the
others. The placement stage removes them while it places and first
legalizes the logic, so that the top's logic stays in the strips and
margins, and puts them back for the buffers of repair. From then on the
channels hold only buffers: repair buffers on the long wires to the slices'
inner pins, the trunk and H-tree of the clock tree, the risers that feed the
strips' register trees, and hold buffers.

Placement blockages were tried first. Soft ones over the channels still let
global placement and legalization put 345 gates beside the slices' inner
pins. With hard ones, global placement still left cells in the middle
channel, which is 10.8 um tall between two slice rows, and the legalizer
could not move them the 100 um or more to the nearest free row.

Clock tree
----------

The clock tree follows the channels. The clock pin sits in the middle of the
south edge, under the central column channel, and the trunk rises in that
channel to the middle of the middle channel:

=====================  ===============================  =====================
Buffer                 Place (um)                       Drives
=====================  ===============================  =====================
``clock_root``         beside the pin, (303.1, 2.3)     the trunk
``clock_trunk``        central channel, (298.1, 73.0)   the centre
``clock_centre``       middle channel, (298.1, 145.9)   both arms
``clock_arm_*``        middle channel, x 227.6, 368.8   the pair buffers
``clock_pair_*``       middle channel, x 157.0, 439.1   two columns, two
                                                        strip risers, one
                                                        margin feed
``clock_column0..3``   middle channel, under each       the two slice clock
                       column's clock pins              pins of the column
=====================  ===============================  =====================

Every buffer of the trunk and H-tree is a BUFx16f, so each stage has about
70 um of wire. The slice clock pins of a column face each other across the
middle channel, 11 um apart, so one buffer between them reaches both.

The top's own registers are cut into twelve regions, each strip in four
(under each column) and each margin in two. A riser in each of the two outer
column channels carries the clock from a pair buffer to a node in each strip,
and a feed along the middle channel carries it to a node in each margin.
Each node feeds the taps of the regions on both sides of it, one tap for the
region's free registers and one for its clock gates, and the tree builder
makes the local tree of each region. The clock stage delays each tap until
its registers arrive with the slices' registers. The clock tree and its
figures are described in the integration notes, section Top clock tree.

Pins
----

================================  =======  =====================================
Ports                             Edge     Place
================================  =======  =====================================
``det_valid``, ``det_data``       west     tracks 0 to 15 on the north half
                                           (track 0 at the top), 16 to 31 on
                                           the south half
``out_data``                      east     the same split as the detectors
``out_valid``, ``out_last``,      east     beside the middle channel
``out_ready``, ``fb_*``
``clk``                           south    at the middle, under the central
                                           column channel
``rst_n``, ``reg_*``              south    west of the clock
``scan_en``, ``scan_mode``,       south    east of the clock
chains 16 and 17
a slice's chains                  south    under the vertical channel or
                                           margin nearest to the slice's scan
                                           pins
================================  =======  =====================================

A slice's chains leave its inner edge into the middle channel and reach the
south edge only down a column channel or a margin, so their pins sit under
the nearest one: slices 0 and 6 under the channel west of the centre, 1 and 5
under the central channel, 2 and 4 under the channel east of it, 7 under the
west margin and 3 under the east margin. With all chains at the middle the
longest chain wire was about 420 um, and the functional-mode scan outputs,
held to half the period, missed by up to 143 ps at placement.

Pins are spread evenly over their stretch of edge, each on a track, with M4
on the west and east edges and M5 on the south edge.

Power grid
----------

Standard-cell rows have M1 and M2 rails. M7 straps (0.544 um every 21.6 um)
join the rails through stacked vias and run over the slices, where they land on
the slices' M6 straps. M8 straps (1.6 um every 21.6 um) and M9 straps (1.6 um
every 43.2 um) carry the supply over the whole block, and the M9 straps are
the top's supply pins. The vias from M6 to M7 and from M8 to M9 use wider cut
pitches than pdngen's default, which break the V6 and V8 spacing rules. The top
routes signals on M2 to M7 and keeps M8 and M9 for the grid.

Checks
------

``make check-floorplan`` holds both levels' placed databases to the plan:
the start utilization, no cell within a slice's or macro's halo, only buffers
between the slices, every pin on its edge (and each track on its half), the
slices' rows and orientations, the scan ports and, once they are stitched, two
chains a level, and the routing and supply layers (M7 and M9 at the top, M6 in
the slice). ``make check-floorplan-bad`` runs the same check on the top with a
turned slice, a detector pin on the south edge and a gate in a channel, and
passes only if all three are reported.

Results
-------

Global route on the slice's placed views finished without overflow. The map
below shows each gcell's routing usage over all layers, from blue (empty) to
red (full). The slices are grey, since they block every layer below M7, and the
thin vertical lines are the M7 power straps. The busiest gcells lie along the
slices' bus edges in the north and south strips.

.. image:: congestion_top.png
   :width: 100%

Placed timing does not yet meet the period. The failing paths and the runs are
recorded in the run records.
