# =============================================================================
# report_place.tcl
# Slow-corner timing, area and Vt mix after placement
# =============================================================================

# Run with CORNERS=slow (make report). The flow SDC brings OCV, uncertainty
# and the scan clock. Clocks are ideal before the tree is built.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage [expr { [info exists ::env(REPORT_SOURCE)] ? $::env(REPORT_SOURCE) : "3_place" }]
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set report $::env(WORK_HOME)/$::env(DESIGN_NAME)_$stage.rpt
set out [open $report w]

proc ::line { out text } {
  puts $text
  puts $out $text
}

line $out "$::env(DESIGN_NAME) $stage, slow corner, ideal clocks"

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set period 833.0
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set whs [sta::worst_slack_cmd min]
line $out [format "WNS %8.1f ps (%.1f%% of the core_clk period)" \
  [expr { 1e12 * $wns }] [expr { -100e12 * $wns / $period }]]
line $out [format "TNS %8.1f ps" [expr { 1e12 * $tns }]]
line $out [format "WHS %8.1f ps (before the tree and hold repair)" [expr { 1e12 * $whs }]]

# Port paths against a forwarded clock depend on the tree, so flop-to-flop
# paths are given on their own as well
set internal [find_timing_paths -path_delay max -from [all_registers -clock_pins] \
  -to [all_registers -data_pins] -group_path_count 1 -sort_by_slack]
if { [llength $internal] > 0 } {
  line $out [format "WNS %8.1f ps flop to flop" [get_property [lindex $internal 0] slack]]
}

set cells 0
set cell_area 0.0
set flops 0
set scan 0
set slvt 0
set gates 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [string match TAPCELL* $name] } { continue }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [string match *_SL $name] } { incr slvt }
  if { [regexp {^(DFF|SDF)} $name] } { incr flops }
  if { [regexp {^SDF} $name] } { incr scan }
  if { [regexp {^ICG} $name] } { incr gates }
}
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] - $macro_area }]
line $out [format "Cells %d, %.0f um2, utilization %.1f%% of %.0f um2" \
  $cells $cell_area [expr { 100 * $cell_area / $core_area }] $core_area]
line $out [format "Flops %d (%d scan), clock gates %d, SLVT %.1f%% of cells" \
  $flops $scan $gates [expr { 100.0 * $slvt / max($cells, 1) }]]

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

# Logic depth counts the cells between the launching register or port and
# the endpoint, buffers and inverters included.
proc ::path_table { out title ends count } {
  line $out ""
  line $out $title
  line $out [format "%-9s %-5s %-9s %-9s %s" Slack Depth Launch Capture "Start -> end"]
  set shown 0
  foreach end $ends {
    set depth -1
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] eq "output" && ![get_property $pin is_port] } {
        incr depth
      }
    }
    line $out [format "%9.1f %-5d %-9s %-9s %s -> %s" [get_property $end slack] $depth \
      [get_name [get_property $end startpoint_clock]] \
      [get_name [get_property $end endpoint_clock]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    if { [incr shown] == $count } { break }
  }
}

path_table $out "Worst endpoints" [find_timing_paths -path_delay max -group_path_count 200 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] 30
path_table $out "Worst flop-to-flop endpoints" [find_timing_paths -path_delay max \
  -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 200 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] 15


line $out ""
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout input_pin} -digits 1 > $report.paths
puts [exec cat $report.paths]
close $out
puts "Report in $report"
