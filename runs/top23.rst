Clean-checkout runs of make signoff: top-23 to top-26
=====================================================

Each run is ``make signoff`` in a clone of its commit in a cache folder,
with ``build/`` an empty link, six threads a level, the slice's
``signoff run`` beside the top's build and the own scripts beside the top's
``signoff run`` (commit ``6e8138d``).

=========  ===========  ============================================  ==============================
Run        Commit       What it carried                               End
=========  ===========  ============================================  ==============================
top-23     ``6e8138d``  the ECO of ``5a97f57`` (two rounds, a fresh   lost in the top's sign-off
                        session when a pin has no access point)       run: the machine was shut
                                                                      down
top-24     ``fb058b5``  the same, with buffers along the way round    lost in the top's placement,
                        the slices and a tie cell beside each tied    with the same shutdown
                        slice pin (electrical record, attempts 5
                        and 6)
top-25     ``fb058b5``  as top-24, on a new machine                   see below
top-26     ``6e8138d``  as top-23, on a new machine, beside top-25    see below
=========  ===========  ============================================  ==============================

Top-23 and top-24: what was read before the shutdown
----------------------------------------------------

Top-23's slice (slice-15) signed off: SIGNOFF PASS with 27 checks. The top
routed at -31.6 ps of setup at SS with 168 pins over the slew limit. The
ECO's first round ended at +3.1 ps setup, +5.3 ps hold and 80 slew pins,
with no pin left without an access point; the second round changed 9 cells
and ended at +3.1 ps, +5.3 ps and 69 slew pins. The top's ``signoff run``
had passed its checks up to placement when the machine was shut down. Its
build folder, logs and reports went with the machine, so these figures,
read from the log while it ran, have no report behind them in this record.

Top-24 had not left the top's placement. Both runs were started again on the
new machine, side by side: top-25 (``fb058b5``) and top-26 (``6e8138d``).

Top-25 and top-26: figures read from their logs
-----------------------------------------------

Both runs went to the end of ``make signoff``; each ended in ``make``'s
error. The slices (slice-16 in top-25, slice-17 in top-26) each ended in
SIGNOFF PASS with 27 checks.

======================================  ==============  ==============
Item                                    top-25          top-26
                                        (``fb058b5``)   (``6e8138d``)
======================================  ==============  ==============
cells after the tree                    26,134          26,131
setup and hold after the tree (SS)      +13.4, +12.6    +13.4, +12.6
global route, worst slew pin            ``_22461_/A``,  ``u_slice0/
                                        555 ps          nb_lo_in[1]``,
                                                        929 ps (tie)
routed: setup WNS, hold WNS             -19.2, -0.4 ps  -31.6, +5.4 ps
routed: slew pins                       164             168
ECO round 1: cells changed              308             120
ECO round 1: setup, hold, slew pins     +3.3, +10.9     +3.1, +5.3
                                        ps, 8           ps, 80
top's ``signoff run --record``          SIGNOFF FAIL    SIGNOFF OPEN
own scripts                             2 of 4 pass     2 of 4 pass
======================================  ==============  ==============

In both runs the scan shift check and the flat timing check failed. Which
items failed in top-25's sign-off run, and why the two own scripts failed,
was not read before this record was written: the reports are in each
run's ``build/signoff/`` and have not been read. So ``make signoff`` from a
clean checkout has still not passed, and release 1.0 is not declared.
The detour buffers of attempt 6 (top-25) left 8 slew pins after the first
ECO round against 80 without them (top-26), at the same setup.
