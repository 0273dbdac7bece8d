# src_top ECO round: follows routing, not written yet
#
# It will read the routed database and signoff's parasitics for each corner,
# repair setup and hold with incremental global routing, legalize only new and
# resized cells, and reroute the nets whose pins changed.
error "eco: the top's ECO stage is not written yet"
