Slice floorplan
===============

The slice ``src_slice`` is a hardened block of 133.056 x 105.84 um that the
top places eight times, four in R0 in the north row and four in R180 in the
south row. Seen in R0, its bus edge is north, where the detector data come in
and the decoder data leave, and its inner edge is south, facing the top's
middle channel, where the clock, the controls and scan come in. The slice
holds five passes (``PASSES`` = 5), one store macro each. Four stores stand
two at each side edge and the fifth stands at the inner edge. The four deskew
macros stand in two back-to-back pairs below the bus band, and the datapath
fills the middle. The floorplan is built by ``flow/src_slice/floorplan.tcl``
from the synthesized netlist, which it finds by query, so it needs no list of
instance names.

Size
----

Utilization is counted as the flow and sign-off count it: standard cells,
taps and macros over the core area. The slice starts at 54%.

Synthesis of the slice RTL with five passes gives these areas, with every
flip-flop already swapped for its scan twin (the swap adds about 0.07 um2 a
flip-flop):

============================  ===========
Item                          Area (um2)
============================  ===========
standard cells (20,371)       2,840.3
taps and end caps             50.8
store macros (5)              3,511.2
deskew macros (4)             936.3
total                         7,338.6
============================  ===========

At 54% the core needs 7,339 / 0.54 = 13,590 um2. The height is set by the side
edges. Two stores stacked with a 2.16 um gap take 86.16 um, and the band below
them holds the neighbor pins, their registers and the control logic at the
inner edge, so we keep 103.68 um of core height
(384 rows). The core width is then 13,590 / 103.68 = 131.1 um.

The die is the core plus 0.864 um at each side and 1.08 um at top and bottom.
We round its width up to a multiple of 0.432 um (8 sites, 9 M5 tracks) and its
height to a multiple of 2.16 um (8 rows, 45 M4 tracks). Both R0 and R180 copies
then keep their pins on the top's tracks and their rows on its sites. That
gives a die of 133.056 x 105.84 um, a core of 131.328 x 103.68 um
(13,616 um2) and a start utilization of 53.9%.

Only the width follows the pass count. The same steps give a die 92.016 um
wide for three passes and 111.888 um for four, and the floorplan script places
any of the three counts. The pass count trial record has the figures of all
three.

Macros
------

Every pin of both macros lies on the left edge of the kit's LEF, on M4. An
unmirrored macro therefore faces west, so the stores at the west edge and the
west half of each deskew pair are mirrored (MY) to face the datapath. A second
column of macros at a side edge would face the back of the first, which is why
only the stores stand there. Passes 0 and 1 take the west edge, upper and
lower, and passes 2 and 3 the east edge. The fifth store stands upright at
the inner edge in R0, centred under the clock pin, with its pins facing west
into the datapath. With three passes the east lower place stays empty and the
datapath spreads into it.

The fifth store was first laid along the inner edge in R270, which turned its
pin edge up towards the datapath. The router then found no access to
``rd_out[0]`` (``DRT-0073``), in every turned orientation. That pin is
0.048 um from the macro's corner, so a V4 via on it would stand 0.037 um from
the corner of the macro's M4 obstruction, where M4 wants 0.04 um. Unturned,
the pin is reached by a plain M4 wire from the side, as at the other stores.

=====================  ===================  =======  ====================
Macro                  Master               Orient   Lower left (um)
=====================  ===================  =======  ====================
store, pass 0          fakeram_256x64       MY       (0.864, 62.736)
store, pass 1          fakeram_256x64       MY       (0.864, 18.576)
store, pass 2          fakeram_256x64       R0       (115.472, 62.736)
store, pass 3          fakeram_256x64       R0       (115.472, 18.576)
store, pass 4          fakeram_256x64       R0       (58.158, 1.104)
deskew, track 0        fakeregfile_64x64    R0       (39.042, 68.640)
deskew, track 1        fakeregfile_64x64    MY       (47.402, 68.640)
deskew, track 2        fakeregfile_64x64    R0       (77.220, 68.640)
deskew, track 3        fakeregfile_64x64    MY       (85.580, 68.640)
=====================  ===================  =======  ====================

The side stores are flush with the core's north, west and east edges, since
rows cut short beside a macro get no tap. Their y positions are multiples of
0.048 um so that the M4 pins sit on M4 tracks, which puts the fifth store
0.024 um above the core's south edge. It takes 16.72 um of the inner edge and
42 um of height, and leaves about 36 um of the middle free on each side of it
for the control registers beside the pins and the datapath. The deskew pairs split the 97.888 um between the store
columns into three equal channels of about 21.5 um, and their tops stay 8.1 um
below the core's north edge, which leaves a band for the input and output
registers under the bus pins.

