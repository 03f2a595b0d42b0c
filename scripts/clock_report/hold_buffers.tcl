# =============================================================================
# hold_buffers.tcl
# Hold buffers counted by the sink they serve
# =============================================================================

# Run with openroad on one database: HOLD_ODB names it, MEASURE_REPORT the
# report. Each buffer that hold repair made (hold*) is followed through the
# buffers and inverters after it to the pins that its chain ends on, and
# counted once, in the first class that one of those pins falls in.

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc ::hold_class { iterm } {
  set master [[$iterm getInst] getMaster]
  set cell [$master getName]
  set pin [[$iterm getMTerm] getName]
  if { [regexp {^SDF} $cell] && $pin eq "SI" } { return scan_input }
  if { [$master isBlock] && [string match fakeram* $cell] } { return sram_pin }
  if { [$master isBlock] } { return partition_pin }
  if { [regexp {^S?DF} $cell] } { return data_input }
  return other
}

set classes { scan_input data_input sram_pin partition_pin other }
foreach class $classes { set count($class) 0 }
set total 0
set cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] } { incr cells }
  if { ![string match hold* [$inst getName]] } { continue }
  incr total
  set found {}
  set nets [list [[$inst getFirstOutput] getNet]]
  for { set depth 0 } { $depth < 64 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } { continue }
        set load [$iterm getInst]
        if { [string match hold* [$load getName]] || [regexp {^(BUF|INV|HB)} [[$load getMaster] getName]] } {
          lappend next [[[$iterm getInst] getFirstOutput] getNet]
        } else {
          lappend found [hold_class $iterm]
        }
      }
      if { [llength [$net getBTerms]] > 0 } { lappend found other }
    }
    set nets $next
  }
  foreach class $classes {
    if { $class in $found } {
      incr count($class)
      break
    }
  }
}

set lines [list "Database     $::env(HOLD_ODB)" "Core cells   $cells" "Hold buffers $total"]
foreach class $classes {
  lappend lines [format "  %-14s %6d" $class $count($class)]
}
set out [open $::env(MEASURE_REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
