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

![Routed top (top-31): eight slices in two rows, the top's cells coloured by unit, the supply straps and the M9 supply pins](doc/layout_top.png)

## Release 1.0

Release 1.0 is declared on commit `103e5cc`, whose layout slice-21 and
top-31 were built by one `make signoff` in a clean clone of that commit,
with `build/` an empty link and nothing pulled in (runs/top27.rst). The run
ended in `signoff: 0 of 4 steps failed`. `signoff run --record` gave SIGNOFF
PASS on the slice (28 checks) and on the top (29 checks), and the four own
scripts passed. `signoff run --release` then gave SIGNOFF PASS on the same
layouts, slice (29 checks) and top (30 checks), with nothing open. The
hand-off folder, the flat reports and the own scripts' bad cases were built
and run on that layout in the same clone.

Later commits change only the testbench, its cases and the documents. The
bench of `779a451` (steps 7 to 11 of run `handshake`) passed sign-off's
bench, coverage and mutant checks on the release RTL, with the figures of
the table below.

## Targets and results

Figures come from slice-21 and top-31 (runs `slice-21` and `top-31` of
`runs/runs.csv`; sign-off figures in `runs/signoff.csv`), the flat reports of
that layout (runs/flat_reports_top31.rst) and the own scripts that
`make signoff` ran on it, all from commit `103e5cc`. The RTL is that of
commit `b6d9005`. Every path through a store or deskew macro rests on their
typical-only timing views with a 10% derate, so those figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| replay throughput (`bench_replay_cycles`) | 256 cycles | 256 | bench `workload` |
| store read address to output port | at most 28 cycles | 18 | specification, Replay latency |
| register request to first beat | at most 40 cycles | 25 | bench `workload`, `ready` |
| bench | every run passes | 11 of 11 | `signoff run`, top-31; again with the bench of `779a451` |
| coverage | 90% lines and branches | lines 100%, branches 97.7% (top); 100%, 100% (slice) | `signoff run`, top-31 and slice-21; the same with `779a451` |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (top); 29 of 30, 17 of 20 (slice) | `signoff run`, top-31 and slice-21; the same with `779a451` |
| protocol models | pass, under 5 minutes each | pass, 2 s each | `make model` |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record` (28 checks) and with `--release` (29) | slice-21 |
| slice routed setup SS, hold FF | met | +45.2 ps, +9.2 ps | slice-21 |
| slice static IR drop | 0.75% of the 3% | 0.516% VDD, 0.487% VSS | slice-21 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record` (29 checks) and with `--release` (30) | top-31 |
| top placed WNS at SS | at least -44 ps | -39.7 ps | top-31 |
| top routed setup SS, hold FF | met | +10.5 ps, +11.4 ps (routed -92.4, +11.4 ps before the ECO) | top-31 |
| top static IR drop | 2.25% | 0.969% VDD, 0.954% VSS (sum with the slice 1.49%, 1.44% of 3%) | top-31 |
| top max slew, capacitance, fanout | 0.32 ns | no pin over at SS, TT or FF; worst 0.3199 ns at SS (`place10634/A`) | top-31 |
| clock slew at register pins, TT | 60 ps | 46.5 ps (top), 15.0 ps (slice) | top-31, slice-21 |
| flat setup and hold, SS and FF, both modes | met | functional setup +6.8 ps SS, +106.7 ps FF; hold +32.8 ps SS, +9.5 ps FF; shift setup +4,203.0 ps SS, hold +9.5 ps FF | `make check-flat-timing`, top-31 |
| flat slew inside the slices | within each pin's limit | no pin over at SS or FF | `make check-flat-timing`, top-31 |
| `make signoff` from a clean checkout | both levels to GDS, sign-off and own scripts, in one go | top-31 (`103e5cc`): 0 of 4 steps failed | top-31 |
| insertion delay, assembled block | at most 595 ps | 531.5 ps at SS | `make check-flat-timing`, top-31 |
| clock skew through the hierarchy | at most 100 ps | 72.8 ps at SS | `make check-flat-timing`, top-31 |
| slice clock budget against flat timing | within 25 ps | within 12.5 ps at SS, 8.0 ps at FF, in all eight placements | `make check-flat-timing`, top-31 |
| hold buffers | at most 10% of cell area | 5.20% (slice 5.03%, top 6.16%) | `make check-physical`, top-31 |
| SLVT share | at most 35% of cells | 18.3% | `make check-physical`, top-31 |
| channels between slices | at most 12 um | 7.8 to 10.8 um | `make check-physical`, top-31 |
| scan chains | 18, shifting | 18 of 18 shift on the final netlists | `make check-scan-shift`, top-31 |
| control outputs after reset | none unknown | 13 of 13 known | `make check-reset-x`, top-31 |
| slice start utilization | 54% | 53.9% | slice-6 |
| outline | at most 172,000 um2, about 2:1 | 606.5 x 278.6 um (169,003 um2), 2.18; slice 14,083 um2 of 14,200 | `signoff run`, top-31 and slice-21 |
| block cells | about 175,000 | 181,203 placed (8 x 19,943 + 21,659), 207,169 (8 x 22,570 + 26,609) with trees and hold buffers | slice-21, top-31 |
| SRAMs | 64 in the estimate | 72 (five passes) | runs/passes_trial.rst |

Routed layouts: [slice](doc/layout_slice.png) (slice-21) and
[top](doc/layout_top.png) (top-31), the top's static drop on VDD
[before](doc/ir_top_before.png) (top-17) and [after](doc/ir_top_after.png)
the new grid (top-31), and the top's [congestion map](doc/congestion_top.png)
at global route.

## Status

RTL freeze was declared at commit `8d6ee47`. Since then the RTL changed once,
in commit `b6d9005`, for the top's setup miss that sign-off reported on
top-17 (the output buffer's read pointer, now two one-hot copies). The change
was reviewed by working cases through it (design review, R20 to R27).

Closed:

- Specification, interface, review table, protocol models and their findings.
- Reference model, RTL of both levels and the self-checking bench, passing
  every run. Coverage and mutants pass and run in CI, and so do the bad
  cases of the lockstep and read pointer assertions.
- Constraints for the functional and shift modes at both levels.
- `make signoff` of the release commit in one go, from a clean clone with
  an empty `build/` (slice-21 and top-31): both levels to GDS with the
  ECO, SIGNOFF PASS with `--record` and with `--release` at both levels,
  and the four own scripts. No pending row is left, so `signoff/pending`
  is gone.
- The top's setup, its static IR drop (a grid derived from the current in
  the top floorplan document), the flat clock skew, and the top's
  electrical limits: the ECO buffers each long net along its way round the
  slices and repairs in two rounds, from 164 slew pins routed to none
  (runs/top_electrical.rst).
- Clock slew at the top's register pins: top-27 failed sign-off at
  60.138 ps at TT on one flop, whose leaf clock buffer stood 70 um from its
  flops; the ECO now buffers such a net at the centre of its loads
  (runs/top27.rst).
- The own scripts pass on top-31, and each is seen to fail on its bad case
  on the same layout (`make own-checks-bad`, seven cases caught).
- The hand-off folder (`make handoff`, 18 files with their manifest, the
  top's LEF pin check 10 of 10) and the flat reports, on slice-21 and
  top-31.

Open and weak points:

- Runs do not repeat exactly at a fixed thread count: the slice's
  `optimize_mirroring` mirrored 8,225 cells in slice-19 and 8,226 in
  slice-20 and slice-21 from the same database. Top-31 then repeated
  top-29 up to its ECO (placed -39.7 ps, routed -92.4 ps with 220 slew
  pins) and top-30 after it.
- Nothing repairs what the ECO's second round loses in its own route. In
  top-29 and again in top-31 the first round's route took 15.8 ps from a
  path that it did not touch, and only the 10 ps setup margin of the
  repair left the second round room to recover it.
- In the testbench, a register-port reset that falls between the request
  and `reg_ack` may or may not perform the write (interface document,
  Reset behaviour), and the bench accepts either value there. A request
  still high as that reset ends is checked only when it rose with the reset
  or during it (run `handshake`, step 12), not when `reg_ack` had already
  answered it. Both resets together, a write in the first cycle after each
  reset and a register-port reset in each phase of a write are tested
  (steps 7 to 11).
- Margins are thin: setup +10.5 ps at SS (flat +6.8 ps), the worst slew
  0.3199 ns against 0.32 ns at SS, and fast-corner hold +9.5 ps flat.
- Flat timing counts one top pin over its slew limit at SS, where sign-off's
  electrical check, which times the slices from their views, counts none.
- Top-27 and top-28 had two buffers (`place10753`, `place10768`) that
  drove nets without a load, left by the scan stage's stitching on links
  that placement had buffered. Top-31's final database has no buffer
  without a load, since placement buffered other links there. The flow
  does not remove such buffers, so a later run can have them again.
- The port budget table leaves 15 slice pins untimed. These are the
  `out_last` outputs of the seven slices whose copy the top does not read
  (it takes slice 3's) and the two ends of the neighbor chain (`nb_lo_in`
  and `nb_lo_out` of slice 0, `nb_hi_in` and `nb_hi_out` of slice 7), whose
  inputs are tied and whose outputs have no load.
- The slice's max port budget is missed at SS by 1.2 ps on `out_valid` and
  by 10.1 ps on `scan_in` (top-31), and in shift mode the scan pins are up
  to 177 ps over their 5,000 ps budget. Flat timing meets every one of
  these paths (runs/flat_reports_top31.rst).
- The stage keys name their paths, so a build folder used under another path
  (`make BUILD=...` from another checkout) rebuilds from synthesis.
- The block has 72 SRAMs, against the 64 of the requirements' estimate,
  because five passes bring the placed cell count nearest 175,000; three to
  five passes are accepted. The top has 21,659 cells as placed, against the
  requirements' estimate of 15,000 (specification, section Size).
- The top's Liberty views carry `min_clock_tree_path` arcs larger than
  their `max_clock_tree_path` arcs (top-31 at SS: falling edge 433.5
  against 232.5 ps). `report_clock_latency` in the same session reads
  390.7 to 495.4 ps for the rising edge and 411.8 to 527.5 ps for the
  falling edge, so the arcs do not follow the timer's own latency. The
  cause lies inside `write_timing_model`, whose source is not on this
  machine, and the integration notes give the insertion from flat timing.
- Every figure through an SRAM is an estimate (typical-only views).

## Building and testing

The project needs the machine's `signoff` command (the sign-off: its verdict
is the only one that counts), OpenROAD, Yosys with `read_slang`, Verilator,
Python 3 and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. `make model` also
needs `rumur` (a Debian package, installed by the target). `build/` holds
every result and can be a link to a cache folder.

The test command is `bash .ci/run`, which installs what it uses and runs
`make ci`: the lock, the bench with coverage and mutants at both levels, the
bad cases of the lockstep and read pointer assertions, the slice's flow through placement with
its checks, the top through its floorplan, `signoff run
--early` at both levels and the floorplan check with its bad case.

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
| `make bench-lockstep-bad`, `make bench-read-select-bad`, `make bench-held-request-bad` | the bench fails on each assertion of `src_top`, and in step 12 of the handshake run, on a patched copy of the RTL |
| `make own-checks`, `make own-checks-bad` | the project's own sign-off scripts, and their bad cases |
| `make flat-reports`, `make handoff` | flat timing reports of the assembled block, and the hand-off folder with its manifest |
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
| `runs/` | the run table and a record of each run that decided something |
| `scripts/` | the project's own checks |
