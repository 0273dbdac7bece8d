Slice, routing to GDS
=====================

These runs take the slice from its clock tree database through global and
detailed routing on M2 to M6, fill, the GDS and the hand-off views
(``make slice-final``), and then through a whole sign-off run.

Runs slice-8 and slice-9: the turned store's corner pin
--------------------------------------------------------

Global routing of slice-8 had no overflow. Detailed routing stopped in pin
access::

    [ERROR DRT-0073] No access point for u_store.g_pass\[4\].u_ram.u_macro/rd_out[0] (fakeram_256x64).

The fifth store lay along the inner edge in R270, so its M4 pins stood in a
row on its north edge. Its x was a multiple of the 0.054 um site, which left
every pin 0.018 um off the M5 tracks, and we took that for the cause. Slice-9
put the store's x on a multiple of 0.432 um, and stopped on the same pin.

We then placed the macro alone in a small database, with a net on three of
its pins, and ran the router in seconds a try. ``rd_out[0]`` had no access
in R270 at five x positions and two y positions, and in R90, MYR90 and MXR90
too, while ``rd_out[1]`` and ``rd_out[63]`` always had one. ``rd_out[0]`` is
the pin next to the macro's corner, 0.048 um from its edge. Turned, the pin
can only be reached by a V4 via, whose M4 pad is 0.046 um long. On that pin
the pad ends 0.037 um from the convex corner of the macro's M4 obstruction,
and the technology LEF asks for 0.04 um there::

    CORNERSPACING CONVEXCORNER CORNERONLY 0.048
    WIDTH 0.0 SPACING 0.04 ;

In R0 and MY the same pin is reached by a plain M4 wire from the side, as at
the four side stores. A via defined upright was not taken by the router
either. The floorplan now stands the fifth store upright in R0 at the inner
edge, centred under the clock pin, pins west (slice floorplan document,
Macros).

Runs slice-10 and slice-11: routed
----------------------------------

With the fifth store upright, the slice placed at +33.8 ps, and the tree
stage closed at +13.5 ps setup and +13.8 ps hold with 2,236 hold buffers.
Global routing had no overflow, with 28% of M2 and 27% of M3 in use, and
detailed routing ended clean after four iterations::

    [INFO DRT-0199]   Number of violations = 5369.
    [INFO DRT-0199]   Number of violations = 708.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 violations left by the router

Filler placement first stopped with ``DPL-0050 No fillers found for
SLVTN``: every Vt implant in a row needs a filler of its own, so the stage
now places the fillers of all three. The GDS merge then stopped because
KLayout takes the format from the file name, so it writes ``final_part.gds``
before the move. The extracted SPEF named the four scan port buffers and
their nets as written by the scan script (``scan_in_buffer[0]``), which the
timer read back as bus bits and left unannotated (40 ``STA-1650``
warnings). Slice-11 stitched the chains again with plain names
(``scan_in_buffer_0``), and the warnings went.

Timing of slice-11 from its own extraction, one corner an openroad session,
with the drivers of the SDC:

==========================  =========  =========  =========
Figure                      SS         TT         FF
==========================  =========  =========  =========
setup WNS (ps)              28.0       93.4       130.8
setup TNS (ps)              0.0        0.0        0.0
hold WNS (ps)               22.7       16.5       8.0
==========================  =========  =========  =========

==============================  ===========  ===========  ===========
Figure                          placed       tree         routed
==============================  ===========  ===========  ===========
setup WNS at SS (ps)            33.8         13.5         28.0
hold WNS (ps)                   27.4 (SS)    13.8 (both)  8.0 (FF)
cells                           19,947       22,679       22,679
cell area (um2)                 2,843.6      3,101.6      3,101.6
hold buffers                                 2,236 (163.0 um2, 5.3%)
SLVT share (%)                  21.0         18.5         18.5
utilization (%)                 54.0         55.9         55.9
==============================  ===========  ===========  ===========

Sign-off's own extraction agreed with these to the picosecond (setup
27.97 ps at SS, hold 8.04 ps at FF). Its clock figures were 258 ps of mean
insertion at SS, 38 ps of skew, 27 ps of port skew and 14 ps of clock slew
at TT, all within the clocks check. The router left no marker, and the DRC
deck found none beyond the stock ones (9,559, a kind that stock blocks
break too).
LVS, the grid check, gate simulation and equivalence passed. The antenna
check has nothing to judge, since the kit has no antenna rules.

The whole run first failed on three more items:

* ``structure``: ``scan_mode`` is unread in the slice, which has no reset
  synchronizer or clock mux for it to bypass. It is listed under
  ``[[allow]]`` with that reason.
* ``sdc``: the scan ports had budgets for shift mode only, while the
  functional SDC also gives them input and output delays. They now have the
  general budgets in functional mode.
* ``ir``: the static drop is 1.50% on VDD and 1.47% on VSS, against the
  slice's share of 0.75%, worst at the deskew macros::

      fail drop/VDD: 1.5047 % (at most 0.75), 10.5 mV at u_capture.g_track[2].u_deskew.u_macro (81.4, 82.56)

  Sign-off counts 43 mW for the slice, 39 mW of it in the macros. The
  fakeregfile Liberty gives each deskew macro 6.2 mW of internal power,
  since both its clocks switch every cycle, and the 0.8 mW of the
  specification comes on top. Each deskew macro is 8.36 um wide and meets
  only one or two M5 straps of each net at the 5.4 um pitch, so that current
  enters its M4 bars through few vias. This stays in the pending list. The
  next step is a macro grid with M5 straps of its own at a finer pitch over
  the deskew macros, which means a new floorplan and a new run.

With the first two mended, the whole run (with ``--record``) ended::

    SIGNOFF OPEN src_slice (not signed off): 26 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Not checked here: flat timing with the top, which needs the top's routed
database, and the scan shift simulation, which the project's own scripts
run on the final netlists of both levels.
