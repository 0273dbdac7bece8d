# Clock tree arcs of a block's timing view, from the timer
#
# write_timing_model picks the earliest and the latest register of each
# clock edge with a hardened block's own insertion counted, and then writes
# only the network latency up to that register's pin. So the top's clk arcs
# stop at the slice's clock pin: on top-31 at SS, without derates, 198.3 and
# 220.7 ps rising (u_slice2/clk, u_slice6/clk) and 232.5 ps as the latest
# falling, where report_clock_latency -include_internal_latency reads 407.9
# to 487.8 ps rising and 433.5 to 515.5 ps falling. Each arc is written here
# again from that report: the min arc takes the earliest latency for that
# edge at the port, the max arc the latest. Like every other arc of the
# view, they carry no on-chip variation derate, since the chip's timer
# applies its own. The derates are unset here, so the caller reads its
# constraints again afterwards.

# {port {rise|fall {min value max value}}} of every clock with a port source
proc clock_latencies {} {
  set found {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
      error "clock_latencies: clock [get_name $clock] has [llength $sources] sources, one port expected"
    }
    set port [get_full_name [lindex $sources 0]]
    sta::redirect_string_begin
    report_clock_latency -clock $clock -include_internal_latency -digits 4
    set text [sta::redirect_string_end]
    set edge ""
    set count 0
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} {
        continue
      }
      if {[regexp {^(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> low high]} {
        if {$edge eq ""} {
          error "clock_latencies: a latency line before any edge in the report of [get_name $clock]"
        }
        foreach side {min max} value [list $low $high] {
          if {[dict exists $found $port $edge $side]} {
            set value [tcl::mathfunc::$side $value [dict get $found $port $edge $side]]
          }
          dict set found $port $edge $side $value
        }
        incr count
        set edge ""
      }
    }
    foreach edge {rise fall} {
      if {![dict exists $found $port $edge]} {
        error "clock_latencies: no latency of a $edge edge of [get_name $clock] in:\n$text"
      }
    }
  }
  return $found
}

# Writes the timer's latencies into the clock tree arcs of the view at path,
# and prints each arc before and after.
proc clock_tree_arcs {path} {
  unset_timing_derate
  set latencies [clock_latencies]
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set pin ""
  set side ""
  set edge ""
  set written 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> side]} {
    } elseif {$side ne "" && [regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge]} {
    } elseif {$edge ne "" && [regexp {^(\s*values\(")(-?[\d.]+)("\);.*)$} $line -> head old tail]} {
      if {![dict exists $latencies $pin $edge $side]} {
        error "clock_tree_arcs: $path has a $side clock tree arc on $pin, which is no clock port"
      }
      set new [dict get $latencies $pin $edge $side]
      puts [format "clock_tree_arcs: %s %s %s: %.3f written by write_timing_model, %.3f from report_clock_latency" \
        $pin $side $edge $old $new]
      set line "$head[format %.5f $new]$tail"
      set edge ""
      incr written
      if {$written % 2 == 0} {
        set side ""
      }
    }
    lappend out $line
  }
  set expected [expr {4 * [dict size $latencies]}]
  if {$written != $expected} {
    error "clock_tree_arcs: $written clock tree values in $path, $expected expected"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
}
