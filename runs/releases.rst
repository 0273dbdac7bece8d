Releases of the retry combiner
==============================

A release of ``src_top`` with its eight ``src_slice`` partitions is declared
on one commit, once a clean clone of that commit has been built to GDS and
signed off at both levels. Release 1.1 is the current one.

Release 1.1
-----------

Release 1.1 is declared on commit ``0051163``. Two clean clones of it beside
the project's folder, with ``build/`` an empty link and nothing pulled in,
ran ``make signoff`` side by side (runs C and D, release 1.1 record, section
Release runs C and D). They built the same layout: slice-27 and slice-28,
top-35 and top-36 have equal final DEF, GDS, netlist and SPEF (apart from
its date line) at both levels.

=============  ========================  ========================
Level          DEF (sha256, first 16)    GDS (sha256, first 16)
=============  ========================  ========================
``src_slice``  ``27998cd168537766``      ``5303b344a3e4e839``
``src_top``    ``b2d5a172b5d145b7``      ``daaff312387ecd5d``
=============  ========================  ========================

Run C ended in ``signoff: 0 of 4 steps failed``. ``signoff run --record``
gave SIGNOFF PASS on the slice (28 checks) and on the top (29 checks), and
the four own scripts passed. Run D's slice passed in the same way (28
checks) and its own scripts passed, but its top sign-off process was
stopped by the out-of-memory killer while three sign-off runs shared the
machine, so run D ended in ``signoff: 1 of 4 steps failed``. Run again on
the same databases, it gave SIGNOFF PASS on the top (29 checks). On run C's
layout ``signoff run --release`` gave SIGNOFF PASS on the slice (29 checks).
A third clean build on a new machine (run E, slice-29 and top-37) wrote the
same final files at both levels again, its slice signed off with
``--record`` (28 checks), and ``signoff run --release`` on its top gave
SIGNOFF PASS (30 checks) with nothing open.

What changed from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``optimize_mirroring`` runs in a fresh session at the start of the stage
  after placement and after the clock tree. At the end of the clock stage it
  had flipped one cell of 8,226 differently from run to run, which made the
  top follow one of two families. GDS files are written without dates.
* The top's route stage keeps its first global route. The setup repair on
  the global routes and the second global route had put the long outward
  control wires on M2 and M3.
* The ECO counts and repairs slew against 95% of the limit, and its last
  round repairs and routes again while a pin is over, or stops.
* The Liberty views' clock tree arcs come from ``report_clock_latency``, and
  ``make handoff`` compares every view with the timer on its layout.
* The slice's port budgets were split again (slice floorplan document,
  section Port budgets). The detector, control, decoder and ``scan_out``
  ports get 625 ps, ``scan_in`` gets 650 ps, and the scan ports get 6 ns in
  shift mode.
* The scan stage removes buffers and inverters left without a load, and the
  physical check fails on one.

After the release commit
~~~~~~~~~~~~~~~~~~~~~~~~

* The bench's handshake run holds a request high across the end of
  ``reg_rst_n`` (step 12, commit ``e0f3e2f``), and holds one that was
  acknowledged before the reset (step 13, commit ``0c17cfa``).
* The top's route stage gives a double-spacing rule to the long nets of
  paths with less than 100 ps of setup slack at the clock stage (commit
  ``b4cf398``). On top-37's clock-stage database it took routed setup before
  the ECO from -87.9 to +5.3 ps (trial top-38, release 1.1 record, section
  Closure attempts after run C). No full ``make signoff`` has run with it,
  so the release layout does not have it.
* The flat timing check judges every slice port budget (commit
  ``5d57266``). It fails top-47 on ``st_sel`` (572.5 ps against 500 ps at
  SS), and the ECO repairs slice inputs near their budget (commit
  ``91d703e``). Its layout, top-50, holds every budget (``st_sel`` at
  279.6 ps), signs off at both levels and fills the hand-off folder. It was
  finished from run I's routed database, not built by a clean ``make
  signoff``, so no release is declared on it (record The st_sel port
  budget, top-49 and the head's ECO).

Release 1.0
-----------

Release 1.0 is declared on commit ``103e5cc``, whose layout slice-21 and
top-31 were built by one ``make signoff`` in a clean clone of that commit,
with ``build/`` an empty link and nothing pulled in (record Clean-checkout
runs of make signoff: top-27 to top-31). The run ended in ``signoff: 0 of 4
steps failed``. ``signoff run --record`` gave SIGNOFF PASS on the slice (28
checks) and on the top (29 checks), and the four own scripts passed.
``signoff run --release`` then gave SIGNOFF PASS on the same layouts, slice
(29 checks) and top (30 checks), with nothing open. The hand-off folder, the
flat reports and the own scripts' bad cases were built and run on that
layout in the same clone.

Release 1.0's layout passed, but a rebuild of its flow did not. A second
clean ``make signoff`` of ``d12373f``, whose flow, constraints and RTL equal
``103e5cc``, built slice-22 and top-32 and ended in SIGNOFF FAIL at the top.
Its electrical check found one slew pin at the limit (``wire12619/A``,
0.32 ns at SS), which the ECO's second round had left (release 1.1 record,
section Top-32: the rebuild of release 1.0). The slice's clock stage had
mirrored one cell differently (8,225 cells against 8,226), and the top then
followed another placement and route.

Closed
------

* Specification, interface, review table, protocol models and their
  findings.
* Reference model, RTL of both levels and the self-checking bench, passing
  every run. Coverage and mutants pass and run in CI, and so do the bad
  cases of the lockstep and read pointer assertions and of steps 12 and 13
  of the handshake run, which hold a request high across the end of
  ``reg_rst_n``, raised during the reset or acknowledged before it.
* Constraints for the functional and shift modes at both levels.
* Repeatable builds. Three clean ``make signoff`` runs of ``0051163`` (runs
  C and D side by side, run E on a new machine) built equal final files,
  and runs C and D built equal layouts at every stage of both levels
  (release 1.1 record, section Release runs C and D), after
  ``optimize_mirroring`` moved into a fresh session and GDS dates were
  cleared. ``scripts/compare_builds.py`` finds the first stage at which two
  builds differ.
* ``make signoff`` of the release commit in one go (run C). Both levels
  reach GDS with the ECO, give SIGNOFF PASS with ``--record``, and pass the
  four own scripts. ``signoff run --release`` passes at both levels on the
  release layout (slice on run C's, top on run E's, which is equal).
* The ECO leaves no pin within 5% of the slew limit, and its last round
  repairs and routes again while one is over, or stops.
* Liberty views. The clock tree arcs come from ``report_clock_latency``, and
  ``make handoff`` compares every view with the timer on its layout, with a
  bad case.
* Slice port budgets hold on both sides in both modes at SS and FF (record
  Flat reports on slice-35 and top-50), and flat timing fails a missed
  one.
* No buffer without a load. The scan stage removes them and the physical
  check fails on one.
* The top's static IR drop, the flat clock skew, the clock slew at the
  register pins and the electrical limits, on top-35.
