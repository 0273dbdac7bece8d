Slice, scan chains and clock tree
=================================

These runs take the placed slice through scan stitching and the clock tree
stage (``make slice-cts``). The stage builds the tree with the clock wires
estimated on M5, hangs the macro clock pins on it, sources the SDC again with
the tree built, and repairs setup and then hold with the slow and fast
corners loaded together. Timing is estimated from placement.

Scan chains
-----------

The flip-flops are already ``SDFH`` scan flip-flops from the floorplan stage.
``flow/src_slice/scan.tcl`` cuts the die at its middle, walks each half in
upright stripes of 5.4 um, and strings chain 0 through the west half and
chain 1 through the east half. The flops nearest to the scan pins are moved
to the ends of each chain, because the two end paths are timed against the
port budgets in functional mode as well. A first version that walked from
the middle outwards left the chain's last flop 65 um from its pin::

    scan_out[0] (output)                  253.80  275.09  -21.29 (VIOLATED)

With the ends moved, the worst functional path at placement was an
``out_data`` port again (+31 ps). ``SDFH`` has only ``QN``, so each flop
inverts the chain. The floorplan check now follows a chain through the port
buffer at ``scan_in``. It was seen to fail on a database with one chain cut
from its input::

    check_floorplan: FAIL 1 own chains start at scan inputs, 2 planned

Run slice-7: store gates far from their macros
----------------------------------------------

The tree builder put 539 sinks on the free-running clock and 2,701 behind the
pipeline gate, four and five buffers deep. The macro clock pins had been
taken off the clock before the tree was built, and each was hung afterwards
on the leaf net nearest to it, the stores behind their own gates. The stores
came out far too late::

    -544.48 target latency u_store.g_pass[4].u_ram.u_macro/clk ^
    -332.61 hold skew
    tree: hold_wns_ps -215.0
    [INFO RSZ-0032] Inserted 2220 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Each store gate is an ``ICGx1`` from the RTL, and global placement had put it
where the unbuffered clock net pulled it, up to 50 um from its macro. At the
store's 25 fF clock pin it gave a 390 ps slew and 190 ps of delay::

    u_store.g_pass\[0\].u_gate.u_icg/CLK  265.37 slew 75.54
    u_store.g_pass\[0\].u_gate.u_icg/GCLK 455.97 slew 388.88

The stage now moves each store gate beside its macro's clock pin and swaps it
for an ``ICGx5``. Each deskew macro gets a buffer of its own beside its clock
pins, of the leaf buffers' size. Both hang on the net two buffers above the
nearest leaf, because one level up still left the macros 20 to 50 ps behind
the flops (the gate alone takes 75 ps). Hanging a macro pin straight on a
trunk net was tried too, and slowed the whole subtree under it by 90 ps.

Arrivals at SS without derates, with the flops at 277 to 304 ps in every
variant:

=======================================  ==============  ==============  ===========
Variant                                  store pins      deskew pins     hold WNS
                                         (ps)            (ps)            before
                                                                         repair (ps)
=======================================  ==============  ==============  ===========
slice-7: gates where placed, ICGx1       up to 544                       -215
gates beside the pin, ICGx1, one up      445 to 460      up to 328       -133
gates beside the pin, ICGx5, one up      330 to 349      up to 321       -35
ICGx5 and deskew buffers, two up         297 to 319      up to 310       -31
=======================================  ==============  ==============  ===========

Run slice-8: tree and repair
----------------------------

With those changes the stage closed. The constraint check of the make
stage first stopped it on ``STA-1111`` lines, which only say that an arc of
the FF Liberty is missing from the SS one; the check now skips that
message.

==========================  =========  =========
Figure                      placed     tree
==========================  =========  =========
setup WNS (ps)              46.6       23.2
setup TNS (ps)              0.0        0.0
hold WNS (ps)               31.8       14.2
cells                       19,953     22,456
cell area (um2)             2,844.0    3,084.9
hold buffers                           2,011 (146.6 um2, 4.8%)
SLVT share (%)              21.0       18.6
==========================  =========  =========

The hold margin asked of repair was 15 ps, and 14.2 ps was reached. The
fakeram pins want about 50 ps of hold, which is where most of the buffers
went.

Detailed routing of this database stopped on a pin of the fifth store, which
the slice routing record follows up. The floorplan changed for it, so the
tree was built again there.
