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
makes the local tree of each region. The clock stage then delays each
region's free registers at their tap and each clock gate copy ahead of its
clock pin, until every group lies in a window after the slice clock pins
that keeps the block's skew within its limit. The clock tree and its
figures are described in the integration notes, section Clocks.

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

The top is fed from a grid of bumps over the whole die, and its grid is sized
from the current that each region draws. The specification allows the top a
static drop of 2.25% of the 0.7 V supply on each rail (15.75 mV), on top of
the slice's own 0.75%.

Currents
~~~~~~~~

The figures below are from the sign-off power report of top-17 (workload at
the typical corner, 356.0 mW in all). The currents are those of one net.

==================  ==========  ============  ==============================
Region              Power (mW)  Current (mA)  Note
==================  ==========  ============  ==============================
each slice          43.04       61.5          3.07 mA on each of its 20 M6
                                              straps a net
south strip         3.78        5.40          0.20 W/mm2
north strip         2.49        3.56          0.21 W/mm2
west margin         2.71        3.87          0.49 W/mm2, the input stations
east margin         2.36        3.37          0.28 W/mm2
middle channel      0.27        0.38          clock H-tree
column channels     0.11        0.16
output buffer       1.18        1.68          0.69 mW of it in the east margin
whole top           356.0       508.6         14.1 mA a bump
==================  ==========  ============  ==============================

The slices draw 97% of the current. Sign-off joins a slice's current to the
middle of each of its M6 supply straps, so each slice looks like a single
node on a vertical line through its middle, and everything between that line
and the bumps is in series with all 61.5 mA.

Bumps
~~~~~

The bumps form a grid of 12 columns and 6 rows, 47.088 um apart across (a
third of the slice column pitch) and 46.44 um apart up (a sixth of the die
height). One column stands over each slice's middle. VDD and VSS alternate
like a chessboard, so each net has 36 bumps, about 66 um from its nearest
neighbors. Each bump is a 16 um square, and its pin is the part of its own
net's M9 straps under it (three or four pieces of 1.6 x 16 um). These are
the top's only supply pins, and chip integration is expected to land its
bumps on them.

Layers
~~~~~~

=====  ========  ====================  ==========================================
Layer  Width     Pitch a net           Where
=====  ========  ====================  ==========================================
M1,    0.018 um  0.54 um                every row, joined by via arrays
M2
M5     0.12 um   2.7 um                strips, margins and channels, joined to
                                       the rails by stacked vias
M6     0.288 um  5.4 um                strips, margins and channels, in the
                                       same tracks as the slice's M6 straps
M7     0.544 um  21.6 um               strips, margins and channels
M7     0.544 um  4 straps each 21.6    over the slices, 0.48 and 1.44 um either
                 um                    side of the slice's middle and every
                                       21.6 um along it
M8     0.8 um    2.7 um                whole die
M9     1.6 um    4.709 um              whole die, ten pairs a bump column
=====  ========  ====================  ==========================================

The cut arrays have these sizes and resistances (8.2 ohm a V6 or V7 cut, 6.3
ohm a V8 cut, as in the extraction rules). The counts are those of VDD in
the grid trial on the clock-stage database of top-17.

=====================  ===========  ===========  =======
Via                    Cuts         Resistance   Count
=====================  ===========  ===========  =======
M2 to M5 stack         3, 2 and 2   20.2 ohm     34,688
M5 to M6               2            5.9 ohm      3,648
M6 to M7               28 (4 x 7)   0.29 ohm     2,624
M7 to M8               70 (10 x 7)  0.12 ohm     5,504
M8 to M9               98 (7 x 14)  0.064 ohm    12,954
=====================  ===========  ===========  =======

The V6 and V8 arrays keep the wider cut pitches (0.078 and 0.114 um) that the
deck's spacing rules need above M5.

Slice entry
~~~~~~~~~~~

From a slice's middle, the current runs along its M6 straps (1.32 ohm/um at
0.288 um and 0.38 ohm a square) to the nearest M7 straps of its net. In top-17
the nearest M7 strap was 4.04 um away on one side and 17.6 um on the other.
With the V6 array, one M6 strap then came to about 4.5 ohm, and twenty in
parallel to 0.23 ohm, or 14 mV at 61.5 mA before the current even reached
M7. The slices read 26.6 to 35.5 mV in top-17's sign-off.

Each slice now gets four M7 straps around its middle, VDD and VSS alternating
0.96 um apart, so each net has one strap 0.48 um and one 1.44 um from the
middle. M8 lies every 2.7 um a net, placed so that each net's M8 straps sit
midway between that net's M6 rows in the north and south slices (0.74 um of
M7 for VDD, 0.23 um for VSS). For VDD, one M6 strap row then gives:

==========================  ==========  ==========
Element                     Near strap  Far strap
==========================  ==========  ==========
M6, 0.48 or 1.44 um         0.63 ohm    1.90 ohm
V6, 28 cuts                 0.29 ohm    0.29 ohm
M7 to the M8 strap          0.54 ohm    0.54 ohm
V7, 70 cuts                 0.12 ohm    0.12 ohm
sum                         1.58 ohm    2.85 ohm
==========================  ==========  ==========

The two in parallel give 1.02 ohm, and the twenty rows 0.051 ohm, so the entry
costs 3.1 mV on VDD and 2.5 mV on VSS. The rest of a slice's drop is in M8 and
M9 between the entry and the bumps, which the estimate below puts at about
3 mV.

