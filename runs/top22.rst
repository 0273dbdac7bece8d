Clean-checkout runs of make signoff: top-20 to top-22
=====================================================

``make signoff`` ran for the first time from a clean checkout: a clone of
the commit in a cache folder, with ``build/`` an empty link, six threads a
level, the slice's ``signoff run`` beside the top's build. Three runs were
started, none reached the top's sign-off run.

=========  ===========  ============================================  ==============================
Run        Commit       What it carried                               End
=========  ===========  ============================================  ==============================
top-20     ``2f7b87e``  the input slew limit of the timing views      stopped in the top's
                        (320 ps at every input pin)                   placement (DPL-0036)
top-21     ``4c05ac5``  the same, and M7 over the slices, on a        stopped in ECO round 1, by
                        branch (electrical record, attempt 4)         hand, to free the cores
top-22     ``687700c``  the same as top-20, and the legalizer's       stopped in ECO round 1
                        reach across the die                          (DRT-1231), see below
=========  ===========  ============================================  ==============================

The slice
---------

Each run built the slice from its sources and signed it off with
``--record``: SIGNOFF PASS with 27 checks every time (lock, frozen, antenna,
rebuilt, levels, faults and record not applicable). The runs differ in the
last digits: setup +45.0 ps (top-20, top-21) and +45.2 ps (top-22), hold
+9.2 ps, 20,371 cells from synthesis, 14,083 um2. Their GDS files differ
too, so runs at the same thread count on this machine are not bit for bit
the same. Top-22's slice is called slice-14 below. Its views now carry the
input slew limit, 132 pins and buses in each corner's Liberty.

Top-20: placement
-----------------

The top's placement stopped::

    [INFO DPL-0035]  u_station1.slice_wt_sel\[2\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

The legalizer found no site within its default reach (500 sites, 100 rows,
about 27 um), because the channel rows are held back during placement and a
cell that global placement leaves in a column channel can be farther than
that from a row. Commit ``687700c`` gives that legalization a reach of
1000 by 250 um. Legalizing top-20's global placement with that reach, in a
session of its own and without the station registers' moves that precede
it in the stage, moved no cell farther than 112.7 um, and nothing failed. The make target went on to the sign-off runs
and the own scripts, which failed for want of the top's database (``signoff:
3 of 4 steps failed``).

Top-21 and top-22: stages
-------------------------

Figures at SS from each stage's own report:

==========================  =================  =================
Stage                       top-22             top-21 (M7 over
                                               the slices)
