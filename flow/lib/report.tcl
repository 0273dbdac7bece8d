# Figures of a stage, printed and kept in build/<design>/<stage>.metrics
proc report_stage {stage {timing 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set flops 0
  set slvt 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      set name [$master getName]
      if {[string match *DFF* $name] || [string match SDF* $name]} {
        incr flops
      }
      if {[string match *_SL $name]} {
        incr slvt
      }
    }
  }
  set figures [dict create \
    core_area_um2 [format %.1f $core_area] \
    cells $cells \
    flops $flops \
    cell_area_um2 [format %.1f $cell_area] \
    tap_area_um2 [format %.1f $tap_area] \
    macro_area_um2 [format %.1f $macro_area] \
    utilization_pct [format %.1f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
    slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]]
  if {$timing} {
    dict set figures setup_wns_ps [format %.1f [sta::worst_slack -max]]
    dict set figures setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
    dict set figures hold_wns_ps [format %.1f [sta::worst_slack -min]]
  }
  set handle [open [file join $::build_dir $stage.metrics] w]
  dict for {key value} $figures {
    puts $handle "$key $value"
    puts "$stage: $key $value"
  }
  close $handle
}
