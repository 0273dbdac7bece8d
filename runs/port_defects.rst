Four port defects and the layout of the repaired RTL
====================================================

Four defects at the block's ports were reproduced by directed bench steps on
the RTL of release 1.1 and of ``b7fda47``, on every seed. They were mended in
one change of the RTL and constraints (``93a3e22``), and the block is being
laid out again from a clean build of that RTL (run I). The design review
lists them as R28 to R31.

The failing lines
-----------------

Each new step was run on ``b7fda47`` before the change. Steps 15 and 16 of
``handshake`` were seen to fail with the cases of the earlier new steps left
out of a scratch copy of the generator, since step 14 stops the run first.

==============  ==========================================================
Step            First error on ``b7fda47``
==============  ==========================================================
``weights`` 6   ``frame 63 or 64 beat 11: a mix, this beat is of frame 64
                and an earlier one is not``
``handshake``   ``reg_ack 1 while reg_rst_n is low, reset 10000 ps after
14              the request of a read``
``handshake``   ``write 0x00b with the fields 1800 ps after reg_req: read
15              419dad4e, expected 80b35782``
``handshake``   ``read 0x00a after a core reset 1 cycles into the write,
16              reg_ack 20.69 cycles after the fall: got 00000806,
                expected 00000101``
==============  ==========================================================

Causes and repairs
------------------

A replay commanded as the round's last feedback beat was taken
    The sequencer decided on ``WEIGHTS_BUSY``, which the weight unit sets
    one cycle after the beat, and the weight unit saw the start one cycle
    after the sequencer. A start in the beat's cycle let the beat commit
    during the replay; a start one cycle earlier ended the wait, but
    ``WEIGHTS_BUSY`` was set anyway and its commit started a second replay
    with ``AUTO``. The sequencer now also holds a commanded replay on the
    beat with ``FB_WAIT``, and the weight unit does not set ``WEIGHTS_BUSY``
    in a cycle whose start ends the wait.

``reg_ack`` after ``reg_rst_n`` fell
    ``reg_ack`` was gated by the synchronized port reset, two ``reg_clk``
    edges late, while the core side could raise its level just before its
    own reset. The ``reg_rst_n`` pin now gates ``reg_ack`` as well, and the
    functional SDC bounds that path by 5,888.8 ps pin to pin.

Register fields read early
    The access came two core edges after the synchronizer took ``reg_req``,
    about 2 ns after the request, while the fields may settle 5 ns after
    their launching edge. The SDC's 6,777.6 ps bound counted from that edge
    and did not hold the fields against the access. The access now waits six
    more cycles, at the eighth core edge after the first stage took the
    request. The fields' bound is 7,110.4 ps and ``reg_req``'s 5,888.8 ps.
    The command to the first beat went from 25 to 31 cycles (``workload``,
    ``ready``), within the 40 of the interface.

A write wiped by a core reset
    The access was performed and its acknowledge level raised, the core
    reset then cleared the register, and ``reg_ack`` rose afterwards. The
    core now takes the port's synchronized acknowledge back through a
    synchronizer. A core reset that finds the level high and not yet seen
    repeats the write once the reset ends, from a copy of its address and
    data. Writes whose ``reg_ack`` rose before the reset are not repeated
    (R2).

On the repaired RTL every bench run passes (``make bench``, 11 runs), and the
bench also passed at ``PASSES`` = 3 and 4. ``signoff run --only
coverage,mutants`` on the top gave 698 of 698 lines, 274 of 280 branches, and
mutants 30 of 30 and 19 of 20, the same survivor as before. Each of the four
bad cases (``bench-last-beat-bad``, ``bench-port-reset-ack-bad``,
``bench-late-fields-bad``, ``bench-core-reset-write-bad``) undoes one repair
on a copy of the RTL and fails first in its own step.

The saturation run's step 2 reads 60 ``COUNT`` registers while
``out_ready`` holds a replay. A ``COUNT`` read now takes 90 core cycles from
request to request instead of 79, so the fixed hold of 4,500 cycles ended
before the reads and the step failed. The hold is now 120 cycles a read.
The existing bad patches of steps 12 and 13 were moved to the new text of
the register access file, with the same change.

Run I
-----

A clean clone of ``eee604a`` (``build/`` a link of its own, 6 threads a
level) ran ``make signoff``. After the bench merge it was pulled to
``95012fa``, which changed only the bench and records, and restarted at the
route stage.

