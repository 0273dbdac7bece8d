# src_slice clock tree: the stage after placement, not written yet
#
# It will disconnect the macro clock pins before the tree is built and hang
# them on the register tree after it, behind their clock gates, with clock
# wires estimated on M5. Once the tree is built the SDC is sourced again, so
# the port budgets count from the mean arrival, and hold is repaired at the
# fast corner with room left at the macro pins by the floorplan's keep-outs.
# Its figures give the slice's clock budget to the top.
error "clock: the slice's clock tree stage is not written yet"
