Top-19: closure run on slice-13
================================

Top-19 takes the top through every stage again on slice-13's views, with the
fixes for the misses that top-17 left: the read side of the output buffer,
the power grid, the clock balancing, and an ECO in two rounds with electrical
repair. Its stages were run one by one with the flow's scripts in a folder
of their own (``TOP_BUILD_DIR``), because the scripts were committed while
the run went on. The scripts that each stage ran are those of commit
``1a81443``, except the placement, which ran the script of ``ca714f8``
(the same as today's), and the second ECO round, which ran ``eco.tcl`` as
the single round of ``4fe63c2`` on the first round's result. The final
database was then copied into the top's build folder for sign-off.

Stages
------

Figures at SS from each stage's own report (placement parasitics up to the
clock stage, global routes, then extracted parasitics with both corners
loaded in the ECO and one corner a session in the views).

==========================  ===========  ==========  =========  ==========
Stage                       Setup WNS    TNS (ps)    Hold WNS   Slew pins
                            (ps)                     (ps)       over, SS
==========================  ===========  ==========  =========  ==========
placed                      -3.1         -6.0        +12.7      7
clock tree and repair       +11.4        0           +12.7
global route                -13.0        -87.2
after the repair on it      -306.5       -7,422.8
routed again globally       -54.1        -3,082.4
routed, extracted           -50.3        -163.3      +6.6       260 (both)
ECO round 1                 -2.0         -2.0        +6.6       97
ECO round 2                 +10.2        0           +6.6       87
views SS, TT, FF            +10.2,       0           +35.3,     87, 50, 46
                            +103.7,                  +17.5,
                            +132.5                   +6.6
==========================  ===========  ==========  =========  ==========

The clock stage added 3,676 hold buffers (268.0 um2, 6.3% of the cell
area, against 7.1% in top-17) and estimated the flat skew at 87.8 ps. The
detailed router ended without markers in the route stage and in both ECO
rounds. The top has 21,336 cells placed and 25,986 after the clock stage.

Setup: the read pointer
-----------------------

The RTL of commit ``b6d9005`` keeps the output buffer's read pointer as two
one-hot copies, one a row, in place of one binary pointer. Placed with the
flow's placement script, top-19 read -3.1 ps (top-17: -36.9 ps on the
pointer), and no path from a pointer copy was among the worst after
routing. The review of the change is in the design review document (R20 to
R27).

A placement with wires buffered at 100 um and 30% slew and capacitance
margins, made first, read -89.9 ps::

    u_output.ctl_adv -> u_station7.slice_ctl_adv: wire11923 (BUFx16f) 376.8 ps,
    one 340 um wire from the middle channel into the north strip

The extra buffers were taken out again by setup repair, which left that
advance wire in one stage. The placement script was put back to the
resizer's own wire length (commit ``ca714f8``).

Setup: the repair on the global routes
--------------------------------------

The repair on the global routes resized seven cells and the incremental
routing that followed moved the core reset's buffer tree onto slow wires::

    place7720/Y (BUFx2) 109.5 ps, wire11648/Y 320.2 ps (129 um up the column channel)
    u_reset.u_core_sync.q -> u_output.g_bank[1].write_index[0]: -198.5 ps extracted

That first route attempt was dropped. The route stage now routes the whole
block globally once more after the repair, with the worst tenth of the nets
again on their layers by resistance (commit ``fc27653``). The second attempt
read -54.1 ps on the global routes and -50.3 ps extracted, on seven
endpoints (the collapse threshold into three stations, and the weight
unit's slice index). The two ECO rounds closed them.

Electrical repair in two ECO rounds
-----------------------------------

Each ECO round repairs slew and capacitance on the pins over Liberty's
limits (no margin, BUFx2 and BUFx3 left out), then hold at FF and setup at
SS by sizing, and routes only what changed. The first round buffered the
long wires on the placement estimate, and its setup repair saw the new nets
as ideal wires, so the second round repairs again on their extracted
parasitics (``make top-eco`` now runs both, commit ``1a81443``).

================  ==========  ==========  ==========
Slew pins over    top-17      top-19      top-19
                              round 1     round 2
================  ==========  ==========  ==========
SS                201         97          87
TT                57          54          50
FF                45          50          46
================  ==========  ==========  ==========

The pins left are of three kinds: 27 inputs of the ECO's own wire buffers,
whose wires from a slice pin still run tens of um; the status outputs of
the slices into the stations (``st_data``, ``st_busy``, ``st_full``), which
the slice drives with a cell sized for the 5 fF of its budget (worst
``u_station1.st_busy`` D at 616 ps); and the test enables of the output
buffer's clock gates (``SE``). Capacitance and fanout pass.

A third attempt on top-19's final database put a BUFx6f 2.5 um beside every
slice output pin whose loads lie more than 40 um away (517 pins, the data
buses included) and made the two port buffers into slice pins BUFx12f, in a
trial copy of the ECO stage. It routed without markers but ended worse:
100 pins over the slew limit and setup -26.7 ps. The wires beyond the new
buffers stay slow (``u_station2.st_data`` still over), so the status nets
need repeaters along their routes or upper layers, not a stronger start.
The trial was not kept.

Sign-off
--------

The first whole ``signoff run`` of top-19 ended in SIGNOFF FAIL only because
the pending rows of slack and drop no longer had anything to hold. With the
rows removed, the second run, with ``--record``, read::

    SIGNOFF OPEN src_top (not signed off): 28 passed; open: electrical; not applicable:
      frozen, antenna, rebuilt, faults, record

==========================  ==============  ==============
Figure                      top-17          top-19
==========================  ==============  ==============
setup slack, SS             -12.2 ps        +10.2 ps
hold slack, FF              +5.2 ps         +6.6 ps
static drop, VDD / VSS      10.39 / 10.64%  1.085 / 1.071%
slew pins over, SS          201             87
DRC, LVS                    pass            pass
synthesized cells           19,654          16,898
placed cells (sign-off)     29,937          26,096
cell area                   4,666.2 um2     4,242.3 um2
power at the workload       356.0 mW        355.6 mW
wire length                 699,301 um      675,123 um
==========================  ==============  ==============

Flat timing of the assembled block (``make own-checks`` in one run) read a
clock skew of 70.3 ps against 142.1 ps, insertion 532.1 ps, and functional
setup -65.9 ps at SS on one endpoint, the ``scan_in[11]`` path into slice 5
(the own scripts document, section Last results).

What failed or was not run
--------------------------

* The second ECO round's stage ended with an error after it had written its
  database, netlist, DEF, SPEF and metrics (``invalid command name
  "itance"`` at the script's last lines), because ``eco.tcl`` was edited for
  the two-round version while that round was reading it. The files it wrote
  are complete and were used. OpenROAD reads a script as it runs it, so a
  script must not be edited under a running stage.
* The whole flow was not run by make in one go for top-19. The stage keys
  in the top's build folder are those of an earlier placement, and a
  ``make top-final`` would rebuild every stage.