Strips and margins
~~~~~~~~~~~~~~~~~~

The top's own cells draw 0.2 to 0.5 W/mm2, so their drop is set by distance
along the thin rails rather than by current. The M1 and M2 rails together
have 28 ohm/um. M5 straps every 2.7 um a net, as in the slice, leave no cell
more than 1.35 um of rail from a stack. An M5 strap then carries the current
of 2.7 x 5.4 um of cells (under 10 uA at 0.5 W/mm2) to the next M6 strap, and
an M6 strap that of 5.4 x 21.6 um (under 60 uA) to the next M7 strap, 10.8 um
at most. Each of these steps stays under 1 mV.

In the middle channel's band, the west, channel and east row pieces abut, and
pdngen leaves the margin pieces without an M1 to M2 via. Their M1 rails were
fed along M1 from the channel, which gave top-17 its worst drop at the east
edge (72.7 mV) and 24.7 mV at the west edge. The power script adds one of
pdngen's own rail vias to every rail piece left without one.

Drop estimate
~~~~~~~~~~~~~

The script ``flow/src_top/ir_estimate.tcl`` sets the instance powers of
top-17's power report and the extraction rules' resistances on a database,
feeds the net at its M9 pins and runs OpenROAD's static drop analysis. It is a
design aid and not a sign-off check. On top-17's own final database it gave
the sign-off figures (10.39% and 10.64%) exactly. The grid trial rebuilt the
grid of a copy of top-17's final database with the new power script and
estimated again:

==================  ===============  ===============  ==============  ==============
Worst drop (mV)     top-17 VDD       top-17 VSS       new grid VDD    new grid VSS
==================  ===============  ===============  ==============  ==============
slices              26.6 to 35.5     21.9 to 34.6     5.4 to 6.4      5.0 to 5.9
east margin         72.7             74.5             6.4             6.4
west margin         24.7             22.9             4.3             4.6
north strip         15.2             14.7             3.5             3.7
south strip         12.4             14.3             3.0             2.8
middle channel      16.7             18.4             3.8             4.0
column channels     2.7              1.9              1.2             1.1
worst, % of 0.7 V   10.39            10.64            0.91            0.92
==================  ===============  ===============  ==============  ==============

Routed top-19 with the new grid read at sign-off 7.59 mV on VDD (1.085%) and
7.49 mV on VSS (1.071%), against the estimate's 6.4 mV, both at the row ends
of the east margin beside the middle channel (605.4, 142.8 um), which are
fed through the rail vias that the power script adds. With the slice's
0.52% the two levels spend 1.6% of the 3% a rail.

Routed top-28 read 7.09 mV on VDD (1.014%) and 8.66 mV on VSS (1.238%),
both at the row ends of the west edge beside the middle channel (1.2,
142.3 um). Top-31, the layout of release 1.0, read 6.78 mV on VDD (0.969%)
and 6.68 mV on VSS (0.954%), both at the row ends of the east edge beside
the middle channel (605.2, 149.9 um).

Top-35, the layout of release 1.1, reads 6.40 mV on VDD (0.915%) and
5.88 mV on VSS (0.841%). These figures and the second map come from the
release sign-off of run E, a third build of release 1.1 whose final files
are equal to top-35's, and run C's sign-off read the same percentages. The
worst nodes are now slice entries, ``u_slice3`` on VDD (509.8, 204.5 um)
and ``u_slice6`` on VSS (227.7, 87.5 um). The margins' row ends beside the
middle channel come close behind, at 6.17 mV on VDD (604.9, 142.3 um) and
5.77 mV on VSS (1.2, 149.6 um).

Top-50, the head's layout, reads 1.026% on VDD and 0.878% on VSS, both at
two cells side by side at the west edge beside the middle channel (1.8 to
2.2, 143.1 to 143.4 um). With the slice's 0.52% the two levels spend 1.54%
of the 3% a rail (integration notes, section Supply).

The maps show the VDD drop of top-17 and of top-35 at sign-off, from dark
blue (none) through green to red at the 15.75 mV limit, with magenta above
it. A slice is drawn in the colour of its own node.

.. image:: ir_top_before.png
   :width: 100%

.. image:: ir_top_after.png
   :width: 100%

Routing resources
~~~~~~~~~~~~~~~~~

The grid trial also rebuilt the grid of a copy of the clock-stage database and
ran the first global route of the routing stage on it, next to the same run
with the old grid. The table gives the resources that global routing keeps
after the grid and the layer adjustment, and the use.

=====  ==================  ==================  ============  ============
Layer  Resources, old      Resources, new      Use, old      Use, new
=====  ==================  ==================  ============  ============
M2     1,523,487           1,523,487           22.27%        23.29%
M3     1,911,539           1,845,176 (-3.5%)   13.36%        13.57%
M4     1,505,121           1,443,934 (-4.1%)   22.52%        20.93%
M5     1,423,521           1,334,719 (-6.2%)   4.14%         4.66%
M6     1,023,996           916,843 (-10.5%)    18.19%        22.60%
M7     953,333             956,938 (+0.4%)     3.03%         3.57%
=====  ==================  ==================  ============  ============

M5 and M6 lose what their straps cover in the strips and margins, and M3 and
M4 the landing pads of the stacked vias. M7 keeps about what it had, because
the old grid's stacked vias from M2 to M7 are gone. Global routing ended
without overflow on every layer, with 751,397 um of wire against 748,914 um.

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
