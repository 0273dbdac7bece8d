Top, clock tree and routing
===========================

Runs top-9 to top-14 built the top's clock tree, stitched its scan chains and
routed it. The tree is the plan's: the clock pin in the middle of the south
edge, a trunk up the central column channel, and an H-tree in the middle
channel to the eight slice clock pins. What had to be found was how the top's
own 5,891 flip-flops hang on it. Top-9 to top-12 ran on the slice's views
written from its placed database, whose clock pin has 461 fF and whose
registers are timed at the pin. Top-13 and top-14 ran on the routed slice's
views and its clock budget (228.1 ps mean insertion at SS), and top-14 is the
one routed.
Figures are at SS with 5% derates unless marked FF, from placement
parasitics at the clock stage.

The stock tree over the ring (top-9)
------------------------------------

The first try took the slices off the clock net, let the tree builder make
its own tree from the pin over every register and clock gate, and added the
trunk and H-tree beside it. The tree builder split the sinks into a macro
tree for the 13 clock gates (it cloned the six entry gates of the output
buffer) and a register tree, and padded the register side to meet the gates::

    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0099]  Sinks 2264
    [INFO CTS-0101]  Average sink wire length 427.98 um
    [INFO CTS-0102]  Path depth 10 - 11

The top's registers lie in a ring of margins and strips around the slice
array, and the tree's H split that ring badly. A branch buffer in the column
channel at x = 436 um drove a leaf at x = 3 um, 430 um away, and the
registers' arrivals spread from 568 to 1209 ps. The clock gates were clocked
about 450 ps before the registers that drive their enables::

    u_output.g_entry[1].u_gate.u_icg/ENA   -1134.6   (tree stage)

The run was stopped in repair.

Regional trees (top-10 to top-12)
---------------------------------

The registers are now cut into regions, each fed from the H-tree through the
channel beside it, and the tree builder builds only the regions' trees
(``clock_tree_synthesis -clk_nets``), so the trunk and H-tree stay as they
were built. Every region has one tap for its free registers and one for its
clock gates. A gate whose registers lie in several regions is cloned, one
copy a region beside its registers. Each tap then gets a chain of BUFx4
(about 28 ps each) until its registers' mean arrival meets the slices'
registers, that is, the slice clock pin plus the slice's own insertion.

Top-10 had six regions (the west and east margins, each strip in two
halves). The groups met within 24 ps, but the hold repair took 9,512 cells
and 693.4 um2, 15.2% of the cell area, against the limit of 10%. Most of them
sat on the scan chain::

    hold buffers by load: si 3281, chained behind another hold buffer 4355,
                          d 614, slice pins 213, other 1049

The chain was stitched by location before the tree, so a hop often joined
two regions' or two gates' trees and carried their skew into hold. The clock
stage now stitches the core chain again once the tree stands, grouped by
the leaf net of each flop's clock pin, with both ends kept beside the scan
pins. In top-11 this halved the hold repair (4,779 cells, 348.4 um2, 8.3%),
but 74 ps of hold remained at FF on flops in the south-west corner. Their
leaf was 185 um from its parent, because the tree of half the south strip
reached round the corner::

    clkbuf_3_4_0_clock_tap_south_west_free_net  (188.4, 8.4) um
    clkbuf_leaf_56_clock_tap_south_west_free_net  (3.2, 2.4) um

Top-12 cut the ring into twelve regions of about 140 um (each strip in four
and each margin in two), with every register given to the nearest tap. Hold
then closed to -11 ps within the repair margin, and the spread of the top's
registers fell from 116 to 76 ps at SS.

Routed slice views (top-13, top-14)
-----------------------------------

The slice's routed views came in while top-12 ran. Their Liberty changed
but the LEF did not, so the floorplan database came out the same and the
placement did not rerun. The placement stage now hashes the slice's Liberty
too, and top-13 was placed again on the new views. Its placed WNS with ideal
clocks was -169.5 ps, because the slice's arcs now carry its 228 ps of
insertion, which the tree then balances.

Two smaller changes went in with it. The slices are delayed only if a
register group is more than 40 ps later than them, since every ps there also
lands on the slice's SRAM pins, the latest pins of the block (287 ps inside
the slice). And ``scan_mode``, which case analysis hides from electrical
repair, is freed for ``repair_design`` alone, after its pin drove the reset
bypass gates with a 440 ps slew in top-12.

The slice's views were written once more while top-13 ran, with the same
budget, and top-14 is the same flow placed again on them. Its clock figures
at the clock stage, in ps:

==========================  ======  ======  ======  ======
Pins                        SS min  SS max  FF min  FF max
==========================  ======  ======  ======  ======
slice clock pins (8)        277.4   282.5   159.2   163.2
top flops on clk (5,855)    497.7   559.2   275.6   315.5
top flops on reg_clk (36)   83.0    85.3    40.7    42.2
==========================  ======  ======  ======  ======

With the slice's budget (flops 200.3 to 272.9 ps and SRAM pins up to 287.0 ps
at SS), the slices' flops lie at 478 to 555 ps and their SRAM pins at up to
570 ps, so every flop and SRAM pin of the block is within 478 to 570 ps at SS,
a skew of 92 ps through the hierarchy. The trunk and H-tree take 280 ps of
that to the slice pins, against the 308 ps that the slice's budget leaves.

Results
-------

At the clock stage, with placement parasitics:

==========================  =========  =========  =========  =========  =========  =========
Figure                      top-9      top-10     top-11     top-12     top-13     top-14
==========================  =========  =========  =========  =========  =========  =========
slice views                 placed     placed     placed     placed     routed     routed
regions                     none       6          6          12         12         12
chain restitched by leaf    no         no         yes        yes        yes        yes
setup WNS (ps)              -543.9     -134.0     -134.0     -139.9     -131.5     -134.0
setup TNS (ps)              -18,293    -1,317     -1,321     -1,389     -1,564     -2,039
hold WNS at FF (ps)         -586.2     -74.1      -74.1      -11.1      +14.4      +11.5
hold buffers (cells)                   9,512      4,779      4,507      4,070      4,200
hold buffers (% of area)               15.2       8.3        7.7        7.0        7.2
top flops, SS (ps)          568-1209   665-781    665-781    671-746    493-564    498-559
cells                       22,554     32,066     27,336     27,305     26,694     26,819
cell area (um2)             3,847.1    4,558.7    4,214.1    4,284.4    4,229.7    4,242.1
==========================  =========  =========  =========  =========  =========  =========

Top-9 stopped before repair, so its figures are from the built tree. The
scripts of top-9 to top-12 were committed only in the form of top-13.

Routing (top-14)
----------------

Global route after the tree had no overflow, and read WNS -66.6 ps, TNS
-690 ps and hold +33.9 ps at SS. Detailed routing ended without a marker
after 28 minutes on six threads::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:31:43, elapsed time = 00:28:15

The first try then stopped in the fill, because the fill list had only RVT
fillers and every Vt has its own implant::

    [ERROR DPL-0050] No fillers found for LVTN.

The routed database was lost with it, since it was written after the fill.
The stage now writes it as soon as the router ends, and fills with every
Vt's fillers.

The second try wrote the final database, GDS (with the slice's own GDS
merged) and the views. Routed timing with the extracted parasitics, one
openroad session a corner:

==========================  =========  =========  =========
Figure                      SS         TT         FF
==========================  =========  =========  =========
setup WNS (ps)              -205.2                +118.0
setup TNS (ps)              -3,736.6              0
hold WNS (ps)               +16.1      +6.3       -1.3
router markers              0
overflow at global route    0
cells without fill          26,819
==========================  =========  =========  =========

Setup at SS fails on the enables of the output buffer's entry gates, which
come from slice 0's ``out_valid``::

    u_slice0  u_output.g_entry[3].u_gate.u_icg_east_south/ENA  -205.2
    u_slice0  u_output.g_entry[3].u_gate.u_icg_south_2/ENA     -196.9
    u_slice0  u_output.g_entry[2].u_gate.u_icg_south_2/ENA     -187.2

Slice 0 sits in the north-west corner, and the copies of the entry gates
that clock the south row's entries stand in the south strip at the east end,
so the enable crosses the die in one cycle, against a gate clocked about
100 ps before its registers. Before the gates were cloned the enable went
to one gate in the north strip, and the gate's tree crossed the die instead.
Either way the path needs a register stage, or the south row's entries
enabled from a south slice's ``out_valid`` (the slices run in lockstep), in
the RTL. The scan outputs of the slices in functional mode failed by up to
131 ps at the clock stage, with the slice's 389 ps from clock to
``scan_out`` and about 300 um to the scan pins against a half-period budget.

What failed or is not checked
-----------------------------

* Setup at SS after routing (-205 ps) on the entry gate enables above, and
  one hold endpoint at FF (-1.3 ps).
* The slice flow was started by mistake from the top's GDS stage, whose
  rule listed the slice's GDS as a prerequisite. It rewrote the slice's
  floorplan database and keys before it was stopped in placement. The
  slice's routed database, GDS and views were not touched. The top's rules
  now only read the slice's files.
* Flat timing of the routed top with the routed slices has not been run, so
  the skew through the hierarchy without the derates is not measured.