Rows are cut 2.16 um around every macro. In front of every pin edge a soft
placement blockage 3 um deep keeps the global placer out, so that the hold
buffers of the clock tree stage find room there. A store has 74 inputs, and
about five BUFx2 (0.073 um2) an input is 27 um2, a fifth of its 126 um2 strip.
A deskew macro has 142 inputs, which need about 52 um2 of its 84 um2 strip,
and the channel behind the strip takes the rest.

Pins
----

Pins are on the die edge, on M5 on the north and south edges and on M4 on the
side edges, each on a track. No signal is routed above M6.

==========  =========================================  ==========================
Edge        Pins                                       Place
==========  =========================================  ==========================
north       ``det_valid``, ``det_data``,               between the store columns,
            ``out_data``, ``out_valid``, ``out_last``  grouped by track 0 to 3
                                                       from west to east
south       ``wt_*``, ``cfg_*``, ``ctl_*``, ``rst_n``  west of the middle
south       ``clk``                                    middle
south       ``st_*``, ``scan_*``                       east of the middle
west        ``nb_lo_in``, ``nb_lo_out``                2 to 6 um above the core's
                                                       south edge
east        ``nb_hi_out``, ``nb_hi_in``                same heights as the west
==========  =========================================  ==========================

Each track's 17 input bits and 16 output bits sit together over the part of
the datapath that serves the track, with ``out_valid`` and ``out_last`` between
tracks 1 and 2. The neighbor pins are at equal heights on both sides, so slice
k's ``nb_hi_out`` faces slice k+1's ``nb_lo_in`` across the column channel.

The clock pin and a few control pins lie below the fifth store. The store
blocks M1 to M4 only, so their wires run north over it on M5, and the port
buffers and registers are placed beside it.

Power grid
----------

=======  ==============================  ==================================
Layer    Shape                           Role
=======  ==============================  ==================================
M1, M2   0.018 um rails on the rows      standard-cell supply
M5       0.12 um straps, 2.7 um a net    vertical straps in the core, also
                                         over the stores, joined to their
                                         M4 supply bars
M5       0.12 um straps, three pairs a   the deskew macros' own straps,
         macro at 1.632 um               joined to their M4 bars and to M6
M6       0.288 um straps, 5.4 um a net   horizontal straps, the slice's
                                         VDD and VSS pins
=======  ==============================  ==================================

The macros' supply pins are M4 bars across their full width, which M5 straps
reach through V4 vias. The floorplan script checks that every supply pin of
every instance is on its net and that each net's grid is connected. The top
joins the slice from M7 onto the M6 pins.

The slice's share of the drop limit is 0.75% of 0.7 V, which is 5.25 mV a
net. Sign-off counts 43 mW for the slice, 28 mW of it in the four deskew
macros: 6.2 mW each from the fakeregfile Liberty, because both of its clocks
run every cycle, plus the 0.8 mW of the specification. That is 10 mA a macro
on each net, spread over its 18 bars of that net. A bar is 0.096 um high, about
5 ohm/um on M4, and a two-cut V4 via is about 6 ohm, so the drop is set by how
many vias feed each bar and how far the current then runs along it. Sign-off
takes a macro's current at the middle of its bars. With the core straps alone
(5.4 um a net) a deskew macro met one or two straps of a net, and the one that
met track 2 lay 0.96 um from the middle, which dropped 10.5 mV. Each deskew
macro therefore has a grid of its own with three pairs of straps, the middle
pair over the middle of the bars, and the pairs start 2.3 um in from the pin
edge to leave pin access alone. The core straps stop at the deskew macros'
halos. A store draws 2.2 mW over more bars and drops under 1 mV on the core
straps.

Rows stop 2.16 um short of every macro, and the macro clock buffers and the
hold buffers in front of the pins sit at those row ends. A row end is fed
along its M1 and M2 rails, about 28 ohm/um together, from the nearest strap
outside the halo. At 5.4 um a net that strap could be 3.5 um away, which gave
6.6 mV at the clock buffer of track 2's macro. At 2.7 um a net no row end is
further than 2.7 um from a strap of each net.

Port budgets
------------

Every port of the slice is registered inside it, so each path across the
slice's edge runs from a register in the top, through the top's wiring, to a
register in the slice, or back. The budgets split the 888.8 ps cycle, less
the 25 ps of setup uncertainty, between the top and the slice. They count from
the mean clock arrival at the slice's registers.

For planning we take a repeated wire in the top at about 60 ps per 100 um at
SS, and 55 ps for a register's clock to output. The longest wires follow from
the top's floorplan:

* detector data from the input stations in the west margin to slice 3 or 4,
  about 600 um along the strips, which is about 415 ps;
