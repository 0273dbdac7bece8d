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

![Placed top: eight slices in two rows, the top's units in the strips and margins](doc/floorplan_top.png)

## Targets and results

Figures come from the runs named in the last column: rows of
`runs/runs.csv` (each names its commit), the bench runs of
`designs/src_top.json`, the `signoff` runs of slice-13 and top-17, and the
own scripts of `doc/signoff_scripts.rst`. The figures come from the build of
commit `3bf3a73` (slice-13 and top-17); the RTL is that of commit `8d6ee47`,
and later commits change only the sign-off configuration, a bad-case patch,
the records and the documents. Every path through a store or deskew macro
rests on their typical-only timing views with a 10% derate, so those figures
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| replay throughput (`bench_replay_cycles`) | 256 cycles | 256 | bench `workload` |
| store read address to output port | at most 28 cycles | 18 | doc/spec.rst, Replay latency |
| register request to first beat | at most 40 cycles | 25 | bench `workload`, `ready` |
| bench | every run passes | 11 of 11 | `signoff run --only design,bench` |
| coverage | 90% lines and branches | passes at both levels | `signoff run --only coverage`, in CI |
| mutants | 26 of 30, 14 of 20 control | pass at both levels | `signoff run --only mutants`, in CI |
| protocol models | pass, under 5 minutes each | pass, 2 s each | `make model` |
| slice placed WNS at SS | at least -44 ps | +46.6 ps | slice-6 |
| top placed WNS at SS | at least -44 ps | -36.9 ps | top-17 |
| top global route, overflow | none | none, WNS +7.1 ps after repair | top-17 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS | slice-13 |
| slice routed setup SS, hold FF | met | +45.2 ps, +9.2 ps | slice-13 |
| slice static IR drop | 0.75% of the 3% | 0.52% VDD, 0.49% VSS | slice-13 |
| top sign-off | SIGNOFF PASS | not signed off: setup, IR drop and slew miss | top-17 |
| top routed setup SS, hold FF | met | -12.2 ps (3 endpoints), +5.2 ps | top-17 |
| top static IR drop | 2.25% | 10.39% VDD, 10.64% VSS | top-17 |
| top max slew | 0.32 ns | 201 pins over at SS, worst 0.537 ns | top-17 |
| flat setup and hold, SS and FF, both modes | met | functional setup -40.5 ps at SS; hold and shift mode met | `make check-flat-timing` |
| insertion delay, assembled block | at most 595 ps | 529.2 ps at SS | `make check-flat-timing` |
| clock skew through the hierarchy | at most 100 ps | 142.1 ps (128.4 ps over flops alone) | `make check-flat-timing` |
| slice clock budget against flat timing | within 25 ps | within 12.5 ps in all eight placements | `make check-flat-timing` |
| hold buffers | at most 10% of cell area | 5.35% | `make check-physical` |
| SLVT share | at most 35% of cells | 19.5% | `make check-physical` |
| channels between slices | at most 12 um | 7.8 to 10.8 um | `make check-physical` |
| scan chains | 18, shifting | 18 of 18 shift on the final netlists | `make check-scan-shift` |
| control outputs after reset | none unknown | 13 of 13 known | `make check-reset-x` |
| slice start utilization | 54% | 53.9% | slice-6 |
| outline | about 2:1 | 606.5 x 278.6 um, 2.18 | top-8 |
| block cells | about 175,000 | about 183,900 placed (8 x 19,943 + 24,377), 210,500 with trees and hold buffers (8 x 22,570 + 29,940) | slice-13, top-17 |
| SRAMs | 64 in the estimate | 72 (five passes) | runs/passes_trial.rst |

Routed layouts: [slice](doc/layout_slice.png), [top](doc/layout_top.png)
(top-17), and the top's [congestion map](doc/congestion_top.png) at global
route.

## Status

RTL freeze is declared at commit `8d6ee47`. From here an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit message.

Closed:

- Specification, interface, review table, protocol models and their findings
  (doc/).
- Reference model, RTL of both levels and the self-checking bench, passing
  every run at `PASSES` 3, 4 and 5; `PASSES` = 5, chosen from placed cell
  counts. Coverage and mutants pass and run in CI, and so does the bad case
  of the lockstep assertion (`make bench-lockstep-bad`).
- Constraints for the functional and shift modes at both levels.
- Both levels through scan, clock trees, routing, GDS and hand-off views
  (slice-13, top-17), the top with repair on its global routes and an ECO
  stage on the routed database (`make top-eco`).
- The slice's whole sign-off run ends in SIGNOFF PASS (slice-13).
- The own scripts, run by make, each seen to fail on its bad case
  (`make own-checks-bad`, on the databases of slice-13 and top-17).
- The top's whole sign-off run was made (top-17): every check ran, and
  lock, design, bench, coverage, mutants, size, equivalence, RTL, gate-level
  simulation, macros, grid, placement, power, routing, DRC, LVS, corners,
  parasitics, clocks, SDC, constraints, exceptions and levels pass.

Open (each miss stands in `signoff/pending` with its figure):

- Top setup at SS misses by 12.2 ps on three endpoints: the read pointer's
  fan-out through the six-entry read multiplexer into the port register.
- Top static IR drop is 10.4% against 2.25%, worst in the east margin
  beside the middle channel.
- Top max slew is exceeded at 201 pins at SS: the flow repairs slew at the
  clock stage only.
- The top's whole sign-off run ended in SIGNOFF FAIL: besides the three
  misses above, two entries of its configuration were wrong (an unread input
  not yet allowed, and a shift-mode reset crossing that the held resets
  removed) and pending rows of checks that now pass were left over. Both
  entries and the rows were corrected afterwards (runs/top_second_pass.rst).
  A second whole run with the corrected configuration and `--record` was
  started on the same layout; in it structure, crossings, DRC and every other
  check that had ended passed, and slack and electrical held only their
  pending misses, when this README was written, before IR drop, routing,
  levels and record had ended.
  The top's rows of `runs/signoff.csv` are the first run's figures, copied
  from its report, since that run was made without `--record`.
- Flat timing of the assembled block misses functional setup at SS by
  40.5 ps, on a station's control bit into slice 2 through a slow slew, and
  flat clock skew is 142.1 ps against 100 ps: the output buffer's gated entry
  registers arrive early against the slices' SRAM clock pins. The own
  scripts were run one target at a time on slice-13 and top-17 (the reset
  and scan checks in one `make own-checks`, stopped after them, and the flat
  timing and physical checks on their own).
- The block has 72 SRAMs, against the 64 of the requirements' estimate,
  because five passes bring the placed cell count nearest 175,000; three to
  five passes are accepted. The top's own cells are about 29,900 as routed,
  against the plan's 15,000.
- `make signoff` has not run from a clean checkout in one go: its steps
  (both levels to GDS and views, `signoff run` on each, the own scripts)
  were run one by one in the build of commit `3bf3a73`.
- The design is not signed off: only a `signoff` run that ends in SIGNOFF PASS
  at every level, with the own scripts passing, signs it off.

## Building and testing

The project needs the machine's `signoff` command (the sign-off: its verdict
is the only one that counts), OpenROAD, Yosys with `read_slang`, Verilator,
Python 3 and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. `make model` also
needs `rumur` (a Debian package, installed by the target). `build/` holds
every result and can be a link to a cache folder.

The test command is `bash .ci/run`, which installs what it uses and runs
`make ci`: the lock, the bench with coverage and mutants at both levels, the
bad case of the lockstep assertion, the slice's flow through placement with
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
| `make top-eco` | the top's ECO round on its routed database |
| `make bench-lockstep-bad` | the bench fails on the lockstep assertion when one slice's `out_valid` is late |
| `make own-checks`, `make own-checks-bad` | the project's own sign-off scripts, and their bad cases |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the own scripts (hours) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the bench and the SRAM simulation models |
| `model/` | the reference model, the case generator, the Murphi models |
| `tests/cases/` | generated bench cases and the floorplan check's bad case |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and the setup, floorplan, clock and ECO files of each level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, limits and pending items |
| `doc/` | specification, interface, floorplans, verification plan, review table |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/` | the project's own checks |
