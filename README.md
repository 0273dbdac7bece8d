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

![Routed top (top-50): eight slices in two rows, the top's cells coloured by unit, the supply straps and the M9 supply pins](doc/layout_top.png)

## State of the head

The layout figures of this README come from slice-35 and top-50, whose ECO,
GDS, views, own scripts and flat reports ran with the flow and scripts of
commit `91d703e`. The RTL, constraints, flow and scripts of `91d703e` equal
the head's. The bench and RTL figures come from the head's RTL.

The head of main holds the RTL of commit `93a3e22`, which mended four
defects at the ports (design review, R28 to R31;
[runs/port_defects.rst](runs/port_defects.rst)). Each has a directed bench
step that fails without the repair:

| Defect | Repair | Bench step |
|---|---|---|
| a `REPLAY` meeting the round's last feedback beat switched weights in mid-frame, or started a second replay with `AUTO` | the sequencer holds the command on the last beat too, and the weight unit leaves `WEIGHTS_BUSY` clear when the start ends the wait | `weights` 6 |
| `reg_ack` rose two `reg_clk` edges into a `reg_rst_n` reset | `reg_ack` is gated by the `reg_rst_n` pin as well | `handshake` 14 |
| `reg_we`, `reg_addr` and `reg_wdata` were read about 2 ns after the request, inside their 5 ns budget | the access waits for the eighth core edge after the request's first synchronizer stage; the SDC bounds the fields by 7,110.4 ps | `handshake` 15 |
| a write performed just before a core reset was wiped and then acknowledged | the write is repeated after the reset when its acknowledge had not reached the port | `handshake` 16 |

The head builds slice-35 and top-50. Slice-35 is run I's slice, a clean
build of that RTL; slice-33 and slice-34 (runs G and H) wrote the same final
DEF and GDS. Top-50 is run I's routed top (placed and clocked at `eee604a`,
routed at `95012fa`) finished by the head's ECO. Clone L, a checkout of
`91d703e` with a copy of run I's build, ran the ECO, the GDS and the views
(`make top-final`). Its stage keys are those of the head's flow
([runs/top49.rst](runs/top49.rst), section Top-50).

| Level | Run | DEF (sha256, first 16) | GDS (sha256, first 16) |
|---|---|---|---|
| `src_slice` | slice-35 | `e97ff8debce0ad12` | `f28421a157077902` |
| `src_top` | top-50 | `abf248c5e0dfc518` | `d9d509181b6691c7` |

On this layout `signoff run --record` gave SIGNOFF PASS on the slice (28
checks) and SIGNOFF PASS on the top (29 checks), and `make own-checks`
passed 4 of 4 scripts. `signoff run --release`, run apart, gave SIGNOFF PASS
on the slice (29 checks) and on the top (30 checks), with nothing open.

The hand-off folder (`make handoff`) holds this layout, slice-35 and
top-50: 18 files with their manifest (`MANIFEST.tsv`, sha256
`198a914a536b74c2`), whose view check passed 510 items. It is not a
declared release, because top-50 was finished from run I's routed
database and not built by a clean `make signoff` (section Status).

## Release 1.1

Release 1.1 is declared on commit `0051163`. Its RTL predates the four
repairs above. Its layout is slice-27 and top-35, which two clean clones of
that commit built alike with `make signoff` (runs C and D) and a third, on
a new machine, again (run E). `signoff run --record` and `--release` gave
SIGNOFF PASS at both levels. The release runs, what changed from release
1.0 and release 1.0 itself are in [runs/releases.rst](runs/releases.rst).

## Targets and results

Each figure is of the head: the bench, latency, coverage and mutant rows
from its RTL, every other row from its layout, slice-35 and top-50 (runs
`slice-35` and `top-50` of `runs/runs.csv`, sign-off figures in
`runs/signoff.csv`), with the own scripts and flat reports that clone L ran
on it ([runs/top49.rst](runs/top49.rst), section Top-50). Every path
through a store or deskew macro rests on their typical-only timing views with a 10% derate, so
those figures are estimates. A target that is not met says "missed".

