# Timer figures of a routed layout or of a view's wrapper, for check_views.py

set stage $::env(VIEWS_STAGE)
set work $::env(VIEWS_WORK)
set ports $::env(VIEWS_PORTS)

# Worst setup and hold slack of each port and edge in ps, and whether a
# set_max_delay or a timing check gives it, or "none" where no constrained path
# starts or ends at the port
proc port_slacks {ports config handle} {
  foreach name $ports {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      error "check_views: no port $name"
    }
    set side [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        set value none
        set kind none
        foreach end [find_timing_paths -${edge}_$side $port -path_delay $delay -group_path_count 1] {
          set slack [get_property $end slack]
          if {$value eq "none" || $slack < $value} {
            set value [format %.3f $slack]
            set kind [expr {[$end is_path_delay] ? "path_delay" : "check"}]
          }
        }
        puts $handle "slack $config $name $edge $check $value $kind"
      }
    }
  }
}

# Earliest and latest clock latency of each edge at every clock port
# Every line of the report must be known, so that a changed format stops the
# check instead of dropping a figure.
proc port_latencies {config handle} {
  set found {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
      error "check_views: clock [get_name $clock] has [llength $sources] sources"
    }
    set port [get_full_name [lindex $sources 0]]
    sta::redirect_string_begin
    report_clock_latency -clock $clock -include_internal_latency -digits 4
    set text [sta::redirect_string_end]
    set edge ""
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} {
      } elseif {[regexp {^(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> low high]} {
        if {$edge eq ""} {
          error "check_views: latency before an edge in the report of [get_name $clock]"
        }
        foreach side {min max} value [list $low $high] {
          if {[dict exists $found $port $edge $side]} {
            set value [tcl::mathfunc::$side $value [dict get $found $port $edge $side]]
          }
          dict set found $port $edge $side $value
        }
        set edge ""
      } elseif {!($line eq "" || [regexp {^Clock \S+$} $line] || [regexp {^min\s+max$} $line]
          || [regexp {^-+$} $line] || [regexp {^-?[\d.]+\s+skew$} $line]
          || [regexp {^(-?[\d.]+\s+)+(source|network|internal clock) latency( \S+)?$} $line])} {
        error "check_views: unknown line in the clock latency report of [get_name $clock]: $line"
      }
    }
    foreach edge {rise fall} {
      if {![dict exists $found $port $edge]} {
        error "check_views: no $edge latency of [get_name $clock] in:\n$text"
      }
    }
  }
  dict for {port edges} $found {
    dict for {edge sides} $edges {
      puts $handle "latency $config $port $edge [dict get $sides min] [dict get $sides max]"
    }
  }
}

# The session's constraints for the wrapper
# write_sdc keeps each port delay of at_mean_arrival with its reference pin,
# which the wrapper does not have. So the pin's clock arrival (late for -max,
# early for -min) is added to an input delay and taken from an output delay,
# which times the wrapper's ports exactly as the layout's.
proc wrapper_sdc {path} {
  set raw $path.raw
  write_sdc -no_timestamp $raw
  set handle [open $raw]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  foreach line $lines {
    if {[regexp {^current_design } $line] || [regexp {get_lib_cells} $line]} {
      continue
    }
    if {![regexp {^(set_(input|output)_delay) (-?[\d.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
        $line -> command direction value head pin tail]} {
      if {[string match *-reference_pin* $line]} {
        error "check_views: unknown port delay in $raw: $line"
      }
      lappend out $line
      continue
    }
    set edge [expr {[string match *-clock_fall* "$head$tail"] ? "fall" : "rise"}]
    set sides [lmap side {min max} {expr {[string match "*-$side *" "$head$tail "] ? $side : [continue]}}]
    if {![llength $sides]} {
      set sides {min max}
    }
    set reference [get_pins -quiet $pin]
    if {[llength $reference] != 1} {
      error "check_views: reference pin $pin not found once"
    }
    foreach side $sides {
      set arrival [get_property $reference arrival_${side}_$edge]
      set number [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
      set words [string map [list " -min " " " " -max " " "] " $head$tail "]
      lappend out "$command [format %.4f $number] [string trim $words] -$side"
    }
  }
  set handle [open $path w]
  puts $handle [join $out "\n"]
  close $handle
}

if {$stage eq "layout"} {
  # routed database, with the slice's view of the corner for the top
  set level $::env(VIEWS_LEVEL)
  set layout $::env(VIEWS_LAYOUT)
  source flow/$level/setup.tcl
  read_db $layout/final.odb

  # constraints as the views stage reads them, without drivers
  set ::clock_tree_built 1
  if {$level eq "src_slice"} {
    set ::views_without_drivers 1
    read_sdc $sdc_func
    source $rc_script
  } else {
    top_layer_rc
    set handle [open $sdc_func]
    set text [read $handle]
    close $handle
    set lines [lmap line [split $text "\n"] {expr {[string match set_driving_cell* [string trim $line]] ? [continue] : $line}}]
    set handle [open $work/driverless.sdc w]
    puts $handle [join $lines "\n"]
    close $handle
    read_sdc $work/driverless.sdc
  }
  read_spef $layout/final.spef

  set handle [open $work/layout.txt w]
  port_latencies derated $handle
  port_slacks $ports derated $handle
  wrapper_sdc $work/derated.sdc

  # without derates, as write_timing_model writes the view
  unset_timing_derate
  port_latencies nominal $handle
  port_slacks $ports nominal $handle
  wrapper_sdc $work/nominal.sdc
  close $handle
} elseif {$stage eq "wrapper"} {
  # the view alone, every pin on a port of its own name
  read_liberty $::env(VIEWS_LIB)
  read_verilog $work/wrapper.v
  link_design view_wrapper
  set config $::env(VIEWS_CONFIG)
  read_sdc $work/$config.sdc
  set handle [open $work/wrapper_$config.txt w]
  port_slacks $ports $config $handle
  close $handle
} else {
  error "check_views: VIEWS_STAGE is $stage, layout or wrapper expected"
}
