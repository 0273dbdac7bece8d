Slice, first placements
=======================

The first placements of the complete slice RTL, through timing-driven global
placement, ``repair_design`` and detailed placement, timed at SS with ideal
clocks, 5% derates and 25 ps of setup uncertainty. Overflow and DRC are not
known before global routing.

Run slice-1: a status port path and an unbuffered scan enable
-------------------------------------------------------------

The worst paths all started at ``st_sel``::

    st_sel[4] (input)  u_readout.st_data[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  -4.00
    st_sel[4] (input)  u_readout.st_data[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  -2.00

``st_sel`` steers the read mux in front of the ``st_data`` register in the same
cycle, which the specification requires (``st_data`` one cycle after
``st_sel``). With the general budget of 610 ps outside, the slice had 254 ps
for an input buffer and seven gates. The control stations are at most about
400 um from a slice pin, about 300 ps, so the top can give more. We set the
``st_sel`` budget to 500 ps, which leaves the slice 364 ps.

The electrical report showed every SE pin of the 2,823 scan flip-flops on the
bare ``scan_en`` net::

    u_input.beat_data[2]$_DFF_P_/SE   320.00 16489.40 -16169.40 (VIOLATED)

``scan_en`` is held by case analysis in both modes, so ``repair_design`` left
its net alone. The placement stage now frees the scan controls from case
analysis after reading the SDC. Global placement then failed with
``RSZ-3006 Failed to insert buffer before loads for net scan_en``, because the
clock gates, which take ``scan_en`` on their test pin, were marked
dont_touch. Every ICG is on the list of cells not to use, so repair can't
resize them anyway. The dont_touch was dropped, and the placement stage now
checks that the set of clock gates is the same before and after.

Run slice-2 and slice-3
-----------------------

==========================  ========  ========  ========
Figure                      slice-1   slice-2   slice-3
==========================  ========  ========  ========
setup WNS (ps)              -4.0      80.8      57.0
setup TNS (ps)              -6.0      0.0       0.0
hold WNS (ps)               27.4      31.7      27.3
cells                       16,209    16,280    16,365
cell area (um2)             2,331.4   2,365.0   2,368.5
utilization (%)             53.6      53.9      53.9
==========================  ========  ========  ========

Slice-3 ran on the RTL with the four-stage combiner. Its worst paths are the
output ports, with the register beside the pin and 254 ps inside the slice::

    u_output.out_data[47]$_DFF_P_/QN  out_data[47] (output)  56.98
    u_output.out_data[15]$_DFF_P_/QN  out_data[15] (output)  59.10
    u_capture.busy$_SDFF_PP0_/QN      st_busy (output)       68.30

The worst path between registers has 223 ps of slack, from a replay weight to
a product term of the combiner. No path points at the RTL. SLVT cells are 24%
of the cells.

Checks seen to fail
-------------------

Each check of the flow was seen to stop a stage on a bad input:

* the supply check, on a floorplan whose clock gates were marked dont_touch
  before ``global_connect``, which skips such cells:
  ``check: 10 supply pins are unconnected, such as {g_store[0].u_gate.u_icg/VDD}``;
* the constraint check, on an SDC with a line naming a pin that does not
  exist: ``[WARNING STA-0363] pin 'u_nothing/D' not found.`` then
  ``floorplan.log: a constraint matches nothing``;
* the macro check, on a floorplan with a west store left in R0:
  ``check: the pins of u_store.g_pass[0].u_ram.u_macro face no standard-cell rows``;
* the endpoint check, on an SDC with only the clock:
  ``Warning: There are 170 unconstrained endpoints.``

Not checked yet
---------------

Hold was read at SS only, before the clock tree, with ideal clocks. The macros
are timed with their typical view and the 10% derate, so their paths are
estimates. ``signoff run --early`` on the slice-3 database gave SIGNOFF
PARTIAL with nothing failed (lock, placement taps, exceptions, constrained,
sdc).
