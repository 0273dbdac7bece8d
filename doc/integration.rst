Slice integration notes
=======================

The slice ``src_slice`` reaches the top as a hardened block. The top places
it eight times and times it by its Liberty views, so what the top may assume
about the slice's clock, ports and scan chains is written here. Every figure
comes from the routed slice with parasitics extracted by OpenROAD from the
final database. The store and deskew macros have typical-only timing views,
so figures that pass through a macro are estimates.

Views
-----

``make slice-final`` routes the slice and writes its views, each Liberty file
in an openroad session of its own. The top reads the LEF and Liberty from
``build/src_slice/abstract``. ``build/src_slice/handoff`` holds all of them:

==========================  ==================================================
File                        Content
==========================  ==================================================
``src_slice.gds``           layout, with the kit's cells merged and the store
                            and deskew macros left as empty cells
``src_slice.lef``           abstract for the top, pins on M4 and M5, supply
                            pins on the M6 straps
``src_slice_SS.lib``,       timing at SS, TT and FF, written from the
``src_slice_TT.lib``,       functional SDC without its drivers
``src_slice_FF.lib``
``src_slice.v``             netlist with the tree, hold buffers, scan chains
                            and fill
``src_slice_SS.spef``,      parasitics, one file a corner (ASAP7 has one set
``src_slice_FF.spef``, ...  of extraction rules, so they are equal)
``src_slice.sdc``           the functional constraints as the routed slice
                            was timed, with propagated clocks
==========================  ==================================================

The Liberty views are written without a driver on ``clk``. A driver there
would be counted into every arc of the view (about 25 ps), and the top would
then see hold at the slice's pins as better than it is.

Clock budget
------------

The clock enters at ``clk`` in the middle of the south edge. Inside the slice
a tree of LVT buffers, estimated and routed on M4 to M6, reaches the
flip-flops in four or five levels. The pipeline flip-flops sit behind the
pipeline clock gate. Each store macro sits behind its own clock gate, placed
beside its clock pin, and each deskew macro behind a buffer of its own. Both
are fed from the tree two levels above the leaves, so that the macro pins
arrive with the flip-flops that drive and take their data rather than on a
separate macro tree.

The budget counts from the slice's clock pin, with an ideal edge there, to
every clock pin inside. Minimum arrivals carry the early derate (0.95) and
maximum arrivals the late one (1.05).

==================  =====  ==========  ==========  ==========  ==========
Clock pins          Pins   SS min      SS max      FF min      FF max
                           (ps)        (ps)        (ps)        (ps)
==================  =====  ==========  ==========  ==========  ==========
flip-flops          3,240  199         267         122         168
store macros        5      242         280         143         169
deskew macros       8      236         272         143         168
==================  =====  ==========  ==========  ==========  ==========

These are the figures of slice-13. The mean arrival at the flip-flops is
229 ps at SS, against the 220 ps that the plan gave the slice, and 141 ps at
FF. The macro pins' mean arrivals are 25 to 32 ps after the flip-flops' at
SS and about 15 ps after at FF, which their hold buffers cover. The figures
stand in ``build/src_slice/clock_budget_SS.txt`` (and TT, FF), which the
views stage writes, for flat timing to hold the slice to.

The top's tree must bring ``clk`` to every slice so that the whole insertion
stays within the specification's limit of 595 ps at SS. With the slice's
largest arrival of 280 ps, the top may spend up to 315 ps to a slice clock
pin. The port budgets below count from the mean arrival at the slice's
flip-flops, so a top register whose clock arrives with them sees the budgets
as written.

Top clock tree
--------------

The top brings ``clk`` from its pin in the middle of the south edge to the
eight slice clock pins through a trunk and an H-tree of BUFx16f, every stage
about 70 um of wire: a root beside the pin, a trunk buffer halfway up the
central column channel, a centre in the middle channel, an arm buffer on
each side, a pair buffer in the middle of each two columns and a column
buffer between the two slice clock pins of each column, which face each
other across the middle channel. All eight slice pins are six buffers from
the clock pin, and their arrivals differ by 5 ps.

