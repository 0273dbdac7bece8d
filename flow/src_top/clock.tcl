# src_top clock tree: the next stage after global route, not written yet
#
# It will open the channel blockages to buffers, take the clock from the
# middle of the south edge up the central column channel as a trunk, and split
# it as an H-tree to the eight slice clock pins in the middle channel. The
# top's own registers hang on branches from the same root, balanced to the
# slices' registers by the slice's clock budget. The SDC is sourced again once
# the tree is built, so the port budgets follow the mean arrival.
error "clock: the top's clock tree stage is not written yet"
