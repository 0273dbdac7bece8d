Pass count trial
================

The pass count moves the slice's size more than anything else. The
specification plans four passes and accepts three to five after trial
synthesis, at one store macro a pass. We chose the count that brings eight
slices and the top, as placed, nearest to the block's estimate of 175,000
cells.

Each count was synthesized and placed with the slice flow, with ``PASSES`` set
in the package and the slice outline derived for that netlist at 54% start
utilization (standard cells, taps and macros over the core). The core height
stays at 103.68 um, which the two stacked stores at each side edge set, and
only the width follows the area. Three and five passes ran in separate
checkouts, four threads each, on the same RTL and scripts as the main build.
Runs slice-4 and slice-5 had ``PASSES`` set to 3 and 5 on top of the
floorplan commit in their row, with the die width changed to suit. Four
passes is run slice-3.

Results
-------

Every run reached detailed placement with its checks passed, timed at SS with
ideal clocks, 5% derates and 25 ps of setup uncertainty.

==============================  =========  =========  =========
Figure                          3 passes   4 passes   5 passes
==============================  =========  =========  =========
run                             slice-4    slice-3    slice-5
die width (um)                  92.016     111.888    133.056
core area (um2)                 9,361.1    11,421.4   13,616.1
cells at synthesis              13,595     16,679     20,371
cells as placed                 13,374     16,365     19,953
flip-flops                      2,482      2,821      3,240
cell area as placed (um2)       1,969.7    2,368.5    2,844.0
macro area (um2)                3,043.0    3,745.3    4,447.5
utilization as placed (%)       54.0       53.9       53.9
setup WNS (ps)                  +75.7      +57.0      +46.6
hold WNS (ps)                   31.7       27.3       31.8
==============================  =========  =========  =========

Cells count standard cells only, after the scan swap, without taps and
macros. Each pass adds about 3,300 placed cells to a slice. At synthesis
the combiner takes about 2,600 of them, the disagreement counters about 560
and the weights about 230.

The worst paths are the same kind at every count, a status or bus output
from its register beside the pin::

    3 passes  u_capture.busy$_SDFF_PP0_/QN  st_busy (output)  75.72
    5 passes  u_capture.busy$_SDFF_PP0_/QN  st_busy (output)  46.60
    5 passes  wt_commit (input)  u_weights.commit$_SDFF_PP0_/D  125.18

Block estimate
--------------

The top as last placed, on four passes, has 16,747 cells. Its own logic
changes little with the pass count (the sequencer's pass mask and the
registers), so we take the same figure for every count.

=========================  =========  =========  =========
Figure                     3 passes   4 passes   5 passes
=========================  =========  =========  =========
8 slices, as placed        106,992    130,920    159,624
top, as placed             16,747     16,747     16,747
block                      123,739    147,667    176,371
against 175,000            -51,261    -27,333    +1,371
SRAMs (8 x (4 + passes))   56         64         72
=========================  =========  =========  =========

With the top's trial synthesis of 8,190 cells in place of its placement, five
passes still comes nearest (167,814 cells, 7,186 short), and four passes
falls 35,890 short.

Choice
------

We set ``PASSES`` to 5. It is 1,371 cells over the estimate, against 27,333
under for four. The slice outline becomes 133.056 x 105.84 um, and the fifth
store stands at the inner edge in R270, pins up towards the datapath.

Note that five passes means 72 SRAMs in the block, eight over the 64 of the
requirements. The requirements accept it at one store macro a pass, but the
top's outline, its IR-drop budget (1.5 mW for each store macro) and its clock
tree must take nine macros a slice instead of eight. Each slice is also
21.168 um wider, so a row of four grows by about 85 um.

Five passes in the main build
-----------------------------

Run slice-6 is the main build after the change, through synthesis, placement
and the timing views at SS, TT and FF. It gave the same figures as slice-5.
``make ci-slice-flow`` passed, and its early sign-off gave SIGNOFF PARTIAL
with nothing failed (lock, placement, constrained, exceptions, sdc). The
floorplan targets check passed on the placed slice::

    check_floorplan: ok   9 macros face the datapath
    check_floorplan: src_slice, 9 passed, 0 failed

The supply check found both nets whole with the turned store joined through
M6. To see that the macro check still judges the turned store, we placed it
in R90 once, pins down towards the die edge, and the floorplan stopped::

    check: the pins of u_store.g_pass\[4\].u_ram.u_macro face no standard-cell rows

Not checked
-----------

The top's cell count at five passes was not measured, since the top flow was
not rerun here. Its floorplan takes the slice outline from the slice's
settings and views, so its next run places the wider slice. Hold was read at
SS only, before the clock tree. The macros are timed with their typical view
and the 10% derate, so their paths are estimates. Nothing was routed, so overflow and DRC are unknown, and the pin
access of the turned store was not tried by a router.
