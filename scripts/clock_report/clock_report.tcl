# =============================================================================
# clock_report.tcl
# Clock insertion and skew of every tree, one corner
# =============================================================================

source [file join [file dirname [info script]] .. flat_timing session.tcl]

# Latency of each sink from the source pin, early and late. Skew is the
# spread of the sinks on one side, insertion the latest late latency.
proc tree { label clock source sinks limits } {
  if { [llength $limits] == 0 } {
    set limits {- -}
  }
  lassign $limits insertion_limit skew_limit
  set unreached {}
  foreach side { min max } {
    set origin [clock_arrival $source $clock $side]
    if { $origin eq "" } {
      miss "$label: $clock does not reach [get_full_name $source]"
      return
    }
    set latencies($side) {}
    foreach sink $sinks {
      set arrival [clock_arrival $sink $clock $side [active_transition $sink]]
      if { $arrival eq "" } {
        lappend unreached [get_full_name $sink]
      } else {
        lappend latencies($side) [expr { $arrival - $origin }]
      }
    }
  }
  if { [llength $sinks] == 0 } {
    miss "$label: no sinks found"
    return
  }
  if { [llength $unreached] > 0 } {
    miss "$label: [llength $unreached] sinks without $clock: [lrange [lsort -unique $unreached] 0 4]"
    return
  }

  set early_low [tcl::mathfunc::min {*}$latencies(min)]
  set early_high [tcl::mathfunc::max {*}$latencies(min)]
  set late_low [tcl::mathfunc::min {*}$latencies(max)]
  set late_high [tcl::mathfunc::max {*}$latencies(max)]
  set skew [expr { max($late_high - $late_low, $early_high - $early_low) }]

  # Trees without a specified limit are reported only
  if { $insertion_limit eq "-" } {
    set verdict "report"
  } else {
    set verdict [expr { $late_high <= $insertion_limit && $skew <= $skew_limit ? "pass" : "FAIL" }]
  }
  report [format "%-12s %6d %8.1f %8.1f %6s %7.1f %6s  %s" $label [llength $sinks] \
    $early_low $late_high $insertion_limit $skew $skew_limit $verdict]
  if { $insertion_limit ne "-" && $late_high > $insertion_limit } {
    miss [format "%s: insertion %.1f ps over %s ps" $label $late_high $insertion_limit]
  }
  if { $skew_limit ne "-" && $skew > $skew_limit } {
    miss [format "%s: skew %.1f ps over %s ps" $label $skew $skew_limit]
  }
  set ::tree_latencies [list $sinks $latencies(min) $latencies(max)]
}

# Late latency range of the sinks in each group, from the last tree
proc tree_groups { groups } {
  lassign $::tree_latencies sinks early late
  foreach { label pattern } $groups {
    set selected {}
    foreach sink $sinks latency $late {
      if { [regexp $pattern [get_full_name $sink]] } { lappend selected $latency }
    }
    if { [llength $selected] == 0 } { continue }
    report [format "  %-20s %6d sinks, late %6.1f to %6.1f ps" $label [llength $selected] \
      [tcl::mathfunc::min {*}$selected] [tcl::mathfunc::max {*}$selected]]
  }
}

# Follows the clock back from a pin, one driver at a time, to the gate
proc below_gate { pin gate } {
  set current $pin
  for { set depth 0 } { $depth < 200 } { incr depth } {
    set previous ""
    set edges [[lindex [$current vertices] 0] in_edge_iterator]
    while { [$edges has_next] } {
      set from [[$edges next] from_pin]
      if { [sta::is_clock $from] } {
        set previous $from
        break
      }
    }
    $edges finish
    if { $previous eq "" } {
      return 0
    }
    if { [get_full_name [$previous instance]] eq [get_full_name $gate] } {
      return 1
    }
    set current $previous
  }
  return 0
}

proc register_clock_pins { clock } {
  return [all_registers -clock $clock -clock_pins]
}

