# =============================================================================
# session.tcl
# Flat OpenSTA session of a level and its partitions
# =============================================================================

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set ::report_lines {}
set ::misses 0

proc report { text } {
  puts $text
  lappend ::report_lines $text
}

proc miss { text } {
  report "FAIL  $text"
  incr ::misses
}

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "$name is not set"
  }
  return [string trim $::env($name)]
}

proc optional_setting { name default } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    return $default
  }
  return [string trim $::env($name)]
}

# Writes the report and leaves with status 1 on any miss
proc finish { title } {
  if { $::misses > 0 } {
    report "$title: FAIL, $::misses misses"
  } else {
    report "$title: PASS"
  }
  set out [open [setting MEASURE_REPORT] w]
  puts $out [join $::report_lines \n]
  close $out
  exit [expr { $::misses > 0 ? 1 : 0 }]
}

# Runs the body of a script. An error is a miss, never a pass.
proc run_checked { title body } {
  if { [catch { uplevel #0 $body } message] } {
    miss "$title stopped: $message"
  }
  finish $title
}

proc ps { seconds } {
  return [sta::time_sta_ui $seconds]
}

proc names { objects } {
  return [lmap object $objects { get_full_name $object }]
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

proc read_parasitics { spefs } {
  foreach item $spefs {
    lassign $item instance file
    if { $instance eq "" } {
      read_spef $file
    } else {
      read_spef -path $instance $file
    }
  }
}

# Returns 1 when the design is linked, parasitics read and constraints set
proc load_design {} {
  set top [setting MEASURE_TOP]
  set dry_run [expr { [optional_setting MEASURE_DRY_RUN 0] eq "1" }]
  set liberty [setting MEASURE_LIBERTY]
  set netlists [setting MEASURE_NETLISTS]
  set sdc_files [setting MEASURE_SDC]

  report "Design   $top, mode [setting MEASURE_MODE], corner [setting MEASURE_CORNER]"
  report "Netlists [join $netlists { }]"
  report "SDC      [join $sdc_files { }]"

  # Inputs
  set missing {}
  foreach file [concat $liberty $netlists $sdc_files] {
    if { ![file readable $file] } { lappend missing $file }
  }

  # Parasitics, one SPEF for the top and one for each partition copy
  set spefs {}
  foreach item [optional_setting MEASURE_SPEF ""] {
    set parts [split $item =]
    if { [llength $parts] == 1 } {
      set instance ""
      set file $item
    } else {
      lassign $parts instance file
    }
    if { [file readable $file] } {
      lappend spefs [list $instance $file]
      report "SPEF     [expr { $instance eq {} ? {top} : $instance }] $file"
    } elseif { $dry_run } {
      report "SPEF     [expr { $instance eq {} ? {top} : $instance }] $file missing, dry run without parasitics"
    } else {
      lappend missing $file
    }
  }
  if { [llength $spefs] == 0 && !$dry_run } {
    miss "no SPEF read; only a dry run (MEASURE_DRY_RUN=1) may time without parasitics"
  }
  foreach file [lsort -unique $missing] {
    miss "input missing: $file"
  }
  if { [llength $missing] > 0 || $::misses > 0 } {
    return 0
  }

  # Libraries and netlists
  foreach file $liberty {
    read_liberty $file
  }
  foreach file $netlists {
    read_verilog $file
  }
  link_design $top

  # Every leaf needs a Liberty cell, and each partition copy must be
  # linked as its netlist, not as a timing view.
  set unbound {}
  foreach instance [sta::network_leaf_instances] {
    if { [$instance liberty_cell] eq "NULL" } { lappend unbound [get_full_name $instance] }
  }
  if { [llength $unbound] > 0 } {
    miss "[llength $unbound] instances without a Liberty cell: [lrange $unbound 0 4]"
  }
  foreach name [optional_setting MEASURE_MODULES ""] {
    set instance [sta::find_instance $name]
    if { $instance eq "NULL" } {
      miss "partition copy $name not in the netlist"
    } elseif { [$instance is_leaf] } {
      miss "partition copy $name is linked as a leaf cell, not as its netlist"
    } elseif { [llength [get_cells $name/*]] == 0 } {
      miss "partition copy $name is linked to an empty module"
    }
  }
  report "Cells    [llength [sta::network_leaf_instances]] leaf instances"

  # Parasitics
  read_parasitics $spefs

  # Constraints from the project root, after the tree is built
  set ::clock_tree_built 1
  foreach file $sdc_files {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]

  # OpenSTA passes no clock edge through a clock gate whose test enable is
  # held at 1, which leaves the flops behind it untimed in mode shift. There
  # scan_en is set free again.
  # scan_en then keeps the specification's budget for scan ports, counted
  # like scan_in from the mean scan_clk arrival at the registers. Counted
  # from the clock's edge at the port instead, it reached the top's scan
  # enables some 440 ps before their clock at SS (run 20).
  if { [setting MEASURE_MODE] eq "shift" } {
    unset_case_analysis [get_ports scan_en]
    set scan_enable_min [mean_clock_arrival scan_clk]
    set_input_delay -clock scan_clk -min $scan_enable_min [get_ports scan_en]
    set_input_delay -clock scan_clk -max 6500 [get_ports scan_en]
    report "Mode shift: scan_en left free so that clock gates pass scan_clk,\
      from the mean scan_clk arrival ([format %.1f $scan_enable_min] ps)"

    # In shift every scan flop takes SI: its mux deselects D while scan_en
    # is 1, and the kit's Liberty states the D checks only under !SE. The
    # timer still applies the cell's unconditional D check, held at 1 or
    # not, so a functional input that the tester holds still was timed into
    # a deselected D (run 27: -2.3 ps hold at FF, pe_tx_valid into
    # u_tx_input). The scan flops' D inputs are therefore not timed in shift;
    # SI, scan enables, clock gates and every other flop's D still are.
    # The scan shift simulation shifts every chain through SI with D free.
    set deselected {}
    foreach instance [sta::network_leaf_instances] {
      set cell [$instance liberty_cell]
      if { $cell eq "NULL" || ![string match "SDF*" [$cell name]] } { continue }
      set pin [$instance find_pin D]
      if { $pin eq "NULL" } {
        miss "scan flop [get_full_name $instance] has no D pin"
        continue
      }
      lappend deselected $pin
    }
    if { [llength $deselected] == 0 } {
      miss "mode shift: no scan flop found"
    } else {
      set_false_path -to $deselected
      report "Mode shift: D of [llength $deselected] scan flops not timed (SI selected)"
    }
  }

  # A load set after the SPEF is timed wrongly until the SPEF is read again
  read_parasitics $spefs
  if { [llength $spefs] > 0 } {
    sta::with_output_to_variable annotation { report_parasitic_annotation }
    if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
      miss "parasitic annotation report not understood: [string range $annotation 0 200]"
    } elseif { $unannotated > 0 } {
      # Drivers of nets without loads (the tree builder's dummy loads, unread
      # inputs) have no wire to extract and are not counted
      sta::with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
      set loaded {}
      foreach text [lrange [split [string trim $listing] \n] 1 end] {
        set name [string trim $text]
        if { $name eq "" || [string match "Found *" $name] } { continue }
        set object [get_pins -quiet $name]
        if { [llength $object] > 0 } {
          set net [get_nets -quiet -of_objects $object]
        } elseif { [llength [get_ports -quiet $name]] > 0 } {
          set net [get_nets -quiet $name]
        } else {
          lappend loaded $name
          continue
        }
        if { [llength $net] == 0 } { continue }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                          [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if { [llength $loads] > 0 } { lappend loaded $name }
      }
      report "Unannotated drivers: $unannotated, of which [llength $loaded] drive a load"
      if { [llength $loaded] > 0 } {
        miss "[llength $loaded] drivers of loaded nets have no parasitics"
        foreach name [lrange $loaded 0 11] {
          report "  $name"
        }
      }
    }
    if { [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial > 0 } {
      miss "$partial drivers have partial parasitics"
    }
  }

  # Arrivals are found on the first timing query. The clocks of a lane
  # and core_clk share no period, which the timer repeats on every query.
  suppress_msg 1010
  sta::worst_slack_cmd max
  return [expr { $::misses == 0 }]
}

# -----------------------------------------------------------------------------
# Clock arrivals
# -----------------------------------------------------------------------------

# Pin transition on which a register or macro clock pin acts
proc active_transition { pin } {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set transition rise
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] eq "Reg Clk to Q" } {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $transition
}

# Arrival of a clock at a pin in ps, less the time of the source edge, on the
# early (min) or late (max) side. Empty when the clock does not reach the pin.
proc clock_arrival { pin clock side { transition rise } } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set paths [$vertex path_iterator $transition $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark] &&
         $name eq $clock } {
      set edge [expr { $mark eq "^" ? "rise" : "fall" }]
      lappend times [expr { [$path arrival] - [[sta::find_clock $clock] time $edge] }]
    }
  }
  $paths finish
  if { [llength $times] == 0 } {
    return ""
  }
  return [ps [tcl::mathfunc::$side {*}$times]]
}