| Target | Limit | Measured | Run |
|---|---|---|---|
| replay throughput (`bench_replay_cycles`) | 256 cycles | 256 | bench `workload` |
| store read address to output port | at most 28 cycles | 18 | specification, Replay latency |
| register request to first beat | at most 40 cycles | 31 | bench `workload`, `ready` |
| bench | every run passes | 11 of 11, with `weights` step 6, `handshake` steps 12 to 16 and the limit floor reads of `skew` step 1 | `make bench` |
| coverage | 90% lines and branches | lines 100%, branches 97.9% (top); 100%, 100% (slice) | `signoff run`, top-50 and slice-35 |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (top); 29 of 30, 17 of 20 (slice) | `signoff run`, top-50 and slice-35 |
| protocol models | pass, under 5 minutes each | pass, 2 s each | `make model` |
| two builds of one commit | equal | slice: slice-33, slice-34 and slice-35 equal; top: top-50 not built twice (not run) | runs G, H and I |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record` (28 checks) and with `--release` (29 checks) | slice-35 |
| slice routed setup SS, hold FF | met | +26.8 ps, +12.8 ps | slice-35 |
| slice static IR drop | 0.75% of the 3% | 0.516% VDD, 0.487% VSS | slice-35 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record` (29 checks) and with `--release` (30 checks) | top-50 |
| top placed WNS at SS | at least -44 ps | -111.3 ps (missed) | run I's placement, kept by top-50 |
| top routed setup before the ECO | within 30 ps of placed | -78.4 ps, 32.9 ps above placed | run I's route, kept by top-50 |
| top sign-off setup SS, hold FF | at least +15 ps setup | +25.4 ps, +12.7 ps | top-50 |
| top static IR drop | 2.25% | 1.026% VDD, 0.878% VSS | top-50 |
| top max slew, capacitance, fanout | no pin within 5% of 0.32 ns | no pin over at SS, TT or FF; worst 0.2982 ns at SS (`u_slice6/cfg_collapse[0]`) | top-50 |
| clock slew at register pins, TT | 60 ps | 46.0 ps | top-50 |
| flat setup and hold, SS and FF, both modes | met, setup +10 ps at SS, hold +10 ps at FF | functional setup +14.5 ps SS, +130.9 ps FF; hold +34.2 ps SS, +12.7 ps FF; shift setup +4,269.0 ps SS | `make check-flat-timing`, top-50 |
| slice port budgets | held at SS and FF in both modes | every group on both sides; smallest margin 7.0 ps (controls min, FF); `st_sel` 279.6 ps against 500 ps at SS (`u_slice1/st_sel[0]`) | `make check-flat-timing`, top-50 |
| flat slew inside the slices | within each pin's limit | no pin over at SS or FF | `make check-flat-timing`, top-50 |
| `make signoff` from a clean checkout | both levels to GDS, sign-off and own scripts, in one go | not run on the head; clone L reused run I's stages up to the route | top-50 |
| insertion delay, assembled block | at most 595 ps | 547.9 ps at SS | `make check-flat-timing`, top-50 |
| clock skew through the hierarchy | at most 100 ps | 72.6 ps at SS | `make check-flat-timing`, top-50 |
| slice clock budget against flat timing | within 25 ps | within 14.4 ps at SS, 8.3 ps at FF, in all eight placements | `make check-flat-timing`, top-50 |
| hold buffers | at most 10% of cell area | 5.37% (slice 5.29%, top 5.81%) | `make check-physical`, top-50 |
| SLVT share | at most 35% of cells | 18.4% | `make check-physical`, top-50 |
| channels between slices | at most 12 um | 7.8 to 10.8 um | `make check-physical`, top-50 |
| buffers without a load | none | none of 13,776 (top) and 6,688 (slice) | `make check-physical`, top-50 |
| scan chains | 18, shifting | 18 of 18 shift on the final netlists (and the slice alone, 2 of 2); chains 16 and 17 of 5,934 and 36 flops | `make check-scan-shift`, top-50 |
| control outputs after reset | none unknown | 13 of 13 known | `make check-reset-x` |
| hand-off of the head's layout | `make handoff`, `signoff run --release` at both levels | done: 18 files, manifest `198a914a536b74c2`, view check 510 passed; `--release` SIGNOFF PASS, 29 checks (slice) and 30 (top) | slice-35 and top-50 |
| slice start utilization | 54% | 53.9% | slice-6 |
| outline | at most 172,000 um2, about 2:1 | 606.5 x 278.6 um (169,003 um2), 2.18; slice 14,083 um2 of 14,200 | `signoff run`, top-50 and slice-35 |
| block cells | about 175,000 | 208,520 with trees and hold buffers (8 x 22,686 + 27,032) | `make check-physical`, top-50 |
| SRAMs | 64 in the estimate | 72 (five passes) | [runs/passes_trial.rst](runs/passes_trial.rst) |

