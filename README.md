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

![Routed top (top-28): eight slices in two rows, the top's cells coloured by unit, the supply straps and the M9 supply pins](doc/layout_top.png)

## Release 1.0

Release 1.0 is declared on top-28 and slice-19, the layout that
`make signoff` built in a clean checkout with `build/` an empty link
(runs/top27.rst). `signoff run --record` and `signoff run --release` ended
in SIGNOFF PASS at both levels on it, and the four own scripts passed.
Two things must be read with that verdict.

- That run was not made in one go. The clone started at commit `b838abe`,
  and the top's ECO change of `b449d3d` (a clock slew buffer) was pulled
  into it while the top was being routed, before its ECO stage began.
- The one-go `make signoff` of the release commit `1e6b00c` (slice-20 and
  top-29, nothing pulled) did not repeat it. The slice signed off, but the
  top ended in SIGNOFF FAIL on one setup path at SS (-7.8 ps, from
  `u_weight.st_sel[3]` to `u_station7.outward_far[3]`), and flat timing
  failed on the same path. One cell that the slice's clock stage mirrored
  differently changed the slice's views and, through them, the whole top
  layout. The top's ECO repaired setup to a margin of 0, and its own
  routing then cost the path its slack.

So the condition that release 1.0 rests on a one-go clean-checkout run is
not met yet. The ECO now repairs setup to 10 ps (`e510727`). Run by make on
a copy of top-29's build, where only the ECO and the views were built again
(top-30), it gave setup +11.2 ps at SS and hold +11.4 ps at FF with no pin
over a limit. The top's sign-off there failed only the levels check,
because the slice's own run was missing from that build. With the slice's
run added, the top's whole `signoff run --record` ended in SIGNOFF PASS
(28 checks). A one-go
`make signoff` of `e510727` has not been run, and it is the next step
(about 3 h). The release layout's views are those of top-28 and slice-19.

## Targets and results

Figures come from slice-19 and top-28 (runs `slice-19` and `top-28` of
`runs/runs.csv`; sign-off figures in `runs/signoff.csv`), the flat reports of
that layout (runs/flat_reports_top28.rst) and the own scripts that
`make signoff` ran on it. The RTL is that of commit `b6d9005`. Every path
through a store or deskew macro rests on their typical-only timing views
with a 10% derate, so those figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| replay throughput (`bench_replay_cycles`) | 256 cycles | 256 | bench `workload` |
| store read address to output port | at most 28 cycles | 18 | specification, Replay latency |
| register request to first beat | at most 40 cycles | 25 | bench `workload`, `ready` |
| bench | every run passes | 11 of 11 | `signoff run`, top-28 |
| coverage | 90% lines and branches | lines 100%, branches 97.7% (top) | `signoff run`, top-28 |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (top) | `signoff run`, top-28 |
| protocol models | pass, under 5 minutes each | pass, 2 s each | `make model` |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record` (27 checks) and with `--release` (28) | slice-19 |
| slice routed setup SS, hold FF | met | +45.0 ps, +9.2 ps | slice-19 |
| slice static IR drop | 0.75% of the 3% | 0.516% VDD, 0.487% VSS | slice-19 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record` (28 checks) and with `--release` (29) | top-28 |
| top placed WNS at SS | at least -44 ps | -33.2 ps | top-28 |
| top routed setup SS, hold FF | met | +3.4 ps, +10.9 ps (routed -19.2, -0.4 ps before the ECO) | top-28 |
| top static IR drop | 2.25% | 1.014% VDD, 1.238% VSS (sum with the slice 1.53%, 1.72% of 3%) | top-28 |
| top max slew, capacitance, fanout | 0.32 ns | no pin over at SS, TT or FF; worst 0.3196 ns at SS (`u_slice1/cfg_disagree[3]`) | top-28 |
| clock slew at register pins, TT | 60 ps | 33.7 ps (top), 15.6 ps (slice) | top-28, slice-19 |
| flat setup and hold, SS and FF, both modes | met | functional setup +3.4 ps SS, +129.0 ps FF; hold +20.1 ps SS, +8.6 ps FF; shift setup +4,199.8 ps, hold +8.6 ps FF | `make check-flat-timing`, top-28 |
| flat slew inside the slices | within each pin's limit | no pin over at SS or FF | `make check-flat-timing`, top-28 |
| `make signoff` from a clean checkout | both levels to GDS, sign-off and own scripts, in one go | top-28: 0 of 4 steps failed, with the ECO change pulled in mid-run; top-29 (`1e6b00c`, in one go): 2 of 4 failed, top setup -7.8 ps at SS in sign-off and flat timing | top-28, top-29 |
| insertion delay, assembled block | at most 595 ps | 531.3 ps at SS | `make check-flat-timing`, top-28 |
| clock skew through the hierarchy | at most 100 ps | 70.0 ps at SS | `make check-flat-timing`, top-28 |
| slice clock budget against flat timing | within 25 ps | within 12.4 ps at SS, 7.9 ps at FF, in all eight placements | `make check-flat-timing`, top-28 |
| hold buffers | at most 10% of cell area | 5.17% (slice 5.03%, top 5.98%) | `make check-physical`, top-28 |
| SLVT share | at most 35% of cells | 18.3% | `make check-physical`, top-28 |
| channels between slices | at most 12 um | 7.8 to 10.8 um | `make check-physical`, top-28 |
| scan chains | 18, shifting | 18 of 18 shift on the final netlists | `make check-scan-shift`, top-28 |
| control outputs after reset | none unknown | 13 of 13 known | `make check-reset-x` |
| slice start utilization | 54% | 53.9% | slice-6 |
| outline | at most 172,000 um2, about 2:1 | 606.5 x 278.6 um (169,003 um2), 2.18; slice 14,083 um2 of 14,200 | `signoff run`, top-28 and slice-19 |
| block cells | about 175,000 | 181,160 placed (8 x 19,943 + 21,616), 207,012 (8 x 22,570 + 26,452) with trees and hold buffers | slice-19, top-28 |
| SRAMs | 64 in the estimate | 72 (five passes) | runs/passes_trial.rst |

Routed layouts: [slice](doc/layout_slice.png) (slice-19) and
[top](doc/layout_top.png) (top-28), the top's static drop on VDD
[before](doc/ir_top_before.png) (top-17) and [after](doc/ir_top_after.png)
the new grid (top-28), and the top's [congestion map](doc/congestion_top.png)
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
- Both levels' whole sign-off runs end in SIGNOFF PASS, with `--record` and
  with `--release`, on slice-19 and top-28. No pending row is left, so
  `signoff/pending` is gone.
- The top's setup, its static IR drop (a grid derived from the current in
  the top floorplan document), the flat clock skew, and the top's
  electrical limits: the ECO buffers each long net along its way round the
  slices and repairs in two rounds, from 164 slew pins routed to none
  (runs/top_electrical.rst).
