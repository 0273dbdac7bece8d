Slice, power grid for the drop limit
====================================

Run slice-11 routed the slice cleanly, but its static drop was 1.50% on VDD
and 1.47% on VSS against the slice's share of 0.75% (5.25 mV)::

    fail drop/VDD: 1.5047 % (at most 0.75), 10.5 mV at u_capture.g_track[2].u_deskew.u_macro (81.4, 82.56)
    fail drop/VSS: 1.4701 % (at most 0.75), 10.3 mV at u_capture.g_track[0].u_deskew.u_macro (43.222, 82.56)

Run slice-12 is the same netlist and floorplan with a new grid, from
placement to GDS and a whole sign-off run.

Cause
-----

We read the drop map and the current of every segment that sign-off writes
with the IR check. The average drop was 0.14 mV and nearly all of the worst
lay at the four deskew macros, each drawing 7 mW (10 mA). Sign-off takes a
macro's current at the middle of its M4 supply bars, 18 a net. Over track 2
only one VDD strap crossed the macro, at x = 82.356 um, 0.96 um east of the
middle. Each of its five V5 vias to M6 carried 1.77 to 1.90 mA, the most of
any via in the slice, and each bar took 0.42 to 0.75 mA through one two-cut
V4 via (about 6 ohm) and then 0.96 um along a bar 0.096 um high (about
5 ohm). Most of the drop therefore lay in the V4 vias and along the bars,
and the rest on the 0.12 um M5 strap and in the V5 vias. Track 0 and its
VSS strap had the same fault, and the other two macros came to 7.5 to
8 mV. The stores dropped under 1 mV.

The standard cells had a fault of their own. Twenty cells were over
5.25 mV on VDD, the worst the clock buffer ``clkbuf_macro_2`` (46 uA) at
(74.466, 94.23) with 6.6 mV, and 5.7 mV on VSS. It sits at the end of a row
cut short by track 2's halo, among the hold buffers in front of the pins.
The VDD strap at x = 76.956 um fell into the halo, where there are no rails,
so that row end was fed along its M1 and M2 rails from the strap at
71.556 um, 3.5 um away. ``clkbuf_3_2__f_clk_regs`` beside the fifth store's
halo showed the same on VSS (4.5 mV).

Fix
---

Each deskew macro now has a grid of its own: three pairs of 0.12 um M5
straps at 1.632 um, the middle pair over the middle of the bars, joined to
the bars and to the M6 straps. The pairs start 2.3 um from the pin edge, and
pdngen mirrors them with the macro. The core's M5 straps stop at the deskew
macros' halos and now run at 2.7 um a net instead of 5.4, so that no row
end is further than 2.7 um from a strap of each net. M1, M2 and M6 are
unchanged. The slice floorplan document derives the grid.

We tried the new grid first on a copy of the routed slice-11 database, with
its wiring removed and the instance powers of the slice-11 power report set
on it, in an OpenROAD session of our own. That session gave the slice-11
figures to within 0.05 mV with the old grid. The deskew grid alone brought
the macros to 3.6 mV and left the cells as they were, and the 2.7 um core
pitch brought the worst cell to 3.0 mV.

Results
-------

Global routing of slice-12 had no overflow. The denser grid took 4% of the
M3 resources and 7% of M5 away, and the use rose to 27.3% on M3 and 3.9% on
M5. Detailed routing ended clean after five iterations::

    [INFO DRT-0199]   Number of violations = 6254.
    [INFO DRT-0199]   Number of violations = 699.
    [INFO DRT-0199]   Number of violations = 415.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 violations left by the router

The whole sign-off run then read::

    pass drop/VDD: 0.51629 % (at most 0.75), 3.61 mV at u_capture.g_track[2].u_deskew.u_macro (81.4, 82.56)
    pass drop/VSS: 0.48657 % (at most 0.75), 3.41 mV at u_capture.g_track[2].u_deskew.u_macro (81.4, 82.56)

==============================  ==============  ==============
Figure                          slice-11        slice-12
==============================  ==============  ==============
drop, VDD                       10.5 mV, 1.50%  3.61 mV, 0.52%
drop, VSS                       10.3 mV, 1.47%  3.41 mV, 0.49%
worst deskew macro, VDD (mV)    10.5            3.61
worst store, VDD (mV)           0.90            0.53
worst standard cell, VDD (mV)   6.6             2.75
worst standard cell, VSS (mV)   5.7             3.02
power (mW)                      43.04           43.04
setup WNS at SS (ps)            28.0            45.0
hold WNS at FF (ps)             8.0             9.2
hold buffers                    2,236           2,136
cells                           22,679          22,570
utilization (%)                 55.9            55.8
wire length (um)                120,805         121,179
stock DRC markers               9,559           16,603
==============================  ==============  ==============

The stock DRC markers rose with the number of grid vias. Nearly all of the
rise is in the enclosure rules of the V2, V4 and V5 vias (``V2.M3.AUX.2``,
``V4.M5.AUX.2``, ``V5.M6.AUX.2``), which the kit's grid vias break in every
block and which sign-off does not judge. The deck found nothing else.

The first whole run failed only because the pending row for the drop no
longer had anything under it. With that row removed, the whole run (with
``--record``) ended::

    SIGNOFF PASS src_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Not checked here: the drop together with the top's, which needs the top's
routed grid and its sources, and flat timing with the top.
