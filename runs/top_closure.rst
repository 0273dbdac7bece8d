Top, setup closure at placement and global route
=================================================

Runs top-4 to top-8 took the top from a placed WNS of -586 ps to -29.6 ps at
SS, against the target of -44 ps, and to +0.8 ps at global route, with no
overflow. Timing is with ideal clocks, 5% derates and 25 ps of setup
uncertainty, on the slice's views written from its placed database, so every
figure here is an estimate until the slice is routed and the top has a clock
tree. Every run used the same slice views (five passes, 133.056 x 105.84 um).

Where we started
----------------

Top-3 failed on three groups of one-cycle paths across the die::

    u_output.ctl_adv$_SDFF_PN0_/QN   u_slice0/ctl_adv                        -648.16
    u_weight.wt_sel[3]$_DFF_P_/QN    u_station7.slice_wt_sel[3]$_DFF_P_/D    -623.67
    u_input.station_valid[15]$_SDFF_PN0_/QN
                                     u_input.station_valid[14]$_SDFF_PN0_/D  -578.02

Placement ran only electrical repair, so the first step was setup repair.

Setup repair in placement (top-4)
---------------------------------

The top now has its own placement script, which runs ``repair_timing
-setup`` after ``repair_design`` and legalizes afterwards. The slice's
placement script is unchanged. Repair itself reported a large gain::

    final |  169 |  276 |  137 |  1 |  10 |  -0.0% | -274.095 | ... | u_input.station_valid\[9\]...

but after legalization the placed WNS was -585.8 ps again, on the same
``wt_sel`` path, and the advance wire to slice 0 had a slew of 1017 ps at a
buffer input. The long wires of
the top go to the slices' inner pins through the channels, and the channels
had no rows. Repair puts its buffers along the wire, which there means over
the slices or in a channel, and legalization moved them back to the strips.
Global route got worse still (-699 ps).

Rows for repair buffers in the channels (top-5)
-----------------------------------------------

The floorplan now cuts every row at the slices and keeps the pieces in the
channels under names ending in ``_channel``, so that they get taps and
supply rails. The placement stage removes them for global placement and the
first legalization, so that the logic still stays in the strips and margins,
and puts them back for repair. The floorplan check still finds only buffers
in the channels. This run also had the new input stations (below). Placed WNS
went to -159 ps, and the worst paths were then the status returns from the
stations (-159 ps) and the output buffer's read multiplexer (-74 ps).

Pipelining (top-6)
------------------

The RTL changes, with their cycle counts in Top of the retry combiner:

* Input stations: two stages. The OR of the 32 valids is registered at its
  root, and the idle gate acts between the stages, so the idle rule at the
  pins is unchanged.
* Control stations: two stages on every outward control, setting and
  weight, so that the wire from the south strip to a slice is split in two.
  The skew limit loop now takes all of the smallest ``SKEW_LIMIT`` (8).
* Advance: one register in each station, and the output buffer grows from
  five to six entries (beats in flight around the loop plus one). Buffering
  alone would not have done: in top-7 the wire from the advance source to
  the station registers of slices 0 and 7, about 540 um with a whole cycle
  and no slice budget, was still at -175 ps at global route before the
  layer assignment below.
* Weight unit: the reads of the passes overlap, so a feedback beat takes 11
  cycles instead of 25, and ``fb_ready`` is low for 13 cycles a beat against
  the interface's 24. The bench had failed that bound at five passes before
  the change.

The first command to the first beat grew from 24 to 25 cycles (limit 40),
and the store read address to the port stayed at 18 (limit 28). The bench
passed all 15 runs. It also showed a fault that the old weight unit had too:
a feedback beat held in the cycle of a replay start was still begun, and its
writes landed after ``wt_revert``. Such a beat is no longer begun.

Placed WNS got worse, to -457.7 ps, although the TNS fell from -12.3 to
-5.2 ns. Timing-driven placement had pulled 15 of the new first-stage input
registers towards the slices, away from their pins::

    det_data[*] -> u_input.pin_data[*]$_DFF_P_/D    -457.7    15 endpoints