run_checked clock_report {
  if { [load_design] } {
    set lanes [setting MEASURE_LANES]
    set gate_cells [setting CLOCK_GATE_CELLS]
    set sram_cell [setting SRAM_CELL]
    set partitions [optional_setting MEASURE_MODULES ""]

    report ""
    report "Latencies in ps from the source pin, early and late at this corner. Skew is the"
    report "larger spread of the sinks on either side."
    report ""
    report [format "%-12s %6s %8s %8s %6s %7s %6s  %s" Tree Sinks "Earliest" "Latest" \
      Limit Skew Limit Verdict]

    # -------------------------------------------------------------------------
    # Test clock in mode shift, reported only
    # -------------------------------------------------------------------------

    if { [setting MEASURE_MODE] eq "shift" } {
      set sinks [register_clock_pins scan_clk]
      tree scan_clk scan_clk [sta::get_port_pin [get_ports scan_clk]] $sinks {}
    } else {

      # -----------------------------------------------------------------------
      # core_clk, flops and SRAM clock pins of every instance
      # -----------------------------------------------------------------------

      set sinks [register_clock_pins core_clk]
      tree core_clk core_clk [sta::get_port_pin [get_ports core_clk]] $sinks [setting CORE_CLK_LIMITS_PS]

      # Own registers and each partition copy apart
      set groups [list own {^[^/]+/[^/]+$}]
      foreach partition $partitions {
        lappend groups $partition "^$partition/"
      }
      tree_groups $groups

      # Each partition copy and each SRAM must be among the sinks
      set names [names $sinks]
      foreach partition $partitions {
        set count [llength [lsearch -all -glob $names "$partition/*"]]
        report "  $partition: $count core_clk sinks"
        if { $count == 0 } {
          miss "core_clk reaches no register of $partition"
        }
      }
      set srams [get_cells -hierarchical -filter "ref_name == $sram_cell"]
      set sram_sinks 0
      foreach sink $sinks {
        if { [get_property [$sink instance] ref_name] eq $sram_cell } { incr sram_sinks }
      }
      report "  $sram_cell: $sram_sinks of [llength $srams] clock pins on core_clk"
      if { $sram_sinks != [llength $srams] } {
        miss "$sram_sinks of [llength $srams] $sram_cell clock pins are core_clk sinks"
      }

      # -----------------------------------------------------------------------
      # Ring clock, reported only
      # -----------------------------------------------------------------------

      if { [llength [get_clocks -quiet ring_clk]] > 0 } {
        tree ring_clk ring_clk [sta::get_port_pin [get_ports ring_clk]] [register_clock_pins ring_clk] {}
      }

      # -----------------------------------------------------------------------
      # Receive clocks, from the pin to every flop of the lane
      # -----------------------------------------------------------------------

      foreach lane $lanes {
        set clock rx_clk$lane
        tree $clock $clock [sta::get_port_pin [get_ports $clock]] [register_clock_pins $clock] \
          [setting RX_CLK_LIMITS_PS]
      }

      # -----------------------------------------------------------------------
      # Transmit clocks, from the lane's clock gate to its launch flops
      # -----------------------------------------------------------------------

      foreach lane $lanes {
        set label tx_clk$lane
        set gates {}
        foreach cell [get_fanin -to [get_ports tx_clk$lane] -flat -only_cells] {
          if { [string match $gate_cells [get_property $cell ref_name]] } { lappend gates $cell }
        }
        if { [llength $gates] != 1 } {
          miss "$label: [llength $gates] clock gates ($gate_cells) drive the forwarded clock, expected 1"
          continue
        }
        set gate [lindex $gates 0]
        set gate_input ""
        foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
          if { [sta::is_clock $pin] } { set gate_input $pin }
        }
        if { $gate_input eq "" } {
          miss "$label: no clock reaches [get_full_name $gate]"
          continue
        }

        set outputs [get_ports "tx_data$lane* tx_valid$lane tx_idle$lane tx_rate$lane*"]
        set launch {}
        set other {}
        foreach start [get_fanin -to $outputs -flat -startpoints_only] {
          if { [get_property $start is_register_clock] } {
            lappend launch $start
          } else {
            lappend other [get_full_name $start]
          }
        }
        if { [llength $other] > 0 } {
          report "  $label: outputs also reached from [lrange $other 0 4]"
        }

        # The launch flops must hang below the same gate as the forwarded clock
        set outside {}
        foreach pin $launch {
          if { ![below_gate $pin $gate] } {
            lappend outside [get_full_name $pin]
          }
        }
        if { [llength $outside] > 0 } {
          miss "$label: [llength $outside] launch flops not below [get_full_name $gate]: [lrange $outside 0 4]"
        }
        tree $label core_clk $gate_input $launch [setting TX_CLK_LIMITS_PS]
        report "  $label: gate [get_full_name $gate], [llength $launch] launch flops"
      }
    }
  }
}
