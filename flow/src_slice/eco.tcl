# src_slice ECO: none yet
#
# A later ECO will be a script on the routed database that make rebuilds, with
# its own sign-off configuration and a [frozen] table.
error "eco: the slice has no ECO"