* decoder data from slice 0 or 7 to the output buffer in the east margin,
  about 600 um, also about 415 ps;
* controls, settings and weights from the control stations in the south
  strip to the north row's inner edge, about 430 um, which is about 315 ps;
* neighbor flags across one channel of 8 or 10 um, with at most one OR gate,
  under 50 ps.

The first split kept 254 ps inside the slice for a port register and its
wire to the pin, and gave the top 610 ps. The routed top (top-31) needed
more than that on two groups at SS: 611.2 ps to ``out_valid`` of slice 7 and
620.1 ps from ``scan_in`` of slice 5. Inside the slice those paths had 66 to
90 ps of setup slack at SS (slice-21), against a worst slack of 43.6 ps on
``st_busy``. So we moved 15 ps to the top on the detector, control and
decoder ports and on ``scan_out``, and 40 ps on ``scan_in``, which goes
straight to a scan flop's SI pin. Every port path of the slice keeps at
least 50 ps at SS, above the slice's worst slack. The status outputs stay
at 610 ps, because ``st_busy`` is that worst path. The status select
``st_sel`` steers a read mux ahead of its register in the same cycle, so it
gets 364 ps inside. A neighbor flag crosses two slices, so the cycle is
split three ways: 384 ps in each slice, 96 ps in the top.

==================================  =====  ============  ===========
Ports                               Dir    Max (ps)      Min (ps)
==================================  =====  ============  ===========
``det_valid``, ``det_data``         in     625           20
``out_valid``, ``out_last``,        out    625           0
``out_data``
``ctl_*``, ``cfg_*``, ``wt_*``,     in     625           20
``rst_n``
``st_sel``                          in     500           20
``st_data``, ``st_full``,           out    610           0
``st_busy``, ``st_short``
``nb_lo_in``, ``nb_hi_in``          in     480           20
``nb_lo_out``, ``nb_hi_out``        out    480           -20
``scan_in``                         in     650 (func),   20
                                           6000 (shift)
``scan_out``                        out    625 (func),   0
                                           6000 (shift)
==================================  =====  ============  ===========

The minimum input delay of 20 ps is the earliest a top register can change a
slice input at the fast corner. A neighbor output must hold 20 ps past the
edge, which with the neighbor's 20 ps minimum covers its hold time and the
8 ps hold uncertainty. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every
output carries 5 fF, about a repeater's input and 20 um of wire. The budgets
stand in the slice's sign-off configuration as its port limits. In shift mode
every clock is 10 ns. The top holds its own scan ports to half of that, and
its wires from those ports to a slice took up to 177 ps at SS in top-31, so
the slice's scan ports get 6 ns and leave the top 1 ns for its wires.

The slice's timing views for the top are written from the functional SDC
without its drivers, one corner an openroad session, because a driver on the
clock pin would be counted into every arc of a view.

Flow
----

========================  ==========================================  ==================================
Target                    Does                                        Writes
========================  ==========================================  ==================================
``make slice-synth``      Yosys from the design description, cell     ``synth.v``, ``cells.csv``,
                          counts by unit                              ``runs/cells_src_slice.csv``
``make slice-floorplan``  scan swap, outline, macros, pins, taps,     ``floorplan.odb``
                          grid and their checks
``make slice-place``      timing-driven global placement,             ``global.odb``, ``placed.odb``,
                          ``repair_design``, detailed placement,      ``placed_paths.rpt``
                          placed timing at SS
``make slice-scan``       two scan chains stitched by location        ``scan.odb``
``make slice-cts``        clock tree, macro clock pins on the         ``tree.odb``, ``cts.odb``
                          register tree, setup and hold repair
                          with SS and FF loaded
``make slice-route``      global and detailed routing, fill,          ``route.odb``, ``final.odb``,
                          extraction                                  ``final.def``, ``final.spef``
``make slice-gds``        GDS with the kit's cells merged             ``final.gds``
``make slice-views``      LEF, Liberty at SS, TT and FF, netlist,     ``abstract/``, ``handoff/``,
                          SPEF, SDC, clock budget, routed timing      ``clock_budget_*.txt``
``make slice-final``      the last three, from the tree database
``make ci-slice-flow``    the slice through scan, the floorplan       ``early/``
                          check on it, then ``signoff run --early``
========================  ==========================================  ==================================

All of it is under ``build/src_slice``. Each stage has a key file with the
hashes of its inputs and settings, and reruns only when that content changes.
A stage stops on an unconstrained endpoint, a constraint that matches nothing,
a macro that is off the grid, outside the core, over another macro or facing
no rows, and an unconnected supply pin. Each of these checks was seen to fail
once on a bad input (the slice run records say which).