The top's own flip-flops are cut into twelve regions (each strip in four,
each margin in two), fed from the two pair buffers through risers in the
outer column channels and feeds along the middle channel. Each region has
one tap for its free flip-flops and one for its clock gates, and the tree
builder makes a local tree below each tap. Every tap is then delayed by a
chain of BUFx4 until its flip-flops' mean arrival meets that of the
slices' flip-flops, the slice pin plus the slice's own mean insertion of
229 ps at SS. The output buffer's gates are cloned, one copy a region.
``reg_clk`` has its own tree of 36 flip-flops from its pin.

The figures below are from the routed top-17 with its extracted parasitics,
the slices' rows adding the slice's clock budget to the arrival at their pin.

==========================  ======  ======  ======  ======  ======
Clock pins                  Pins    SS min  SS max  FF min  FF max
                                    (ps)    (ps)    (ps)    (ps)
==========================  ======  ======  ======  ======  ======
slice clock pins                 8     192     241     123     155
slices' flip-flops          25,920     391     507     245     323
slices' SRAM pins              104     428     521     266     324
top flip-flops on clk        5,876     333     488     211     309
top flip-flops on reg_clk       36      62      76      36      44
==========================  ======  ======  ======  ======  ======

Minimum arrivals carry the early derate and maximum arrivals the late one,
as in the slice's budget. The latest clock pin of the block is a store macro
in a slice, at 521 ps at SS against the specification's limit of 595 ps. The
mean arrival at the top's flip-flops is 426 ps at SS and that at the slices'
flip-flops 445 ps (216 ps to the pin and 229 ps inside), so a top register
that talks to a slice sees the slice's port budgets within 19 ps. Flat
timing of the assembled block (``make check-flat-timing``) reads an
insertion of at most 529.2 ps and a skew of 142.1 ps at SS, against the
limit of 100 ps: the earliest pins are the output buffer's gated entry
registers, the latest the slices' SRAM clock pins.

Port budgets
------------

The port budgets are derived in the slice floorplan document (section Port
budgets) and stand in the slice's sign-off configuration. They are repeated
here as the top must meet them, in ps from the mean clock arrival at the
slice's flip-flops:

==================================  =====  ==================  ===========
Ports                               Dir    Max (ps)            Min (ps)
==================================  =====  ==================  ===========
``det_valid``, ``det_data``         in     610                 20
``out_valid``, ``out_last``,        out    610                 0
``out_data``
``ctl_*``, ``cfg_*``, ``wt_*``,     in     610                 20
``rst_n``
``st_sel``                          in     500                 20
``st_data``, ``st_full``,           out    610                 0
``st_busy``, ``st_short``
``nb_lo_in``, ``nb_hi_in``          in     480                 20
``nb_lo_out``, ``nb_hi_out``        out    480                 -20
``scan_in``                         in     610, shift 5000     20
``scan_out``                        out    610, shift 5000     0
==================================  =====  ==================  ===========

Every input is budgeted as driven by ``BUFx4_ASAP7_75t_R`` and every output
as loaded with 5 fF.

Scan chains
-----------

Every flip-flop is an ``SDFH`` scan flip-flop, with ``SE`` on ``scan_en`` and
the clock gates' test pins on ``scan_en`` too, so the whole slice shifts on
``clk`` with every gate open. The two chains are stitched by location after
placement, chain 0 through the west half of the slice and chain 1 through the
east half:

=====  ===========  ============  ========
Chain  Input        Output        Flops
=====  ===========  ============  ========
0      scan_in[0]   scan_out[0]   1,584
1      scan_in[1]   scan_out[1]   1,656
=====  ===========  ============  ========

``SDFH`` has only the inverted output ``QN``, and each flop's ``SI`` takes the
previous flop's ``QN``, so every stage inverts. A pattern bit shifted in at
``scan_in`` is held true in every odd flop of the chain (counting the first
as flop 1) and inverted in every even one. Both chains hold an even number
of flops, so a bit leaves at ``scan_out`` with the value it had at
``scan_in``. A pattern generator must load and compare through this
inversion. The flop nearest to each scan pin is placed at the end of its
chain, and no chain ends on a register that samples an input port. In shift
mode the clock is 10 ns and the scan ports take half of it, as the shift-mode
constraints give.
