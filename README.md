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
`designs/src_top.json`, and the own scripts of `doc/signoff_scripts.rst`.
The README matches commit `a64919d`. Every path through a store or
deskew macro rests on their typical-only timing views with a 10% derate, so
those figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| replay throughput (`bench_replay_cycles`) | 256 cycles | 256 | bench `workload` |
| store read address to output port | at most 28 cycles | 18 | doc/spec.rst, Replay latency |
| register request to first beat | at most 40 cycles | 25 | bench `workload`, `ready` |
| bench | every run passes | 11 of 11 | `signoff run --only design,bench` |
| coverage | 90% lines and branches | passes at both levels | `signoff run --only coverage`, in CI |
| mutants | 26 of 30, 14 of 20 control | top 29 and 19, slice 29 and 17 | `signoff run --only mutants`, in CI |
| protocol models | pass, under 5 minutes each | pass, 2 s each | `make model` |
| slice placed WNS at SS | at least -44 ps | +46.6 ps | slice-6 |
| top placed WNS at SS | at least -44 ps | -29.6 ps | top-8 |
| top global route, overflow | none | none, WNS +0.8 ps | top-8 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS | slice-12 |
| slice routed setup SS, hold FF | met | +45.0 ps, +9.2 ps | slice-12 |
| slice static IR drop | 0.75% of the 3% | 0.52% VDD, 0.49% VSS | slice-12 |
| top routed setup SS, hold FF | met | -205.2 ps, -1.3 ps (flow timing) | top-14 |
| flat setup and hold, SS and FF, both modes | met | setup -213.6 ps SS, hold -1.3 ps FF | `make own-checks` |
| insertion delay, assembled block | at most 595 ps | 528.8 ps at SS | `make own-checks` |
| clock skew through the hierarchy | at most 100 ps | 111.9 ps (97.8 ps over flops alone) | `make own-checks` |
| slice clock budget against flat timing | within 25 ps | within 11.9 ps in all eight placements | `make own-checks` |
| hold buffers | at most 10% of cell area | 5.5% | `make own-checks` |
| SLVT share | at most 35% of cells | 18.1% | `make own-checks` |
| slice start utilization | 54% | 53.9% | slice-6 |
| channels between slices | at most 12 um | 7.8 to 10.8 um | `make own-checks` |
| outline | about 2:1 | 606.5 x 278.6 um, 2.18 | top-8 |
| block cells as placed | about 175,000 | about 181,000 (8 x 19,953 + 21,590), 208,250 with trees and hold buffers | slice-6, top-8, top-14 |
| SRAMs | 64 in the estimate | 72 (five passes) | runs/passes_trial.rst |
| scan chains | 18, shifting | 17 shift; the top's chain 16 fails | `make own-checks` |

Routed layouts: [slice](doc/layout_slice.png), [top](doc/layout_top.png),
and the top's [congestion map](doc/congestion_top.png) at global route.

## Status

Closed:

- Specification, interface, review table, protocol models and their findings
  (doc/).
- Reference model, RTL of both levels and the self-checking bench, passing
  every run at `PASSES` 3, 4 and 5; `PASSES` = 5, chosen from placed cell
  counts. Coverage and mutants pass and run in CI.
- Constraints for the functional and shift modes at both levels, the flow
  through placement with timing within 5% of the period at both levels, and
  global route of the top without overflow.
- The slice through scan, clock tree, routing, GDS and views, with a whole
  sign-off run that ends in SIGNOFF PASS (slice-12).

Open (each miss stands in `signoff/pending` with its figure):

- The top is routed to GDS (top-14) but misses setup by 205 ps at SS on the
  output buffer's entry clock-gate enables from the slices, and hold by
  1.3 ps at FF; its whole sign-off run is not complete.
- Flat timing of the assembled block fails setup and hold, and the shift
  mode's reset-to-acknowledge path; flat skew is 111.9 ps against 100 ps.
- The top's scan chain 16 is joined to a tie-low in any netlist written from
  its database.
- The top was routed on the views of slice-11, before the slice's power grid
  fix of slice-12; `make signoff` rebuilds both in order but has not run end
  to end.
- The block has 72 SRAMs, against the 64 of the requirements' estimate,
  because five passes bring the placed cell count nearest 175,000; three to
  five passes are accepted.
- RTL freeze is not declared.
- The design is not signed off: only a `signoff` run that ends in SIGNOFF PASS
  at every level, with the own scripts passing, signs it off.

## Building and testing

The project needs the machine's `signoff` command (the sign-off: its verdict
is the only one that counts), OpenROAD, Yosys with `read_slang`, Verilator,
Python 3 and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. `make model` also
needs `rumur` (a Debian package, installed by the target). `build/` holds
every result and can be a link to a cache folder.

The test command is `bash .ci/run`, which installs what it uses and runs
`make ci`: the lock, the bench with coverage and mutants at both levels, the slice's flow through
placement with its checks, the top through its floorplan, `signoff run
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
