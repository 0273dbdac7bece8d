# Written for check-flat-timing-bad: a copy of a SPEF without its first net
# whose driver is a cell pin, so that one driver inside the block has no
# parasitics. awk -f this file TOP.spef > BAD.spef; the dropped net's
# header goes to stderr.
# drops the first net whose driver is a cell pin
/^\*D_NET/ { inside = 1; buffer = $0 "\n"; driven = 0; next }
inside {
  buffer = buffer $0 "\n"
  if ($0 ~ /^\*I [^ ]+ O/) driven = 1
  if ($0 ~ /^\*END/) {
    inside = 0
    if (driven && !dropped) { dropped = 1; split(buffer, first, "\n"); print first[1] > "/dev/stderr"; next }
    printf "%s", buffer
  }
  next
}
{ print }
