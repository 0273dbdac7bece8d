# Clock tree arcs of a block's timing view, from the timer
#
# write_timing_model gives each clock port a min_clock_tree_path and a
# max_clock_tree_path arc that do not agree with report_clock_latency in the
# same session. On top-31 at SS its clk arcs read 198.3 ps (min, rise),
# 433.5 ps (min, fall), 220.7 ps (max, rise) and 232.5 ps (max, fall), where
# report_clock_latency -include_internal_latency reads 390.7 to 498.9 ps
# rising and 411.8 to 527.5 ps falling, and none of the four values is the
# arrival of any pin of the design. So each arc's value is written here again
# from report_clock_latency -include_internal_latency of the same session:
# the min arc takes the earliest latency of the clock's registers for that
# edge at the port, the max arc the latest, with the internal latency of a
# block's own view counted in.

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