Placement of the stations and the return (top-7, top-8)
-------------------------------------------------------

* The status return was split differently: one station stage beside the
  slice, then the OR of ``st_full``, the AND over ``st_busy`` and the choice
  of ``st_data`` ahead of a return register in the sequencer and the weight
  unit. The cycle counts did not change.
* The first input stage and the feedback receiver's registers are fixed
  beside their pins during global placement and released for legalization.
  In top-7 the input registers were only moved back after global placement,
  and 143 of them were missed, because the valid registers take their pins
  through a reset gate and placement had buffered other pins.
* The first stage of every station is moved beside the register that drives
  it before legalization, so the second stage takes the long wire.
* Global route assigns the worst 10% of nets to layers by their resistance.
  On top-7's placed database this alone took the global-route WNS from -255
  to -105 ps.

Top-8's worst placed paths::

    u_station3.st_full$_DFF_P_/QN  u_sequencer.slices_full$_DFF_P_/D       -29.64
    u_reset.u_core_sync.q$_DFF_P_/QN  u_output.write_index[0]$_SDFFE_PN0P_/D  -13.12
    out_ready (input)              u_output.read_index[2]$_SDFFE_PN0P_/D     1.49

and at global route::

    u_station3.st_data[2]$_DFF_P_/QN  u_weight.read_data[2]$_DFF_P_/D        0.81
    u_station2.slice_cfg_disagree[4]$_DFF_P_/QN  u_slice2/cfg_disagree[4]    2.82

Global route had no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             1505121        324554           21.56%             0 /  0 /  0
    M6             1023996        173250           16.92%             0 /  0 /  0
    M7              953333         11283            1.18%             0 /  0 /  0
    Total          8340946       1121865           13.45%             0 /  0 /  0

Results
-------

==========================  =========  =========  =========  =========  =========  =========
Figure                      top-3      top-4      top-5      top-6      top-7      top-8
==========================  =========  =========  =========  =========  =========  =========
placed setup WNS (ps)       -585.8     -585.8     -159.4     -457.7     -207.2     -29.6
placed setup TNS (ps)       -49,100    -39,796    -12,333    -5,205     -2,385     -43
global route WNS (ps)       -648.2     -699.3     -269.4     -469.9     -255.1     +0.8
global route TNS (ps)       -64,069    -60,200    -22,502    -7,895     -6,149     0
global route hold (ps)      13.1       13.1       13.3       12.6       13.3       13.5
overflow                    0          0          0          0          0          0
cells                       17,508     17,477     19,105     21,508     21,236     21,590
cell area (um2)             2,876.2    2,875.4    3,216.9    3,678.4    3,620.3    3,656.8
utilization (%)             69.3       69.3       69.6       69.8       69.8       69.8
==========================  =========  =========  =========  =========  =========  =========

Top-4 and top-5 ran on flow changes that were committed with top-7's
placement script. The floorplan check passed all 11 items on top-8's placed
database, and ``signoff run --early`` on it passed its tap check.

.. image:: ../doc/floorplan_top.png
   :width: 100%

The picture shows the slices in grey, the input stations in blue, the
control stations in green, the output buffer in red, the feedback receiver in
purple, the other units of the south strip in orange and the buffers in grey.
The repair buffers in the channels are the short grey marks between the
slices.

.. image:: ../doc/congestion_top.png
   :width: 100%

What failed or is not checked
-----------------------------

* A register stage on the core reset after its synchronizer, in three copies
  for the west, east and south, was meant for the reset paths into the east
  margin (-105 ps at global route on top-7). It delayed the reset by one
  cycle, and the bench failed on ``out_valid`` and ``fb_ready`` during a core
  reset, so it was taken out. Top-8 still has the reset path into
  ``u_output.write_index`` at -13 ps as placed.
* Hold at FF, the clock tree, detailed routing, extraction and the power
  grid's drop have not been run on the top. The advance and station paths
  were timed against the slice's port budgets, and a slice clock insertion
  that differs from the budget will move them.
* The placed top has 21,590 cells, above the estimate of about 15,000 cells
  for the top.