Slice-35 wrote the same final DEF and GDS as slice-33 of runs G and H
(``e97ff8debce0ad12``, ``f28421a157077902``), on a new machine. Its first
``--record`` sign-off failed in bench, coverage, mutants and gatesim, all on
the top bench's saturation step 2 before the hold above was merged. The
second, with the merged bench, gave SIGNOFF PASS with 28 checks (setup
+26.8 ps at SS, hold +12.8 ps at FF), and its figures are the slice's rows
of ``runs/signoff.csv``.

The top, top-47, placed at -111.3 ps, against -53.0 ps for top-44 with the
old RTL. The worst paths leave the weight unit for the stations' first
stage::

  u_weight.wt_revert$_SDFF_PN0_/QN  u_station7.outward_far[6]$_DFF_P_/D  -111.29
  u_weight.wt_sel[4]$_DFF_P_/QN     u_station7.outward_far[16]$_DFF_P_/D  -67.33
  u_station3.st_full$_DFF_P_/QN     ...                                    -7.62

Global placement put ``wt_revert`` and ``wt_sel[4:3]`` in the east margin
beside the feedback receiver (x = 580 to 597 um), while the rest of the
weight unit sits in the south strip at about x = 280 um. The flow then moves
each station's first stage beside its driver, so the first stages of
stations 0 and 7 were 560 um from it. The clock stage's repair brought the
design to +8.5 ps (hold -3.8 ps before the route's repair), against -2.7 ps
for top-44, so the placement was kept and no flow change was made.

============================  ==========  ==========
Stage                         top-44      top-47
============================  ==========  ==========
placed setup, SS              -53.0 ps    -111.3 ps
placed hold                   +12.7 ps    +12.7 ps
clock stage setup             -2.7 ps     +8.5 ps
cells after the clock stage               26,666
chain 16 (``clk``)            5,885       5,934
chain 17 (``reg_clk``)        36          36
============================  ==========  ==========

Trial p47 tried the obvious fix at placement, on a copy of the floorplan
database: after global placement, each driver of a station's first stage
that lay more than 100 um from the median of its unit's registers went back
there, with the inverter on its output (``wt_revert``, ``wt_sel[4:3]`` and
``wt_we[4]``). It placed at -392.9 ps. The 320 first stages then all sat on
the crowded middle of the south strip, and legalization spread them, so
station 7's copy of ``wt_revert`` ended two long wires away again::

  wire12139/Y (BUFx24_ASAP7_75t_SL)      346.0   475.2
  place7898/Y (BUFx12f_ASAP7_75t_SL)     367.9  1203.8
  u_station7.outward_far[6]$_DFF_P_/D    slack -392.9

The trial was dropped and the flow is unchanged.

The route stage took 1 h 21 min at 6 threads (top-44: 2 h 30 min) and gave
273 nets the double spacing (top-44: 326). Global route after the clock
stage read +3.3 ps. The extracted routed database read -78.4 ps, 32.9 ps
above placed, so the target of routed within 30 ps of placed is met here
only because placement was so poor. The worst path runs from a station's
second stage to its slice, on two long wire stages::

  u_station2.slice_cfg_disagree[1]$_DFF_P_/QN   115.7    624.5
  wire12460/Y (BUFx12f_ASAP7_75t_R)             225.6    894.1
  _23064_/Y (INVx3_ASAP7_75t_SL)                231.1   1159.6
  u_slice2/cfg_disagree[1] (src_slice)          140.1   1299.6   slack -78.4

============================  ==========  ==========
Route stage                   top-44      top-47
============================  ==========  ==========
global route after the tree               +3.3 ps
routed setup, extracted SS    -14.4 ps    -78.4 ps
routed hold                   +28.4 ps    +25.9 ps
nets at double spacing        326         273
route stage, wall             2 h 30 min  1 h 21 min
============================  ==========  ==========

The first ECO round's estimate after its repair read +23.1 ps, with 365
cells new, resized or moved and 569 nets to route again, 11 of them at
double spacing. Extracted after its route it read +27.4 ps, so it gained
4.3 ps over its estimate, though single endpoints lost up to 24.0 ps::

  eco: round 1 route loss 24.0 ps at u_weight.count_value[4]$_DFF_P_/D (78.6 ps on the estimate, 54.6 ps extracted)
  eco: setup WNS 27.4 ps (was -78.4), hold WNS 5.8 ps (was -7.2)
  eco: pins over the slew, capacitance and fanout limits: 12 0 0 (were 211 0 0)

Hold is +5.8 ps at FF on ``out_ready`` into ``u_output.last_moved``, which
the round's repair had taken to +12.6 ps on its estimate with one buffer.
Top-44's first round read +12.3 ps. One register clock pin is over the
54 ps clock slew (``u_input.station_data[106]``, 59.6 ps), which the
second round's clock net repair takes up.

The second round's estimate read +23.3 ps with 21 cells and 36 nets to
route again, and its route took 49 minutes. The largest loss against its
estimate at one endpoint was 7.6 ps (``u_weight.count_value[4]``, 54.6 ps
on the estimate, 46.9 ps extracted), at paths far from the worst. One pin
was left over the slew ceiling, so the first electrical pass ran, in a
session of its own: 4 cells and 7 nets, +27.5 ps on its estimate. The
round ended at 13:44::

  eco: setup WNS 27.5 ps (was 27.4), hold WNS 12.3 ps (was 5.8)
  eco: pins over the slew, capacitance and fanout limits: 0 0 0 (were 12 0 0)
  eco: register clock pins over 54 ps of slew: 1 {clock_slew_0_net16556 {u_input.station_data[106]$_DFF_P_/CLK} 87.467308}

The clock pin got worse in the second round, from 59.6 ps to 87.5 ps. The
round buffers every clock net with a pin over its 54 ps target, with one
buffer at the centre of all the net's loads. The leaf net
``clknet_leaf_32_clock_tap_west_north_free_net`` has six loads beside its
leaf buffer at about (17.3, 160) um and one, ``u_input.station_data[106]``,
at (23.8, 258.4) um. The centre of the loads lies next to the leaf buffer,
so the new buffer (``clock_slew_016591`` at (17.5, 175.5) um) only added a
stage and still drove the 85 um wire to the far flop. The sign-off limit is
60 ps at TT, and this pin is expected to miss it. The repair has to place
its buffer at the pins over the target and drive only those. That changes
the ECO's stage key, so the rounds run again from the routed database.

The final DEF and GDS of this layout are ``65d51ceed52a3993`` and
``29b4bc888aa5f977``. Its views were written, and the top's ``--record``
sign-off had passed 21 checks when the working session ended: lock, size,
design, equiv, structure, bench (15 of 15), coverage, rtl, gatesim (22 of
22), placement, mutants, crossings (8 of 8), lvs, grid, macros, power, drc,
parasitics, electrical, slack (30 of 30) and corners, with ir. Clocks, where
the 87.5 ps pin is expected to fail, sdc, constrained, exceptions and
routing had not reported. The own scripts, the flat reports and
``--release`` did not run on it.

The ECO with the clock buffer at the far pins
---------------------------------------------

Commit ``646b22b`` puts the clock slew buffer at the centre of the register
pins over the target and lets it drive only the loads within 20 um of that
centre. The same clone, pulled to ``4017d2b``, ran ``make signoff`` again.
The slice's ``--record`` sign-off passed again (28 checks), and the ECO ran
from the routed database.

The first round wrote the same figures as before (+27.4 ps, hold +5.8 ps).
The second round buffered 1 of the 7 loads of the leaf net, beside the far
flop::

  eco: clock net clknet_leaf_32_clock_tap_west_north_free_net, 1 of 7 loads, a BUFx16f_ASAP7_75t_L at (23.9, 258.5)

After the round and one electrical pass (4 cells, 7 nets) no register clock
pin was over 54 ps and no pin over a limit, but hold at FF had become a
miss::

  eco: setup WNS 27.5 ps (was 27.4), hold WNS -2.2 ps (was 5.8)
  eco: pins over the slew, capacitance and fanout limits: 0 0 0 (were 12 0 0)
  eco: register clock pins over 54 ps of slew: 0

The new buffer clocks ``u_input.station_data[106]`` at 348.7 ps at FF,
against 324.2 ps for its neighbour ``station_data[109]``, and the flop's
input comes from ``pin_data[106]`` through two cells (arrival 325.1 ps,
required 327.3 ps). The round's hold repair had read +12.3 ps on its
estimate. The estimate is the extracted SPEF with the new nets' placement
estimates merged in (spef_merge.py), and the leaf net kept its extracted
block. That block still named the far flop's clock pin and did not name the
new buffer's input, so the timer warned that the flop was not connected to
the net (STA-1651) and had no wire from the leaf driver to the buffer. The
85 um wire that now feeds the buffer's large input was left out, so the
repair read the far flop's clock too early and added no delay on its input.
This reading comes from the round's log and the merged SPEF; the estimate's
arrival at that flop was not reported.

The top's ``--record`` sign-off of this layout (final DEF
``00641bc2d6b66a8f``, GDS ``df30afd7fd13e358``) failed in slack alone::

  FAIL  slack        28 of 30 items passed
        fail hold/func/FF: -0.002155 ns (at least 0), u_input.pin_data[106]$_DFF_P_/QN to u_input.station_data[106]$_DFF_P_/D; 1 of 12920 endpoints miss
        fail hold/shift/FF: -0.002155 ns (at least 0), u_input.pin_data[106]$_DFF_P_/QN to u_input.station_data[106]$_DFF_P_/D; 1 of 12911 endpoints miss

