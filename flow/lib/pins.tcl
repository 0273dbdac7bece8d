# Spreads pins evenly over a stretch of one die edge, each on a track of its
# layer. Edges are north, south, west and east; from and to are in um along it.
proc place_edge_pins {names edge from to layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
    set size {0.024 0.192}
  } else {
    set tracks [$grid getGridY]
    set size {0.192 0.024}
  }
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]
    set track [lindex $tracks [lsearch -sorted -integer -bisect $tracks $along]]
    set along [expr {double($track) / $dbu}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along 0] }
      west { set location [list 0 $along] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Port names that match the patterns, bit order within each pattern
proc port_names {args} {
  set names {}
  foreach pattern $args {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}
