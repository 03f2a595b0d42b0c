# =============================================================================
# leaf_slew.tcl
# Clock slew on the ECO's new leaves
# =============================================================================

# A flat session of the changed top (scripts/flat_timing/session.tcl) on
# sign-off's netlists and parasitics at one corner. Every clock pin of a new
# flop and the input of each new leaf buffer is held to the limit.

source [file join [file dirname [info script]] .. scripts flat_timing session.tcl]

run_checked leaf_slew {
  if { [load_design] } {
    set limit [setting LEAF_SLEW_LIMIT_PS]
    set sinks [get_pins -quiet [setting LEAF_SLEW_SINKS]]
    set buffers [get_pins -quiet [setting LEAF_SLEW_BUFFERS]]
    if { [llength $sinks] == 0 || [llength $buffers] == 0 } {
      miss "no new flop clock pin ([llength $sinks]) or leaf buffer input ([llength $buffers]) found"
    }
    report ""
    report "Slew limit $limit ps at [setting MEASURE_CORNER]"
    report [format "  %8s  %s" "Slew ps" "Pin"]
    set worst 0
    set over 0
    foreach pin [concat $buffers $sinks] {
      set slew [ps [get_property $pin slew_max]]
      set worst [expr { max($worst, $slew) }]
      if { $slew > $limit } { incr over }
      report [format "  %8.1f  %s" $slew [get_full_name $pin]]
    }
    report [format "Pins %d, worst %.1f ps, %d over %s ps" [llength [concat $buffers $sinks]] $worst $over $limit]
    if { $over > 0 } {
      miss [format "%d new clock pins over %s ps (worst %.1f)" $over $limit $worst]
    }
  }
}
