# =============================================================================
# new_paths.tcl
# Setup and hold of the ECO's changed registers
# =============================================================================

# A flat session of the changed top (scripts/flat_timing/session.tcl) on
# sign-off's netlists and parasitics. Every D pin of a changed register is
# listed with its worst setup or hold slack, and held to the ECO's limit.

source [file join [file dirname [info script]] .. scripts flat_timing session.tcl]

run_checked new_paths {
  if { [load_design] } {
    set side [setting NEW_PATHS_SIDE]
    set limit [setting NEW_PATHS_LIMIT_PS]
    set patterns [setting NEW_PATHS_REGISTERS]
    set check [expr { $side eq "max" ? "setup" : "hold" }]

    set pins {}
    foreach pattern $patterns {
      set found [get_pins -quiet $pattern/D]
      if { [llength $found] == 0 } {
        miss "no register matches $pattern"
      }
      set pins [concat $pins $found]
    }
    report ""
    report "Changed registers [llength $pins], $check slack limit $limit ps"

    set ends [find_timing_paths -to $pins -path_delay $side -group_path_count [expr { 2 * [llength $pins] }] \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set timed {}
    set worst inf
    set below 0
    set lines {}
    foreach end $ends {
      set endpoint [get_full_name [get_property $end endpoint]]
      if { [dict exists $timed $endpoint] } { continue }
      set slack [ps [get_property $end slack]]
      dict set timed $endpoint $slack
      set worst [expr { min($worst, $slack) }]
      if { $slack < $limit } { incr below }
      lappend lines [format "  %9.1f  %s <- %s" $slack $endpoint [get_full_name [get_property $end startpoint]]]
    }
    foreach pin $pins {
      if { ![dict exists $timed [get_full_name $pin]] } {
        miss "[get_full_name $pin] is not timed"
      }
    }
    report [format "Timed %d, worst %.1f ps, %d under %s ps" [dict size $timed] $worst $below $limit]
    report [format "  %9s  %s" "Slack ps" "Endpoint <- start"]
    foreach line $lines { report $line }
    if { $below > 0 } {
      miss [format "%d changed registers have %s slack under %s ps (worst %.1f)" $below $check $limit $worst]
    }
  }
}
