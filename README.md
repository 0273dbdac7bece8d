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

![Routed top (top-19): eight slices in two rows, the top's cells coloured by unit, the supply straps and the M9 supply pins](doc/layout_top.png)

## Targets and results

The top's figures come from top-19, the last top built to the end (build
of commit `1a81443`, on slice-13; runs/top19.rst), and the RTL is that of
commit `b6d9005`. `make signoff` then ran three times from a clean checkout
(runs/top22.rst): each run signed the slice off (slice-14, SIGNOFF PASS),
and none took the top past its first ECO round, so no newer top figures
exist. Each row names its run: rows of `runs/runs.csv`, the bench runs of
`designs/src_top.json`, the `signoff` runs, and the own scripts of the
sign-off scripts document. Every path through a store or deskew macro rests
on their typical-only timing views with a 10% derate, so those figures are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| replay throughput (`bench_replay_cycles`) | 256 cycles | 256 | bench `workload` |
| store read address to output port | at most 28 cycles | 18 | specification, Replay latency |
| register request to first beat | at most 40 cycles | 25 | bench `workload`, `ready` |
| bench | every run passes | 11 of 11 | `signoff run`, top-19 |
| coverage | 90% lines and branches | lines 100%, branches 97.7% (top) | `signoff run`, in CI |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (top) | `signoff run`, in CI |
| protocol models | pass, under 5 minutes each | pass, 2 s each | `make model` |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, recorded | slice-13; slice-14 from a clean checkout (commit `687700c`) |
| slice routed setup SS, hold FF | met | +45.2 ps, +9.2 ps | slice-13 |
| slice static IR drop | 0.75% of the 3% | 0.52% VDD, 0.49% VSS | slice-13 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, recorded: 28 checks pass, electrical open | top-19 |
| top placed WNS at SS | at least -44 ps | -3.1 ps | top-19 |
| top routed setup SS, hold FF | met | +10.2 ps, +6.6 ps | top-19 |
| top static IR drop | 2.25% | 1.085% VDD, 1.071% VSS | top-19 |
| top max slew | 0.32 ns | 87 pins over at SS, worst 0.616 ns; 98 after two ECO rounds on a copy of top-22, 26 of them at slice pins, which top-19 could not count | top-19; runs/top22.rst |
| flat setup and hold, SS and FF, both modes | met | top-19: functional setup -65.9 ps at SS on one endpoint (`scan_in[11]` into slice 5), hold +29.3 ps SS, +6.6 ps FF, shift mode met; a copy of top-22 after two ECO rounds by hand: met in both modes (setup +5.7 ps SS, hold +1.5 ps FF) | `make check-flat-timing`, top-19; runs/top22.rst |
| flat slew inside the slices | within each pin's limit | 192 pins over on top-19 (worst 737 ps); 26 on the copy of top-22 after two ECO rounds (worst 570 ps) | `make check-flat-timing` (new item) |
| `make signoff` from a clean checkout | both levels to GDS, sign-off and own scripts | not completed: top-20 stopped in placement, top-22 in its first ECO round | runs/top22.rst |
| insertion delay, assembled block | at most 595 ps | 532.1 ps at SS | `make check-flat-timing` |
| clock skew through the hierarchy | at most 100 ps | 70.3 ps at SS | `make check-flat-timing` |
| slice clock budget against flat timing | within 25 ps | within 12.5 ps in all eight placements | `make check-flat-timing` |
| hold buffers | at most 10% of cell area | 5.22% (slice 5.03%, top 6.32%) | `make check-physical` |
| SLVT share | at most 35% of cells | 18.4% | `make check-physical` |
| channels between slices | at most 12 um | 7.8 to 10.8 um | `make check-physical` |
| scan chains | 18, shifting | 18 of 18 shift on the final netlists | `make check-scan-shift` |
| control outputs after reset | none unknown | 13 of 13 known | `make check-reset-x` |
| slice start utilization | 54% | 53.9% | slice-6 |
| outline | at most 172,000 um2, about 2:1 | 606.5 x 278.6 um (169,003 um2), 2.18; slice 14,083 um2 of 14,200 | `signoff run`, top-19 and slice-13 |
| block cells | about 175,000 | 180,880 placed (8 x 19,943 + 21,336), 206,655 (8 x 22,570 + 26,095) with trees and hold buffers | slice-13, top-19 |
| SRAMs | 64 in the estimate | 72 (five passes) | runs/passes_trial.rst |