Routed layouts: [slice](doc/layout_slice.png) (slice-35) and
[top](doc/layout_top.png) (top-50), the top's static drop on VDD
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
The head's layout signs off at both levels with `--release`, passes the own
scripts and is handed off. The ECO's slew and clock slew repair, the Liberty
view check, the slice port budgets with their check in flat timing, the
removal of buffers without a load, and the top's IR drop, clock skew, clock
slew and electrical limits are closed as well. The history of what closed
when is in [runs/releases.rst](runs/releases.rst), section Closed.

Open and weak points:

- Top-50 was not built twice, and `make signoff` has not run on the head
  from a clean checkout: clone L reused run I's stages up to the route,
  whose keys the head's flow leaves unchanged. So no release is declared on
  the head.
- Run I's placement, which top-50 keeps, read -111.3 ps against the -44 ps
  target (top-44 read -53.0 ps on the RTL before the repairs), because
  global placement put `wt_revert` and `wt_sel[4:3]` of the weight unit in
  the east margin beside the feedback receiver. The clock stage's repair
  reached +8.5 ps.
- Placement and repair do not see the slice's port budgets: the top times a
  slice input against the slice's view, whose arc holds the slice's short
  path. The ECO takes a slice input once it comes within 20 ps of its
  budget and spreads the buffers and inverters after its launch register
  evenly along the path round the slices; the register and its clock stay.
  Flat timing fails a missed budget. The ECO's figure reads about 23 ps
  above flat timing's, because it uses the slice's clock budget mean, so it
  repairs early. The chains keep their buffers, because `remove_buffers`
  stopped in the global router on a routed database
  ([runs/top49.rst](runs/top49.rst)).
- The double-spacing rule on the top's long critical nets more than doubles
  the route stage (2 h 22 min against 1 h 6 min in run F), and every ECO
  route sweeps the whole die, about 40 minutes a pass
  ([runs/release12.rst](runs/release12.rst)).
- The slice's setup at SS fell from +45.2 ps (slice-21) to +26.8 ps
  (slice-27, and slice-35 alike), on `st_busy`, whose budget did not
  change. The layout moved with the new port budgets and its repair stops
  at a 10 ps margin, so the split did not keep the slice's margin as the
  budget derivation intended.
- The scan shift check runs in Verilator, two-state, so it cannot show
  unknown bits; a net with two drivers stops its build instead.
- Each bench run places `reg_rst_n` against one phase of `reg_clk`. The
  requests held high across the end of the reset, raised during it (step 12
  of `handshake`) or acknowledged before it falls (step 13), are driven at
  that phase only.
- The Murphi models do not cover the repairs of R28 and R31; their bench
  steps do.
- The port budget table leaves 15 slice pins untimed. These are the
  `out_last` outputs of the seven slices whose copy the top does not read
  (it takes slice 3's) and the two ends of the neighbor chain (`nb_lo_in`
  and `nb_lo_out` of slice 0, `nb_hi_in` and `nb_hi_out` of slice 7), whose
  inputs are tied and whose outputs have no load.
- The stage keys name their paths, so a build folder used under another path
  (`make BUILD=...` from another checkout) rebuilds from synthesis.
- The block has 72 SRAMs against the 64 of the requirements' estimate,
  because five passes bring the placed cell count nearest 175,000 (three to
  five passes are accepted). The top has 22,045 cells as placed,
  against the requirements' estimate of 15,000 (specification, section
  Size).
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
the handshake run, of step 6 of the weights run and of the two limit
registers' floor in step 1 of the skew run, the slice's flow through placement with its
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
| `make bench-lockstep-bad`, `make bench-read-select-bad`, `make bench-held-request-bad`, `make bench-acked-request-bad`, `make bench-port-reset-ack-bad`, `make bench-late-fields-bad`, `make bench-core-reset-write-bad`, `make bench-last-beat-bad`, `make bench-idle-limit-bad`, `make bench-skew-limit-bad` | the bench fails on each assertion of `src_top`, in steps 12 to 16 of the handshake run, in step 6 of the weights run and in step 1 of the skew run, each on its own patched copy of the RTL |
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