- Clock slew at the top's register pins: top-27 failed sign-off at
  60.138 ps at TT on one flop, whose leaf clock buffer stood 70 um from its
  flops; the ECO now buffers such a net at the centre of its loads
  (runs/top27.rst).
- The own scripts pass on top-28, and each is seen to fail on its bad case.
  The flat timing bad cases were run on top-27; the slice-pin slew case had
  stopped failing there and was made stronger, and a case for a top net
  without parasitics was added.
- The hand-off folder (`make handoff`, 18 files with their manifest, the
  top's LEF pin check 10 of 10) and the flat reports, on slice-19 and
  top-28.

Open and weak points:

- The release layout was not built by one `make signoff` of the release
  commit, and the one-go run of that commit (top-29) failed the top's
  setup by 7.8 ps (above). The fix of `e510727` was tried only on a copy
  of top-29's build (top-30).
- Runs do not repeat exactly at a fixed thread count: the slice's
  `optimize_mirroring` mirrored 8,226 cells in slice-20 and 8,225 in
  slice-19 from the same database.
- Nothing repairs what the ECO's second round loses in its own route. In
  top-29 the first round's route took
  15.8 ps from a path that it did not touch, which the 10 ps margin now
  leaves to the second round to recover.
- In the testbench, the master always lowers `reg_req` while `reg_rst_n`
  is low, so no run checks that a request still high at the end of that
  reset is taken as new. A register-port reset that falls between the
  request and `reg_ack` may or may not perform the write (interface
  document, Reset behaviour), and the bench accepts either value there.
  Both resets together, a write in the first cycle after each reset and a
  register-port reset in each phase of a write are tested (run `handshake`,
  steps 7 to 11).
- Margins are thin: setup +3.4 ps at SS, the worst slew 0.3196 ns against
  0.32 ns at SS, and fast-corner hold +8.6 ps flat.
- Flat timing counts one top pin over its slew limit at SS, where sign-off's
  electrical check, which times the slices from their views, counts none.
- Two buffers of the top (`place10753`, `place10768`) drive nets without a
  load. Until the chains are stitched, each scan flop's SI takes its own QN,
  and placement's repair put these buffers on two such links of
  `u_input.pin_data`. The scan stage then moved both SI pins to the previous
  flop's QN and left the buffers in place. Removing load-free buffers after
  stitching would change the layout from the scan stage on, so it was not
  done in this release.
- The port budget table leaves 15 slice pins untimed. These are the
  `out_last` outputs of the seven slices whose copy the top does not read
  (it takes slice 3's) and the two ends of the neighbor chain (`nb_lo_in`
  and `nb_lo_out` of slice 0, `nb_hi_in` and `nb_hi_out` of slice 7), whose
  inputs are tied and whose outputs have no load.
- The slice's max port budget is missed at SS by 7.8 ps on `out_valid` and
  by 5.2 ps on `scan_in`. Flat timing meets both paths.
- The stage keys name their paths, so a build folder used under another path
  (`make BUILD=...` from another checkout) rebuilds from synthesis.
- The block has 72 SRAMs, against the 64 of the requirements' estimate,
  because five passes bring the placed cell count nearest 175,000; three to
  five passes are accepted. The top has 21,616 cells as placed, against the
  requirements' estimate of 15,000 (specification, section Size).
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
| `make bench-lockstep-bad`, `make bench-read-select-bad` | the bench fails on each assertion of `src_top` on a patched copy of the RTL |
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
