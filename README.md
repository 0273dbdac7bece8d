# Geyserite-SRC

Geyserite-SRC is the soft-decision retry combiner and erasure locator of a
32-track tape drive read channel, in ASAP7 at 1.125 GHz (888.8 ps). When a
segment fails to decode, firmware rereads it and the block keeps up to five
passes of soft values. It deskews the tracks, flags defect regions where the
passes disagree or the amplitude collapses, and sends the LDPC decoder one
combined 7-bit LLR and one erasure flag per bit. The decoder returns per-track
counts of flipped bits, and the block reweights the passes and replays them
without moving tape.

The block is eight copies of the hardened slice `src_slice` (four tracks, five
store and four deskew SRAMs each) in the top `src_top`, which holds the
register port, the pass sequencer, the weight unit and the bus stations.

![Routed top (top-47, after the ECO of 4e982e8): eight slices in two rows, the top's cells coloured by unit, the supply straps and the M9 supply pins](doc/layout_top.png)

## State of the head

The head of main holds the RTL of commit `93a3e22`, signed off at both
levels on top-47 and slice-35 (run I and clone J). That commit mended four defects at the ports, each reproduced by a directed
bench step that fails before the change and passes after it (design review
R28 to R31, [runs/port_defects.rst](runs/port_defects.rst)):

| Defect | Repair | Bench step |
|---|---|---|
| a `REPLAY` meeting the round's last feedback beat switched weights in mid-frame, or started a second replay with `AUTO` | the sequencer holds the command on the last beat too, and the weight unit leaves `WEIGHTS_BUSY` clear when the start ends the wait | `weights` 6 |
| `reg_ack` rose two `reg_clk` edges into a `reg_rst_n` reset | `reg_ack` is gated by the `reg_rst_n` pin as well | `handshake` 14 |
| `reg_we`, `reg_addr` and `reg_wdata` were read about 2 ns after the request, inside their 5 ns budget | the access waits for the eighth core edge after the request's first synchronizer stage; the SDC bounds the fields by 7,110.4 ps | `handshake` 15 |
| a write performed just before a core reset was wiped and then acknowledged | the write is repeated after the reset when its acknowledge had not reached the port | `handshake` 16 |

Run I, a clean build of the head, laid the block out again. Its slice
(slice-35) equals slice-33 and signs off (`--record`, SIGNOFF PASS, 28
checks). Its top (top-47) placed at -111.3 ps, reached +8.5 ps after the
clock stage and routed at -78.4 ps extracted. Its ECO, run with the clock
slew repair of `646b22b`, left no pin over a limit and no register clock
pin over 54 ps, at +27.5 ps setup at SS, but hold at FF missed by 2.2 ps
on one flop (`u_input.station_data[106]`) behind the new clock buffer. The
top's `--record` sign-off of that layout failed in slack alone, on that
hold path in both modes ([runs/port_defects.rst](runs/port_defects.rst),
section The ECO with the clock buffer at the far pins). The round had timed
the split clock net on its stale extraction. Commit `4e982e8` gives such
nets their placement estimate and adds a hold pass after the last round.
With it, the ECO from run I's routed database (clone J) ended at +27.5 ps
setup at SS and +12.7 ps hold at FF, with no pin over a limit and no
register clock pin over 54 ps (final DEF `ea5cb9fe4987af8e`, GDS
`4597d3acb1739cd9`; same record, section The ECO with the changed nets on
their estimate). Its views are written, and its top `--record` sign-off
gave SIGNOFF PASS (29 checks, +25.4 ps setup at SS, +12.7 ps hold at FF).
The flow is that of the release 1.2 candidate (the double-spacing rule, the
ECO settings and the electrical passes in sessions of their own,
[runs/release12.rst](runs/release12.rst)), whose runs G and H on the old
RTL were stopped in their last ECO pass.

## Release 1.1

Release 1.1 is declared on commit `0051163`. Its RTL predates the four
repairs above. Its layout is slice-27 and top-35, built by `make signoff`
in two clean clones of that commit run side by side (runs C and D,
[runs/release11.rst](runs/release11.rst)), and a third clean build on a new
machine (run E) wrote the same final DEF, GDS, netlist and SPEF at both
levels.

| Level | DEF (sha256, first 16) | GDS (sha256, first 16) |
|---|---|---|
| `src_slice` | `27998cd168537766` | `5303b344a3e4e839` |
| `src_top` | `b2d5a172b5d145b7` | `daaff312387ecd5d` |

`signoff run --record` gave SIGNOFF PASS on the slice (28 checks) and on
the top (29 checks), `signoff run --release` passed on both, and all four
own scripts passed. The release runs, what changed from release 1.0 and
release 1.0 itself are in [runs/releases.rst](runs/releases.rst).

## Targets and results

The rows of the bench, latency, coverage and mutants come from the head's
RTL (`95012fa`). Every other figure comes from release 1.1's layout of the
RTL of commit `b6d9005`: slice-27 and top-35 of run C (runs `slice-27` and
`top-35` of `runs/runs.csv`; the top's sign-off figures in `runs/signoff.csv`, whose slice rows are now slice-35's), the
flat reports of that layout
([runs/flat_reports_top35.rst](runs/flat_reports_top35.rst)) and the own
scripts that `make signoff` ran on it, all from commit `0051163`. Run D
built the same files. Every path through a store or deskew macro rests on
their typical-only timing views with a 10% derate, so those figures are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| replay throughput (`bench_replay_cycles`) | 256 cycles | 256 | bench `workload` |
| store read address to output port | at most 28 cycles | 18 | specification, Replay latency |
| register request to first beat | at most 40 cycles | 31 | bench `workload`, `ready`, head's RTL |
| bench | every run passes | 11 of 11, with `weights` step 6 and `handshake` steps 12 to 16 | `make bench`, head's RTL |
| coverage | 90% lines and branches | lines 100%, branches 97.9% (top, head's RTL); 100%, 100% (slice, slice-27) | `signoff run --only coverage,mutants` on the head; `signoff run`, slice-27 |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (top) | `signoff run --only coverage,mutants`, head's RTL |
| protocol models | pass, under 5 minutes each | pass, 2 s each | `make model` |
| two builds of one commit | equal | final DEF, GDS, netlist and SPEF equal at both levels | runs C and D |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record` (28 checks) in both runs; again on the head with the new bench (+26.8 ps setup SS, +12.8 ps hold FF) | slice-27, slice-28; slice-35 |
| slice routed setup SS, hold FF | met | +26.8 ps, +8.5 ps | slice-27 |
| slice static IR drop | 0.75% of the 3% | 0.516% VDD, 0.487% VSS | slice-27 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record` (29 checks) in both runs; on the head's RTL, SIGNOFF PASS with `--record` (29 checks, +25.4 ps setup SS, +12.7 ps hold FF) | top-35, top-36; top-47 (ECO of `4e982e8`) |
| top placed WNS at SS | at least -44 ps | -39.1 ps | top-35 |
| top routed setup before the ECO | within 30 ps of placed | -87.9 ps, 48.8 ps below placed (missed); +5.3 ps with the spacing rule of `b4cf398` | top-35; trial top-38 and run F (top-40) |
| top sign-off setup SS, hold FF | at least +15 ps setup | +1.3 ps (missed), +8.3 ps | top-35 |
| top static IR drop | 2.25% | 0.915% VDD, 0.841% VSS | top-35 |
| top max slew, capacitance, fanout | no pin within 5% of 0.32 ns | no pin over at SS, TT or FF; worst 0.3019 ns at SS (`wire12630/A`) | top-35 |
| clock slew at register pins, TT | 60 ps | 39.7 ps | top-35 |
| flat setup and hold, SS and FF, both modes | met, setup +10 ps at SS, hold +10 ps at FF | functional setup +1.3 ps SS (missed), +112.5 ps FF; hold +28.4 ps SS, +7.4 ps FF (missed); shift setup +4,192.2 ps SS | `make check-flat-timing`, top-35 |
| slice port budgets | held at SS and FF in both modes | every group; smallest max margin 25.0 ps (`scan_in`, SS) | `make flat-reports`, top-35 |
| flat slew inside the slices | within each pin's limit | no pin over at SS or FF | `make check-flat-timing`, top-35 |
| `make signoff` from a clean checkout | both levels to GDS, sign-off and own scripts, in one go | run C (`0051163`): 0 of 4 steps failed | top-35 |
| insertion delay, assembled block | at most 595 ps | 537.8 ps at SS | `make check-flat-timing`, top-35 |
| clock skew through the hierarchy | at most 100 ps | 71.0 ps at SS | `make check-flat-timing`, top-35 |
| slice clock budget against flat timing | within 25 ps | within 14.4 ps at SS, 8.2 ps at FF, in all eight placements | `make check-flat-timing`, top-35 |
| hold buffers | at most 10% of cell area | 5.18% (slice 4.98%, top 6.29%) | `make check-physical`, top-35 |
| SLVT share | at most 35% of cells | 18.3% | `make check-physical`, top-35 |
| channels between slices | at most 12 um | 7.8 to 10.8 um | `make check-physical`, top-35 |
| buffers without a load | none | none of 13,818 (top) and 6,549 (slice) | `make check-physical`, top-35 |
| scan chains | 18, shifting | 18 of 18 shift on the final netlists | `make check-scan-shift`, top-35 |
| control outputs after reset | none unknown | 13 of 13 known | `make check-reset-x`, top-35 |
| slice start utilization | 54% | 53.9% | slice-6 |
| outline | at most 172,000 um2, about 2:1 | 606.5 x 278.6 um (169,003 um2), 2.18; slice 14,083 um2 of 14,200 | `signoff run`, top-35 and slice-27 |
| block cells | about 175,000 | 207,184 with trees and hold buffers (8 x 22,547 + 26,808) | top-35 |
| SRAMs | 64 in the estimate | 72 (five passes) | [runs/passes_trial.rst](runs/passes_trial.rst) |

Routed layouts: [slice](doc/layout_slice.png) (slice-35) and
[top](doc/layout_top.png) (top-47), the top's static drop on VDD
[before](doc/ir_top_before.png) (top-17) and [after](doc/ir_top_after.png)
the new grid (top-35), and the top's [congestion map](doc/congestion_top.png)
at global route.

## Status

RTL freeze was declared at commit `8d6ee47`. Since then the RTL changed
twice. Commit `b6d9005` answered the top's setup miss that sign-off reported
on top-17 (the output buffer's read pointer, now two one-hot copies), and was
reviewed by working cases through it (design review, R20 to R27). Commit
`93a3e22` mended the four port defects above, each shown by a bench step
that failed before it (design review, R28 to R31).

Closed are the specification, interface, protocol models, reference model,
RTL and bench of both levels, with coverage, mutants and the bad cases of
the assertions and handshake steps in CI, and the constraints of both modes.
The release commit builds repeatably and signs off in one `make signoff`.
The ECO's slew repair, the Liberty view check, the slice port budgets, the
removal of buffers without a load, and the top's IR drop, clock skew, clock
slew and electrical limits on top-35 are closed as well. The full list is in
[runs/releases.rst](runs/releases.rst), section Closed.

Open and weak points:

- Top-47 signs off, but the targets table still gives release 1.1's layout
  figures beyond the sign-off rows, and the integration notes still give
  release 1.1's top IR row. The own scripts passed on top-47 (4 of 4);
  `signoff run --release` and `make handoff` have not run on it.
- In flat timing of top-47, the slices' `st_sel` inputs arrive 572.5 ps
  after the slice's mean clock at SS, against their 500 ps budget (a miss
  of 72.5 ps, `u_slice1/st_sel[5]`), in both modes. Flat setup still passes
  (+14.5 ps), so the split of that path between the levels no longer
  matches the budget. The path was not read further
  ([runs/flat_reports_top47.rst](runs/flat_reports_top47.rst)).
- Top-47 placed at -111.3 ps (target -44 ps, top-44 read -53.0 ps), because
  global placement put `wt_revert` and `wt_sel[4:3]` of the weight unit in
  the east margin beside the feedback receiver. The clock stage's repair
  reached +8.5 ps, so no flow change was made.
- Closure margins of the release layout are below the release 1.1 targets:
  routed setup before the ECO 48.8 ps below placed (target 30 ps), sign-off
  setup +1.3 ps at SS (target +15 ps), flat setup +1.3 ps at SS (target
  +10 ps) and flat hold +7.4 ps at FF (target +10 ps), all on top-35
  ([runs/release11.rst](runs/release11.rst)).
- The double-spacing rule on the top's long critical nets, in the flow since
  `b4cf398`, routed run F at +5.3 ps extracted, 44.4 ps above placed and
  within the target, but it more than doubles the route stage (2 h 22 min
  against 1 h 6 min) and slows each ECO route on that database as much. Its
  ECO and sign-off in a full build had not finished at the time of this
  README ([runs/release12.rst](runs/release12.rst)); runs G and H are the
  candidate's.
- The ECO's own route lost slack in two ways, both read from top-35's second
  round: new nets were ideal wires on its estimate, and rerouted nets added
  coupling to critical wires that were not touched. With the fixes on, runs
  G and H lost 3.3 ps in the first round's route and 0.1 ps in the second's,
  within the 5 ps target; the electrical pass and sign-off of that layout
  have not run.
- Hold at FF is lost inside the slice after routing (store and deskew macro
  inputs, +8.5 ps on slice-27) and left at the ECO's 5 ps margin at the top.
  With the routed hold repair the slice signs off at +12.8 ps (slice-33),
  and with the 12 ps margin the top's first ECO round reached +12.3 ps at FF
  (top-44). Flat timing of top-44 after the second round's route, before
  its electrical pass (trial f44), read hold +12.3 ps at FF and setup
  +23.9 ps at SS; the release build's own check has not run.
- The slice's setup at SS fell from +45.2 ps (slice-21) to +26.8 ps
  (slice-27), on `st_busy`, whose budget did not change. The layout moved
  with the new port budgets and its repair stops at a 10 ps margin, so the
  split did not keep the slice's margin as the budget derivation intended.
- The scan shift check now runs in Verilator, two-state, so it cannot show
  unknown bits; a net with two drivers stops its build instead. The
  integration notes give the top's chains 16 and 17 as top-47's scan stage
  stitched them (5,934 and 36 flops), since the check has not yet run on
  top-47's final netlist.
- Each bench run places `reg_rst_n` against one phase of `reg_clk`. The
  requests held high across the end of the reset, raised during it (step 12
  of `handshake`) or acknowledged before it falls (step 13), are driven at
  that phase only.
- The port budget table leaves 15 slice pins untimed. These are the
  `out_last` outputs of the seven slices whose copy the top does not read
  (it takes slice 3's) and the two ends of the neighbor chain (`nb_lo_in`
  and `nb_lo_out` of slice 0, `nb_hi_in` and `nb_hi_out` of slice 7), whose
  inputs are tied and whose outputs have no load.
- The stage keys name their paths, so a build folder used under another path
  (`make BUILD=...` from another checkout) rebuilds from synthesis.
- The block has 72 SRAMs against the 64 of the requirements' estimate,
  because five passes bring the placed cell count nearest 175,000 (three to
  five passes are accepted). The top has 21,583 cells as placed, against the
  requirements' estimate of 15,000 (specification, section Size).
- A Liberty view cannot carry hold at an output, derates at its inputs, or
  the top's `set_max_delay -ignore_clock_latency` paths. The view check
  reports these as notes (integration notes, section Clocks).
- Every figure through an SRAM is an estimate (typical-only views).

## Building and testing

The project needs the machine's `signoff` command (the sign-off: its verdict
is the only one that counts), OpenROAD, Yosys with `read_slang`, Verilator with a C++ compiler (`c++`, for the scan shift check's model),
Python 3 and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. `make model` also
needs `rumur` (a Debian package, installed by the target). `build/` holds
every result and can be a link to a cache folder.

The test command is `bash .ci/run`, which installs what it uses and runs
`make ci`: the lock, the bench with coverage and mutants at both levels, the
bad cases of the lockstep and read pointer assertions, of steps 12 to 16 of
the handshake run and of step 6 of the weights run, the slice's flow through placement with its
checks, the top through its floorplan, `signoff run --early` at both levels
and the floorplan check with its bad case.

| Command | What it does |
|---|---|
| `make help` | lists the targets |
| `make bench` | the top's bench through sign-off |
| `make cases`, `make cases-check` | regenerate or compare the bench's cases |
| `make model`, `make model-wrong` | run the protocol models, and show that each fails on a wrong rule |
| `make slice-place`, `make top-place`, `make top-groute` | the flow stages |
| `make check-floorplan` | the floorplan and scan targets on both levels |
| `make slice-final`, `make top-final` | each level to GDS and its hand-off views |
| `make top-eco` | the top's ECO on its routed database, in two rounds |
| `make bench-lockstep-bad`, `make bench-read-select-bad`, `make bench-held-request-bad`, `make bench-acked-request-bad`, `make bench-port-reset-ack-bad`, `make bench-late-fields-bad`, `make bench-core-reset-write-bad`, `make bench-last-beat-bad` | the bench fails on each assertion of `src_top`, in steps 12 to 16 of the handshake run and in step 6 of the weights run, each on its own patched copy of the RTL |
| `make own-checks`, `make own-checks-bad` | the project's own sign-off scripts, and their bad cases |
| `make flat-reports`, `make handoff` | flat timing reports of the assembled block, and the hand-off folder with its manifest and the check of every Liberty view against the timer |
| `make check-views-bad` | the view check fails on a slice view with a bad clock tree arc and a bad setup constraint |
| `make top-routed-picture` | the routed top picture in doc/ |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run --record` on each (the slice's beside the top's build), and the own scripts (beside the top's sign-off run) (hours) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the bench and the SRAM simulation models |
| `model/` | the reference model, the case generator, the Murphi models |
| `tests/cases/` | generated bench cases and the bad cases of the checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and the setup, floorplan, clock and ECO files of each level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, limits and pending items |
| `doc/` | specification, interface, floorplans, verification plan, review table |
| `runs/` | the run table, the release history and a record of each run that decided something |
| `scripts/` | the project's own checks |