Every other check of the top passed (28 checks), clocks among them
(10 of 10), so the clock pin repair works. The own scripts ran beside it on
the same layout. Scan shift (18 chains, chain 16 with 5,934 flops and
chain 17 with 36), reset-x and the physical targets passed. Flat timing
failed on the same hold path and nothing else:

=================  ===========  ===========  ===========  ===========
Flat timing        setup SS     hold SS      setup FF     hold FF
=================  ===========  ===========  ===========  ===========
functional         +14.6 ps     +32.3 ps     +131.0 ps    -2.2 ps
shift              +4,269.0 ps  +32.3 ps     +4,573.2 ps  -2.2 ps
=================  ===========  ===========  ===========  ===========

Its clock figures at SS were an insertion of at most 547.9 ps and a skew
of 72.6 ps, and every slice placement lay within 14.4 ps of the slice's
clock budget (8.2 ps at FF).

Commit ``4e982e8`` mends the cause and adds a guard. Every net whose pins a
pass changed now takes its placement estimate in place of its extracted
block, and a hold miss left after the last round starts a further pass, in a
session of its own like the electrical passes, which repairs hold as well.
The merge is in the ECO's stage key now, which it was not before. On the
round-1 SPEF of this layout the merge replaced the leaf net's block with an
estimate that names ``clock_slew_016591:A``. The first round of the new code
replaced 191 extracted blocks and wrote 364 cells and 565 nets (the old code
365 and 569), at the same +23.1 ps on its estimate.


