# Bad case of the flat timing check (flow/checks.mk, check-flat-timing-bad):
# the slice's st_sel inputs get a max budget of 50 ps, which no layout of
# the top can meet, since the stations' registers launch them.
s/^set_input_delay {\*}\$core -max 500 \[get_ports {st_sel\[\*\]}\]$/set_input_delay {*}$core -max 50 [get_ports {st_sel[*]}]/