==========================  =================  =================
placed WNS, hold            -39.7, +12.7 ps    -28.5, +12.7 ps
placed cells                21,659             21,737
clock tree WNS, hold        +11.9, +13.4 ps    -23.0, +14.1 ps
cells after the tree        26,304             26,409
global route after the      -12.8 ps           -10.7 ps
tree
after the repair on it      -215.4 ps          +0.1 ps
routed again globally       -64.0 ps           -57.2 ps
slew pins at global route   138                69
router markers              0                  3
routed, extracted (ECO      -55.9 ps, hold     -76.2 ps, hold
stage's first reading)      +5.7 ps            +4.9 ps
slew pins routed (SS)       187, 45 of them    94
                            at slice pins
==========================  =================  =================

Top-19 read -50.3 ps and 260 slew pins at the same point. The 45 slice pins
are new to the count: the views' limit now lets the top see them.

Top-22: ECO round 1
-------------------

The first round's detailed route stopped::

    [ERROR DRT-1231] Pin u_output.g_bank\[4\].entry\[284\]$_DFF_P_/SE does not have access point

on a flop that the ECO did not touch. The stage's retry for this case had
never fired in a trial and did not fire here: its pattern looked for text in
the Tcl error, which carries only the code (``DRT-1231``), and the log file
is not yet written when the error is caught (seen in a small session).
Commit ``cc2e2ea`` read the pin from the router's messages, teed into a
string. ``make signoff`` of that commit then ran again in the same folder:
the stages whose inputs had not changed were kept by their keys (the slice
and the top up to its route stage), the slice's sign-off ran again and
passed, and the first ECO round ran again. The retry now fired::

    eco: no access point on u_output.g_bank\[4\].entry\[284\]$_DFF_P_/SE, net net10890 routed again
    eco: 4983 violations left by the router
    eco: setup WNS -14.8 ps (was -55.9), hold WNS 6.7 ps (was 5.7)
    eco: pins over the slew, capacitance and fanout limits: 107 0 0 (were 187 0 0)

The second detailed route in the same session fell from 10,345 markers to
4,983 in four iterations and did not move in the other 60 (1,866 shorts,
1,764 end-of-line keep-outs, 566 spacing among them).
While that round was routing, a kill meant for top-21's make also stopped
this run's outer ``make signoff``; the top's own make went on and was
stopped by hand as the second round began on the broken database. Commit
``b3f3fb3`` took the retry out, so that a run stops there rather than going
on with a broken layout.

A fresh session serves. On a copy of top-22's routed database and SPEF, the
first round was run up to its detailed route, which stopped on the same pin,
and its database as it stood before the route was written; a new OpenROAD
session read it, destroyed ``net10890``'s wires and routed: 5,362 markers
after the first iteration, then 89, 31 and 0. Commit ``5a97f57`` makes that
the stage's way: on DRT-1231 the round writes its pre-route database and a
retry file and stops, and the make recipe runs it again (``ECO_ATTEMPT`` 1
and 2) to route only. The recipe's loop, run by hand on another copy:

==============================  =========================================
Attempt                         Result
==============================  =========================================
0 (the round)                   112 cells new, resized or moved, 230 nets
                                to route; DRT-1231 on the SE pin of
                                ``u_output.g_bank[4].entry[284]``, retry
                                file written
1 (fresh session)               ``net10890`` routed again; 0 markers
round's result                  setup -14.9 ps (was -55.9), hold +6.7 ps
                                (was +5.7), 108 slew pins (were 187)
==============================  =========================================

The recipe itself was run only with a stand-in for OpenROAD (pass on the
second attempt, fail three times, fail without a retry file).

The second round then ran on that copy in the same way (one attempt, no
retry needed). With both corners loaded, as the stage reads them:

==============================  ===========  ===========  ===========
Copy of top-22 (by hand)        routed       ECO round 1  ECO round 2
==============================  ===========  ===========  ===========
setup WNS, SS                   -55.9 ps     -14.9 ps     +8.1 ps
hold WNS                        +5.7 ps      +6.7 ps      +6.7 ps
slew pins over the limit        187          108          98
of them at slice pins           45                        26
router markers                  0            0            0
==============================  ===========  ===========  ===========

Top-19 ended its two rounds at +10.2 ps and 87 slew pins, none of them at
slice pins, which its views did not let it count. These figures come from a
copy run by hand, not from ``make signoff``; no GDS, views, sign-off run or
own scripts were run on it, only flat timing (``scripts/flat_timing.tcl``
with slice-14 in the eight places and the copy's final netlist and SPEF):

================================  ================  ================
Item                              SS                FF
================================  ================  ================
setup WNS, functional             +5.7 ps           +114.7 ps
hold WNS, functional              +23.5 ps          +1.5 ps
pins inside the slices over       26                21
their slew limit
worst of them                     570 ps            576 ps
top pins over the limit (note)    72                51
``clk`` insertion                 531.1 ps          329.5 ps
``clk`` skew                      67.5 ps           43.3 ps
slice clock budget                within 12.5 ps,   within 8.0 ps,
                                  all eight         all eight
================================  ================  ================

The worst pin inside the slices is the input buffer of ``u_slice0``'s
``nb_lo_in[1]``.

The shift mode met setup (+4,200.9 ps SS, +4,558.5 ps FF) and hold
(+23.5 ps SS, +1.5 ps FF), every clock pin clocked.

So on this copy flat setup and hold are met in both modes at both corners
(top-19: -65.9 ps at SS), and the slew inside the slices falls from
192 pins to 26. The remaining slew pins at both levels are the open
electrical item.

What was not run
----------------

* No clean-checkout run reached the top's ECO result, GDS, views, the top's
  sign-off run or the own scripts. The top's sign-off figures in the README
  stay those of top-19; the copy of top-22 above is quoted beside them and
  named as such.
* The copy's ECO ran the committed ``eco.tcl`` of commit ``5a97f57`` through
  a shell loop equal to the make recipe, not through make.
* Top-21 was stopped by hand in its first ECO round, with its detailed
  route at 3 markers, to give top-22 the cores; its ECO figures are not
  known.
* The legalizer's new reach ran only on top-20's global placement and in
  top-22.