The ECO with the changed nets on their estimate
-----------------------------------------------

A new clone of ``4e982e8`` (clone J) took a copy of run I's build folder.
The stage keys name their files by relative path, so ``make signoff`` there
found every stage up to the route unchanged and ran the ECO from top-47's
routed database. At 6 threads the first round took 53 minutes, the second
46 and its electrical pass 42.

The first round timed 191 nets on their estimate in place of their
extraction. It wrote almost the same change as before (364 cells and 565
nets against 365 and 569) with the same result, +27.4 ps and hold +5.8 ps,
and left 10 pins over the slew ceiling and no register clock pin over
54 ps. The far flop's clock pin stayed under the target in this route, so
the second round added no clock buffer. After its route hold read
+12.7 ps, and one pass for the last slew pin ended the ECO::

  eco: setup WNS 27.5 ps (was 27.4), hold WNS 12.7 ps (was 5.8)
  eco: pins over the slew, capacitance and fanout limits: 0 0 0 (were 10 0 0)
  eco: register clock pins over 54 ps of slew: 0

==========================  ============  ============
Figure                      ECO of        ECO of
                            ``646b22b``   ``4e982e8``
==========================  ============  ============
setup at SS, ECO            +27.5 ps      +27.5 ps
hold at FF, ECO             -2.2 ps       +12.7 ps
setup at SS, views stage    +25.4 ps      +25.4 ps
hold at SS, TT, views       +32.3, +13.1  +34.2, +21.3
pins over a limit           0             0
register clock pins over    0             0
54 ps
final DEF                   00641bc2...   ea5cb9fe...
final GDS                   df30afd7...   4597d3ac...
==========================  ============  ============

The views stage times with the input drivers of the SDC, so its setup
differs from the ECO's figure. The hold guard of ``4e982e8`` did not fire
in this run, since the round ended with hold above zero.

The top's ``--record`` sign-off of this layout gave SIGNOFF PASS with 29
checks (setup +25.4 ps at SS, hold +12.7 ps at FF, slack 30 of 30, clocks
16 of 16, drc, lvs and ir among them); its figures are the top's rows of
``runs/signoff.csv``. The own scripts ran beside it and passed (4 of 4),
so ``make signoff`` ended with 0 of 4 steps failed. ``--release`` has not
run.