Routed layouts: [slice](doc/layout_slice.png) and [top](doc/layout_top.png)
(top-19), the top's static drop on VDD [before](doc/ir_top_before.png)
(top-17) and [after](doc/ir_top_after.png) the new grid (top-19), and the
top's [congestion map](doc/congestion_top.png) at global route.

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
- The slice: its whole sign-off run with `--record` ends in SIGNOFF PASS
  (slice-13), and so it did for the slice that each `make signoff` run
  built from a clean checkout (slice-14).
- The top's setup at SS (+10.2 ps), its static IR drop (1.085%, with a grid
  derived from the current in the top floorplan document), and the flat
  clock skew (70.3 ps, with every register group of the top balanced into a
  window after the slice clock pins). Each has its run record in runs/.
- The top's whole sign-off run on top-19 with `--record` ends in SIGNOFF
  OPEN: 28 checks pass (among them setup and hold at every corner in both
  modes, static drop, DRC with only the stock rules' markers, LVS, levels
  and equivalence), and only the electrical check stays open on its pending
  row. Its figures are in `runs/signoff.csv`.
- The own scripts, each seen to fail on its bad case, including a new check
  that every flop and SRAM clock pin is clocked in flat timing (shift mode
  had left the registers behind clock gates untimed).
- The timing views of both levels now carry an input slew limit (320 ps,
  the kit's limit for a cell pin) on every input pin, which
  `write_timing_model` leaves out. Without it the top neither repaired nor
  timed the slew at a slice pin: on top-19, 200 of 952 slice input pins were
  over 320 ps, unseen by any check. Flat timing now checks the slew at every
  pin inside the slices, with its own bad case (runs/top_electrical.rst,
  Slew at the slice pins).

Open (each miss stands in `signoff/pending` with its figure):

- Top max slew: 87 pins at SS, 50 at TT and 46 at FF on top-19. The cause
  is now known: the global router leaves M7 over the slices unused, so long
  vertical top nets go round the slices on M3 (one ran 117 um there). Four
  attempts are recorded: ECO repair with 30% margins (-77.8 ps), two ECO
  rounds at zero margin (201 to 87 pins, kept), a buffer beside each slice
  output (100 pins), and M7 over the slices, with the slice's M6
  obstruction moved into the top (top-21: 94 slew pins routed against 187,
  but three router markers at a slice's edge and 20 ps worse setup; it
  stays in the flow behind a setting, off).
- Flat timing: -65.9 ps of functional setup at SS on top-19 (`scan_in[11]`
  into slice 5 through a 523 ps slew), and 192 pins inside the slices over
  their slew limit. With the views' new slew limit, a copy of top-22 taken
  through both ECO rounds by hand met flat setup and hold in both modes at
  SS and FF (+5.7 ps setup SS, +1.5 ps hold FF), and 26 pins inside the
  slices stay over the limit (runs/top22.rst). No layout built by
  `make signoff` shows it yet.
- `make signoff` from a clean checkout has not completed. Top-20 (commit
  `2f7b87e`) stopped in the top's placement (DPL-0036, fixed in `687700c`).
  Top-22 (`687700c`) stopped in its first ECO round on a pin without access
  point (DRT-1231); the stage's retry had never fired before, and once made
  to fire (`cc2e2ea`) its second routing in the same session left 4,983
  markers. The same route in a fresh session ended with none, and the stage
  now works so (`5a97f57`): on a copy of top-22's routed database its first
  round stopped on that pin, routed clean on the second attempt, and ended
  at -14.9 ps setup and 108 slew pins (from -55.9 ps and 187).
  Two whole runs then went to the end (top-25 at `fb058b5`, top-26 at
  `6e8138d`; runs/top23.rst): the slice signed off in both, the top's
  sign-off ended in SIGNOFF FAIL (top-25) and OPEN (top-26), and the scan
  shift and flat timing scripts failed in both. Their reports are not yet
  read. After the first ECO round top-25 had 8 slew pins, top-26 80.
- `make flat-reports` and `make handoff` were run on slice-13 and top-19
  (runs/flat_reports_top19.rst), the latter with its views targets skipped,
  since top-19's views were made by hand. The hand-off's figures in the
  integration notes are partly still those of top-17.
- The block has 72 SRAMs, against the 64 of the requirements' estimate,
  because five passes bring the placed cell count nearest 175,000; three to
  five passes are accepted. The top has 21,336 cells as placed, against the
  requirements' estimate of 15,000 (specification, section Size).
- Release 1.0 is not declared, since no `make signoff` run from a clean
  checkout has completed. The design is not signed off: only a `signoff`
  run that ends in SIGNOFF PASS at every level, with the own scripts
  passing, signs it off.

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
