The st_sel port budget, top-49 and the head's ECO
=================================================

Top-47 signed off at both levels, but flat timing of it gave the slices'
``st_sel`` inputs 572.5 ps after the slice's mean flop clock at SS, against
their 500 ps budget (record Flat reports on slice-35 and top-47). No check
of the project failed on it. We read the path, made the flat timing check
fail on a missed port budget, and gave the ECO a repair. Its first form
built top-49, which met every port budget but broke the clock at the moved
registers. The head's ECO has the second form, which is not yet built.

The path
--------

Flat timing of top-47 (final netlists and SPEF of clone J, ``sta`` at SS in
functional mode, ``report_checks -through`` the slice's input buffer)
gave this path into ``u_slice1/st_sel[5]``:

========================================  ==============  ============
Point                                     Place (um)      Arrival (ps)
========================================  ==============  ============
``u_station1.slice_st_sel[5]`` clock pin  (258.9, 33.2)   494.3
its ``QN`` (SDFHx2)                                       603.2
``wire12518`` (BUFx12f)                   (259.4, 32.4)   643.8
``detour_60_116353`` (BUFx4f)             (296.2, 56.7)
``detour_60_216352`` (BUFx4f)             (296.2, 117.5)  759.3
``wire12517`` (BUFx12f)                   (259.1, 141.8)
``wire12516`` (BUFx12f)                   (258.9, 149.8)  834.3
``_22986_`` (INVx3), input slew 204.3 ps  (258.6, 258.1)  955.7
``detour_24_116279`` (BUFx4f)             (296.2, 234.6)
``detour_24_216278`` (BUFx4f)             (296.2, 173.6)  1075.8
slice 1's input buffer (``hold4273/A``)                   1087.5
========================================  ==============  ============

Slice 1's mean flop clock arrived at 515.0 ps, so the pin's figure is
572.5 ps. Slice 1's ``st_sel`` pins lie on its south edge at y = 151.2 um.
The station's second stage, which the top puts beside its slice, sat in the
south strip below slice 6, 118 um below the pin, and the inverter that
follows it in the north strip above slice 1. The wire ran up the column
channel at x = 296 um to the north strip and back down to the pin, through
seven buffers: three BUFx12f from the stages before routing and four
BUFx4f that the ECO added for slew. The other five
``slice_st_sel`` registers of station 1 sat in the north strip (x = 232.8 to
303.4 um), and station 5's were spread over both strips.

Cause
-----

The top times a slice input against the slice's timing view, whose setup
arc at ``st_sel[5]`` is -132.1 ps at SS: the slice's own path from the pin
to its register is short. With the view the top required the data at
1,244.1 ps and met it by 156.6 ps, while the budget asks for 1,015.0 ps
(515.0 ps and 500 ps), so neither placement nor repair had a reason to keep
the register beside its slice. The budget of 500 ps lives
only in the slice's constraints, and the flat reports printed it without
judging it. Global placement had put ``wt_revert`` and ``wt_sel[4:3]`` of
the weight unit in the east margin (record Four port defects and the layout
of the repaired RTL, section Run I); the stations' registers were placed on
the same terms.

The check
---------

``scripts/flat_timing.tcl`` now judges every slice port budget group on both
sides, in both modes, at SS and FF (``make check-flat-timing``); the figures
are those of the flat reports, which now share ``scripts/flat_budgets.tcl``
with it. On top-47 (clone J's final netlists and SPEF, the four sessions run
by hand from ``/work/main`` at ``5d57266``) it failed:

::

  flat_timing: FAIL func SS: st_sel input max 572.5 ps at u_slice1/st_sel[5], budget 500.0 ps (48 pins)
  37 passed, 1 failed
  flat_timing: FAIL shift SS: st_sel input max 572.5 ps at u_slice1/st_sel[5], budget 500.0 ps (48 pins)
  23 passed, 1 failed

and passed at FF in both modes (34 and 24 items). ``make
check-flat-timing-bad`` gives ``st_sel`` a 50 ps budget
(``tests/cases/slice_sdc_st_sel_bad.sed``) and expects that failure. Run on
clone J's layout (``make BUILD=`` its build folder), it caught the
missed budget and its four earlier bad cases.

The first repair: registers beside their pins (top-49)
------------------------------------------------------

``flow/src_top/port_budgets.tcl`` reads the input budgets from the slice's
functional constraints and the slice's mean flop insertion from its clock
budget at SS (236.8 ps for slice-35). A pin's figure is its latest data
arrival less the clock's arrival at the slice's clock pin and that mean. On
top-47's final database it read 595.8 ps at ``u_slice1/st_sel[5]``, 23.3 ps
above flat timing's figure, which takes the mean of the flops' own arrivals,
so the ECO's figure errs on the side of a repair. The first full pass of
each ECO round takes every pin within the setup margin (20 ps) of its
budget, before any buffer is added.

In its first form (commits ``1e9046d`` and ``aefd610``) the repair moved each
such pin's launch register, with the inverter and buffers after it, just
outside the slice's halo beside the pin. Removing the buffers instead
(``remove_buffers``) stopped in the global router with GRT-0703 in a scratch
session, with or without the chain's wires destroyed first. The settings
first went into ``setup.tcl``, which every stage of the top holds in its
key, so ``make top-final`` restarted from the floorplan; it was stopped in
global placement and the settings moved into ``eco.tcl``.

Clone K, a clone of ``aefd610`` with a copy of run I's build (relative stage
keys, so every stage up to the route was reused), ran ``make top-final`` at
6 threads from 21:46 to 00:56. During round 1 it was brought to
``5d57266``, which adds only the flat timing check's files. The first round
moved three chains, each a register, an inverter and three buffers:

