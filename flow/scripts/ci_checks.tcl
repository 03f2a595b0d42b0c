# =============================================================================
# ci_checks.tcl
# Constraint, macro and supply gate after global placement
# =============================================================================

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply. Runs in the level's ORFS
# environment (make ci-check).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage [expr { [info exists ::env(CI_SOURCE)] ? $::env(CI_SOURCE) : "3_3_place_gp" }]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures 0

proc ::result { pass item detail } {
  puts [format "%-4s  %-28s %s" [expr { $pass ? "PASS" : "FAIL" }] $item $detail]
  if { !$pass } { incr ::failures }
}

# Output of a command, echoed as it runs
proc ::captured { command } {
  utl::teeStringBegin
  set status [catch { uplevel #0 $command } message]
  set text [utl::teeStringEnd]
  if { $status } { append text "\nERROR $message" }
  return $text
}

proc ::count_lines { text pattern } {
  llength [lsearch -all -regexp [split $text "\n"] $pattern]
}

puts "CI checks of $::env(DESIGN_NAME) on $stage.odb"

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Every warning or error while the SDC is read counts: an object that matches
# nothing, a clock that is missing, a command that fails.
set text [captured [list read_sdc $::env(FLOW_SDC)]]
set misses [count_lines $text {WARNING STA-|ERROR|Warning:|Error:}]
result [expr { $misses == 0 }] "SDC reads clean" "$misses warnings or errors in $::env(FLOW_SDC)"

estimate_parasitics -placement

# A forwarded clock leaves through an output port that is the source of its
# generated clock, which check_setup lists as an endpoint without a delay.
# Those ports are the clocks themselves and are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if { [get_property $source is_port] } { lappend clock_ports [get_full_name $source] }
  }
}

foreach { check item } {
  -unconstrained_endpoints "unconstrained endpoints"
  -no_clock                "unclocked registers"
  -no_input_delay          "inputs without delay"
  -no_output_delay         "outputs without delay"
  -loops                   "combinational loops"
  -generated_clocks        "generated clocks"
} {
  set text [captured [list check_setup -verbose $check]]
  set listed {}
  foreach entry [split $text "\n"] {
    if { [regexp {^  (\S+)$} $entry -> object] && $object ni $clock_ports } {
      lappend listed $object
    }
  }
  set errors [count_lines $text {^Error|ERROR}]
  result [expr { [llength $listed] == 0 && $errors == 0 }] $item \
    "[llength $listed] listed [lrange $listed 0 4]"
}

# Registers that see a functional clock and scan_clk are expected here: the
# flow SDC leaves scan_mode free.
set text [captured {check_setup -verbose -multiple_clock}]
puts "INFO  multiple clocks             [count_lines $text {^  }] pins (scan_clk beside a functional clock)"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros $inst }
}
set misses {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isFixed] } { lappend misses "$name not fixed" }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend misses "$name outside the core"
  }
  if { [$box xMin] % [ord::microns_to_dbu 0.054] != 0 ||
       [$box yMin] % [ord::microns_to_dbu 0.270] != 0 } {
    lappend misses "$name off the site grid"
  }
  foreach other $macros {
    if { $other eq $inst } { continue }
    set other_box [$other getBBox]
    if { [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] &&
         [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax] } {
      lappend misses "$name overlaps [$other getName]"
    }
  }
}
result [expr { [llength $misses] == 0 }] "macros legal" "[llength $macros] macros [lrange $misses 0 3]"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# Cells that placement adds get their supplies from the global connection
# rules, so those rules are applied first. A supply pin that no rule reaches
# stays open. Cells are not on rows yet, so the grid is checked as built.
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType] } {
      incr open
    }
  }
}
result [expr { $open == 0 }] "supply pins connected" "$open open or crossed supply pins"

set kinds {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } { lappend kinds [$net getSigType] }
}
result [expr { "POWER" in $kinds && "GROUND" in $kinds }] "supply nets" "[lsort $kinds]"

foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } { continue }
  set name [$net getName]
  set text [captured [list check_power_grid -net $name -floorplanning]]
  set misses [count_lines $text {WARNING PSM|ERROR}]
  result [expr { $misses == 0 && [llength [$net getBTerms]] > 0 }] "grid $name" \
    "$misses warnings or errors, [llength [$net getBTerms]] supply pins"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if { $failures > 0 } {
  puts "ci_checks: $failures checks failed"
  exit 1
}
puts "ci_checks: all checks passed"