============================  ===========  ===========  ==============
Pin                           Figure (ps)  Budget (ps)  Moved to (um)
============================  ===========  ===========  ==============
``u_slice2/cfg_disagree[1]``  822.8        625.0        (345.9, 149.6)
``u_slice1/st_sel[5]``        692.2        500.0        (257.2, 149.6)
``u_slice5/st_sel[3]``        543.2        500.0        (342.2, 142.0)
============================  ===========  ===========  ==============

``u_slice2/cfg_disagree[1]`` was also the worst path of top-47's route
(-78.4 ps). The ECO went on as usual:

========================  ===========  ===========  ==========================
Step                      Setup (ps)   Hold (ps)    Left over
========================  ===========  ===========  ==========================
routed (top-47)           -78.4        -7.2         211 slew pins
round 1                   +25.7        -27.1        37 slew pins, 28 register
                                                    clock pins over 54 ps
round 2                   not printed  -4.3         3 slew pins
electrical pass 1         +27.2        +12.7        1 slew pin
electrical pass 2         +27.1        +12.7        9 register clock pins
                                                    over 54 ps
========================  ===========  ===========  ==========================

After every round no slice input was over its budget by the ECO's figure
(worst ``u_slice4/scan_in[1]``, 602.0 ps against 650 ps). The moved
registers kept their clock leaves, which now ran more than 100 um round the
slices to them. Round 2's clock buffers took the other loads of those leaves
and left the moved registers at the ends of the long wires. The ECO ended
with ``u_station1.slice_st_sel[5]/CLK`` at 262.2 ps of clock slew and
``u_station2.slice_cfg_disagree[1]/CLK`` at 220.1 ps, both at SS, and three
registers of station 2 at about 75 ps. Top-49's final DEF and GDS are
``5d150840c1e60397`` and ``5c6d236e710d5073``.

``make own-checks`` on top-49 passed 3 of 4. Flat timing met every port
budget, on both sides, in both modes and at both corners, and failed only
the clock at the moved registers:

::

  flat_timing: ok   func SS: st_sel input max 397.2 ps at u_slice5/st_sel[3], budget 500.0 ps (48 pins)
  flat_timing: ok   func SS: controls input max 549.0 ps at u_slice2/wt_data[2], budget 625.0 ps (280 pins)
  flat_timing: FAIL func SS: clk insertion at most 649.3 ps over 31958 pins (u_station5.slice_st_sel[3]$_DFF_P_/CLK), limit 595 ps
  flat_timing: FAIL func SS: clk skew 173.2 ps, from u_input.station_data[89]$_DFF_P_/CLK to u_station5.slice_st_sel[3]$_DFF_P_/CLK, limit 100 ps
  118 passed, 2 failed

Flat setup read +15.3 ps at SS and hold +12.7 ps at FF. The scan shift,
reset and physical checks passed. The top's sign-off, run without
``--record`` into a folder of its own, ended in SIGNOFF FAIL with 29 checks
passed and clocks failed:

::

  fail slew/func/TT: 254.27 ps (at most 60), u_station1.slice_st_sel[5]$_DFF_P_/CLK; 4 of 5970 pins over
  SIGNOFF FAIL src_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

==========================  ==============  ==============
Figure                      top-47          top-49
==========================  ==============  ==============
``st_sel`` max at SS        572.5 ps        397.2 ps
controls max at SS          571.1 ps        549.0 ps
flat setup at SS            +14.5 ps        +15.3 ps
flat hold at FF             +12.7 ps        +12.7 ps
``clk`` insertion at SS     547.9 ps        649.3 ps
``clk`` skew at SS          72.6 ps         173.2 ps
==========================  ==============  ==============

The second repair: chains along their way (the head)
----------------------------------------------------

A moved register can take its clock from a nearer leaf, but no free
register stands within 88 um of those pins: in a scratch round the three
moved registers all landed on ``clknet_2_0__leaf_clock_tap_north_2_free_net``
and read 297 to 347 ps of clock slew on the estimate. The middle channel
holds no leaf of the register tree.

The head's ECO (``91d703e``) keeps the register and its clock, and spaces the
chain's buffers and inverters evenly along the shortest path round the
slices from the register's output to the pin, as the detour buffering of
the ECO does for slew. In a scratch round on run I's routed database the
three chains were spread over 159.5 to 210.2 um. On the estimate no slice
input was over its budget, no register clock pin was over 54 ps, and setup
and hold read +23.1 ps and +8.0 ps, as in the first form.

Clone L, a clone of ``91d703e`` with a copy of run I's build, started the
head's ``make top-eco`` at 01:07 (6 threads). Its first round placed 12
cells again, routed 564 nets again and ended at 02:04:

::

  eco: slice inputs over their budget at SS after the route: 0 of 916, worst u_slice4/scan_in[1] at 599.7 ps against 650.0 ps
  eco: setup WNS 27.4 ps (was -78.4), hold WNS 5.8 ps (was -7.2)
  eco: pins over the slew, capacitance and fanout limits: 8 0 0 (were 211 0 0)
  eco: register clock pins over 54 ps of slew: 0

These are top-47's first-round figures for setup and hold, with no slice
input over its budget and no register clock pin over the target. The
second round changed 14 cells and 24 nets and ended its route at 02:50 with
setup +27.5 ps, hold +12.7 ps at FF and one slew pin.

Top-50
------

A stop ended the second round's first electrical pass. Clone L's checkout
was lost with it, but its build folder was kept, so clone L was made again
from main at ``0cdc48e``, whose RTL, constraints and flow equal those of
``91d703e``. Its ``make top-final`` found the round's key unchanged and
started again at that pass (03:23). It put 2 buffers on the one pin's net
(``slice_ctl_mask[27]``, 187.7 um round the slices), changed 4 cells and
routed 7 nets again, and the GDS and views followed by 04:13:

::

  eco: setup WNS 27.5 ps (was 27.4), hold WNS 12.7 ps (was 5.8)
  eco: pins over the slew, capacitance and fanout limits: 0 0 0 (were 8 0 0)
  eco: register clock pins over 54 ps of slew: 0
  timing SS: setup_wns_ps 25.4
  timing FF: hold_wns_ps 12.7

Final DEF ``abf248c5e0dfc518``, GDS ``d9d509181b6691c7``. ``make
own-checks`` passed 4 of 4, and flat timing held every port budget group:

::

  flat_timing: ok   func SS: st_sel input max 279.6 ps at u_slice1/st_sel[0], budget 500.0 ps (48 pins)
  flat_timing: ok   func SS: controls input max 496.2 ps at u_slice2/wt_data[2], budget 625.0 ps (280 pins)
  flat_timing: ok   func SS: clk insertion at most 547.9 ps over 31958 pins (u_slice6/u_store.g_pass[3].u_ram.u_macro/clk), limit 595 ps
  flat_timing: ok   func SS: clk skew 72.6 ps, from u_input.station_data[89]$_DFF_P_/CLK to u_slice6/u_store.g_pass[3].u_ram.u_macro/clk, limit 100 ps

``make check-flat-timing-bad`` on the same build caught all five bad
cases, the 50 ps ``st_sel`` budget among them.

``signoff run --record`` passed at both levels:

::

  SIGNOFF PASS src_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS src_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make handoff`` filled the hand-off folder with slice-35 and top-50 (18
files, ``MANIFEST.tsv`` ``198a914a536b74c2``), and its view check passed
510 items. ``signoff run --release``, each level in a run and folder of its
own, then gave SIGNOFF PASS on the slice (29 checks) and the top (30
checks).

==========================  ==============  ==============  ==============
Figure                      top-47          top-49          top-50
==========================  ==============  ==============  ==============
``st_sel`` max at SS        572.5 ps        397.2 ps        279.6 ps
controls max at SS          571.1 ps        549.0 ps        496.2 ps
flat setup at SS            +14.5 ps        +15.3 ps        +14.5 ps
flat hold at FF             +12.7 ps        +12.7 ps        +12.7 ps
``clk`` insertion at SS     547.9 ps        649.3 ps        547.9 ps
``clk`` skew at SS          72.6 ps         173.2 ps        72.6 ps
clock slew at TT            46.0 ps         254.3 ps        46.0 ps
sign-off, top               SIGNOFF PASS    SIGNOFF FAIL    SIGNOFF PASS
==========================  ==============  ==============  ==============

What was not done
-----------------

* Top-50 was built once, from run I's routed database. No clean ``make
  signoff`` of the head has run, so the layout is not a declared release.
* Top-49 was not handed off, and ``make flat-reports`` did not run on it.
* The chains keep their three buffers each, because ``remove_buffers``
  stopped with GRT-0703 inside the incremental global route.
* ``signoff run --release --record`` stopped at once (SIGNOFF ERROR: CI and
  releases compare figures with the record; write it in a run of your own),
  so the two ran apart.
