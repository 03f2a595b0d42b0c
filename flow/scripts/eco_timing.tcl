# =============================================================================
# eco_timing.tcl
# Hold and setup repair on a routed level
# =============================================================================

# Run through ORFS's run target with FLOW_VARIANT set to the ECO's own
# variant. The result is that variant's 6_1_fill.odb and .sdc, from which
# do-6_report and do-gds build its 6_final views.

source $::env(SCRIPTS_DIR)/load.tcl

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# The source is the variant's 6_final.odb, the database that sign-off reads
# and extracts, so the nets of its SPEF match the database exactly.
set source_variant [expr { [env_var_exists_and_non_empty ECO_SOURCE] ? $::env(ECO_SOURCE) : "base" }]
set source_dir [file normalize [file join [file dirname $::env(RESULTS_DIR)] $source_variant]]
set database $source_dir/6_final.odb
if { $source_dir eq [file normalize $::env(RESULTS_DIR)] } {
  utl::error FLW 980 "The ECO would write over its own source variant $source_variant."
}
if { ![file isfile $database] } {
  utl::error FLW 980 "No routed database $database."
}

if { ![env_var_exists_and_non_empty CORNERS] } {
  utl::error FLW 981 "CORNERS is empty: the ECO times every corner of the level."
}

# Sign-off names its parasitics after the process corner. Without them the
# source variant's own extraction serves every corner. The database is not
# extracted here: extraction reorders its wires and drops the router's patch
# shapes (38,872 RECTs in the partition's DEF fell to 296), so it runs only
# once the result is written.
set signoff_names {slow SS fast FF typical TT}
set spef {}
if { [env_var_exists_and_non_empty ECO_SPEF_DIR] } {
  set parasitics "sign-off parasitics"
  if { ![file isdirectory $::env(ECO_SPEF_DIR)] } {
    utl::error FLW 981 "No sign-off parasitics folder $::env(ECO_SPEF_DIR)."
  }
  foreach corner $::env(CORNERS) {
    if { ![dict exists $signoff_names $corner] } {
      utl::error FLW 981 "No sign-off parasitics name for corner $corner."
    }
    set file [file join $::env(ECO_SPEF_DIR) [dict get $signoff_names $corner].spef]
    if { ![file isfile $file] } {
      utl::error FLW 981 "No sign-off parasitics $file for corner $corner."
    }
    if { [file mtime $file] < [file mtime $database] } {
      utl::error FLW 981 "$file is older than $database, so it was extracted from another layout."
    }
    dict set spef $corner $file
  }
} else {
  set parasitics "flow extraction"
  if { ![file isfile $source_dir/6_final.spef] } {
    utl::error FLW 981 "No parasitics $source_dir/6_final.spef, and ECO_SPEF_DIR is empty."
  }
  foreach corner $::env(CORNERS) {
    dict set spef $corner $source_dir/6_final.spef
  }
}

# Margins in the SDC's unit (ps)
set hold_margin  [expr { [env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 10 }]
set setup_margin [expr { [env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0 }]
foreach { name value } [list ECO_HOLD_MARGIN $hold_margin SETUP_SLACK_MARGIN $setup_margin] {
  if { ![string is double -strict $value] } {
    utl::error FLW 982 "$name must be a number of ps, not '$value'."
  }
}

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

# Worst setup and hold slack of each corner, in ps
proc ::eco_slacks { } {
  set slacks {}
  foreach corner $::env(CORNERS) {
    dict set slacks $corner [list [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
  return $slacks
}

proc ::eco_report_slacks { label slacks } {
  dict for { corner pair } $slacks {
    lassign $pair setup hold
    utl::info FLW 983 [format "%-28s %-5s setup %8.1f ps  hold %8.1f ps" $label $corner $setup $hold]
  }
}

proc ::eco_read_spef { files } {
  dict for { corner file } $files {
    log_cmd read_spef -corner $corner $file
  }
}

# Each net's pins with the master, location and orientation of their cells.
# A net whose signature changes has lost its routing.
proc ::eco_net_signatures { block } {
  set signatures {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# The router can stop with DRT-1231, a pin without an access point, on a net
# that the ECO did not touch. That net then loses its wires and routing runs
# again from the guides, at most three times.
proc ::eco_detailed_route { block arguments } {
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { log_cmd detailed_route {*}$arguments } message options]
    set text [utl::teeStringEnd]
    if { !$failed } { return }

    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if { ![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt > 3 } {
      return -options $options $message
    }
    foreach { line pin } $pins {
      if { [string match PIN/* $pin] } {
        set bterm [$block findBTerm [string range $pin 4 end]]
        set net [expr { $bterm eq "NULL" ? "NULL" : [$bterm getNet] }]
      } else {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
        set iterm [expr { $inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr { $split + 1 }] end]] }]
        set net [expr { $iterm eq "NULL" ? "NULL" : [$iterm getNet] }]
      }
      if { $net eq "NULL" } {
        utl::error FLW 986 "DRT-1231 names $pin, which has no net in the database."
      }
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      utl::warn FLW 986 "DRT-1231 on $pin: net [$net getName] loses its wires and routing runs again."
    }
  }
}

# -----------------------------------------------------------------------------
# Database, parasitics and constraints
# -----------------------------------------------------------------------------

# load_design would read the written 6_final.sdc, whose input delays have
# reference pins. Reading the flow SDC over them deletes those delays, and
# OpenSTA then aborts at the next timing update (ORD-2018). The database and
# the flow SDC are therefore read here, in load_design's order.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $database
set block [ord::get_db_block]

eco_read_spef $spef

# The port budgets count from the tree's mean arrival, which the SDC measures
# as it is read, so the parasitics come first.
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# As after the clock tree, the lane outputs stay untimed in this two-corner
# session, where the forwarded clock's latency mixes the corners. Sign-off
# times them one corner at a time.
set_false_path -to [get_ports -quiet {tx_data* tx_valid* tx_idle* tx_rate*}]

if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_dont_use $::env(DONT_USE_CELLS)

set before [eco_slacks]
eco_report_slacks "before ($parasitics)" $before

set clock_slew_limit [expr { [env_var_exists_and_non_empty ECO_CLOCK_SLEW] ? $::env(ECO_CLOCK_SLEW) : 0 }]
if { ![string is double -strict $clock_slew_limit] } {
  utl::error FLW 982 "ECO_CLOCK_SLEW must be a number of ps, not '$clock_slew_limit'."
}

proc ::eco_slow_clock_pins { limit } {
  set pins {}
  if { $limit <= 0 } { return $pins }
  foreach pin [get_pins -hierarchical */CLK] {
    if { [get_property $pin slew_max] > $limit } { lappend pins $pin }
  }
  return $pins
}

# Trigger
# Within make's flow the ECO runs only where a corner's hold slack falls
# under ECO_TRIGGER (ps), its setup slack under SETUP_SLACK_MARGIN, or a
# clock pin's slew over ECO_CLOCK_SLEW, and then repairs to the full margin. Otherwise it writes
# only a marker, and the routed database stands as it is.
set trigger [expr { [env_var_exists_and_non_empty ECO_TRIGGER] ? $::env(ECO_TRIGGER) : $hold_margin }]
if { ![string is double -strict $trigger] } {
  utl::error FLW 982 "ECO_TRIGGER must be a number of ps, not '$trigger'."
}
set needed 0
dict for { corner pair } $before {
  lassign $pair setup hold
  if { $setup < $setup_margin || $hold < $trigger } { set needed 1 }
}
if { [llength [eco_slow_clock_pins $clock_slew_limit]] > 0 } { set needed 1 }
if { !$needed } {
  utl::info FLW 989 "No corner has setup under $setup_margin or hold under $trigger ps: no ECO."
  set marker [open $::env(RESULTS_DIR)/eco_not_needed w]
  puts $marker [join [lmap { corner pair } $before { format "%s setup %.1f hold %.1f" $corner {*}$pair }] "\n"]
  close $marker
  exit
}

# -----------------------------------------------------------------------------
# Threshold-voltage swaps
# -----------------------------------------------------------------------------

# The kit's cells of each threshold voltage share footprint and pin shapes,
# so a swap leaves every wire in place. These moves come first: setup repair
# by swaps alone, and an SLVT driver for each clock pin whose slew at the
# slow corner exceeds ECO_CLOCK_SLEW. Sign-off holds clock slew at TT, which
# the flow does not load; run 27 read 81.4 ps at SS on the pin that sign-off
# read at 62.9 ps at TT (ECO_CLOCK_SLEW is set from that ratio). Where the
# swaps close the level, it is written with its routing untouched.
set vt_masters {}
foreach inst [$block getInsts] {
  dict set vt_masters [$inst getName] [[$inst getMaster] getName]
}

foreach pin [eco_slow_clock_pins $clock_slew_limit] {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if { [regsub {_75t_(L|R)$} $master {_75t_SL} faster] } {
      utl::info FLW 990 [format "Clock pin %s: %.1f ps at SS, driver %s from %s to %s." \
        [get_full_name $pin] [get_property $pin slew_max] [get_full_name $cell] $master $faster]
      replace_cell [get_full_name $cell] $faster
    }
  }
}

# repair_timing's own swap move stops with a segmentation fault in the
# global router's callback on a routed database (run 27), so the cells of
# each failing path are swapped here, at most four rounds.
proc ::eco_vt_swap_setup { block margin } {
  set swapped 0
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$end path] pins] {
      if { ![$pin is_driver] || [$pin instance] eq "NULL" } { continue }
      set inst [$block findInst [get_full_name [$pin instance]]]
      if { $inst eq "NULL" || [[$inst getMaster] isSequential] } { continue }
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } { continue }
      set master [[$inst getMaster] getName]
      if { ![regsub {_75t_(L|R)$} $master {_75t_SL} faster] } { continue }
      if { [[ord::get_db] findMaster $faster] eq "NULL" } { continue }
      utl::info FLW 990 "Setup: [$inst getName] from $master to $faster."
      replace_cell [$inst getName] $faster
      incr swapped
    }
  }
  return $swapped
}

for { set round 1 } { $round <= 4 } { incr round } {
  set worst_setup [tcl::mathfunc::min {*}[lmap pair [dict values [eco_slacks]] { lindex $pair 0 }]]
  if { $worst_setup >= $setup_margin } { break }
  if { [eco_vt_swap_setup $block $setup_margin] == 0 } { break }
}

# Hold is mended towards the ECO's hold margin by slower cells on the failing
# paths, one threshold voltage a step (SLVT to LVT to RVT), so that the wires
# stay as well: the top's whole-top reroute after a hold buffer stalled on
# DRT-1231. A swap stands only where the cell keeps the setup margin.
proc ::eco_vt_swap_hold { block trigger setup_margin } {
  # Names first: a swap updates the timing graph, which the paths still use
  set drivers {}
  foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $trigger] {
    foreach pin [[$end path] pins] {
      if { ![$pin is_driver] || [$pin instance] eq "NULL" } { continue }
      dict set drivers [get_full_name $pin] [get_full_name [$pin instance]]
    }
  }
  set swapped 0
  dict for { pin_name inst_name } $drivers {
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] } { continue }
    set pin [get_pins $pin_name]
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } { continue }
    set master [[$inst getMaster] getName]
    if { ![regsub {_75t_SL$} $master {_75t_L} slower] && ![regsub {_75t_L$} $master {_75t_R} slower] } { continue }
    if { [[ord::get_db] findMaster $slower] eq "NULL" } { continue }
    replace_cell $inst_name $slower
    set setup [get_property [get_pins $pin_name] slack_max]
    if { $setup < $setup_margin } {
      replace_cell $inst_name $master
      continue
    }
    utl::info FLW 990 [format "Hold: %s from %s to %s, setup %.1f ps through it." $inst_name $master $slower $setup]
    incr swapped
  }
  return $swapped
}

for { set round 1 } { $round <= 4 } { incr round } {
  set worst_hold [tcl::mathfunc::min {*}[lmap pair [dict values [eco_slacks]] { lindex $pair 1 }]]
  if { $worst_hold >= $hold_margin } { break }
  if { [eco_vt_swap_hold $block $hold_margin $setup_margin] == 0 } { break }
}

set vt_swapped 0
set vt_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $vt_masters $name] } { incr vt_moved; continue }
  set previous [dict get $vt_masters $name]
  set master [[$inst getMaster] getName]
  if { $previous eq $master } { continue }
  regsub {_75t_(L|R|SL)$} $previous {} previous_base
  regsub {_75t_(L|R|SL)$} $master {} base
  if { $previous_base eq $base } { incr vt_swapped } else { incr vt_moved }
}
set swapped_slacks [eco_slacks]
eco_report_slacks "after threshold swaps" $swapped_slacks
set closed [expr { $vt_moved == 0 && [llength [eco_slow_clock_pins $clock_slew_limit]] == 0 }]
dict for { corner pair } $swapped_slacks {
  lassign $pair setup hold
  if { $setup < 0 || $hold < $trigger } { set closed 0 }
}
utl::info FLW 990 "Threshold swaps: $vt_swapped cells, $vt_moved other changes."
if { $closed } {
  utl::info FLW 990 "The threshold swaps close the level: routing is left as it stands."
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  eco_report_slacks "before ($parasitics)" $before
  eco_report_slacks "after threshold swaps ($parasitics)" $swapped_slacks
  exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set masters {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isFiller] } {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

log_cmd remove_fillers
set signatures [eco_net_signatures $block]
log_cmd global_route -start_incremental

set worst_setup [tcl::mathfunc::min {*}[lmap pair [dict values $before] { lindex $pair 0 }]]
set worst_hold  [tcl::mathfunc::min {*}[lmap pair [dict values $before] { lindex $pair 1 }]]

# Sizing moves only, as after the tree: with buffering moves setup repair
# stopped in insert_buffer (RSZ-3009).
if { $worst_setup < 0 } {
  log_cmd repair_timing -setup -setup_margin $setup_margin \
    -sequence "unbuffer,sizeup,swap,vt_swap" -verbose
}
if { $worst_hold < $hold_margin } {
  # Hold may spend setup down to zero, as after the tree
  log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
}

set added {}
set resized 0
set current {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set current $name 1
  if { ![dict exists $masters $name] } {
    dict incr added $master
  } elseif { [dict get $masters $name] ne $master } {
    incr resized
  }
}
set removed 0
foreach name [dict keys $masters] {
  if { ![dict exists $current $name] } { incr removed }
}
set buffers 0
dict for { master count } $added {
  if { [regexp {^(BUF|HB)} $master] } { incr buffers $count }
}
set cells [tcl::mathop::+ 0 {*}[dict values $added]]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Unchanged cells are held while the new and resized ones are legalized
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
       && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The global router already drops the wires of the nets that the repair
# touched. This pass also catches those that changed later, in legalization.
set rerouted 0
dict for { name signature } [eco_net_signatures $block] {
  if { [dict exists $signatures $name] && [dict get $signatures $name] eq $signature } { continue }
  incr rerouted
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set summary "$cells cells added ($buffers buffers), $resized resized, $removed removed, $rerouted nets to route again."
utl::info FLW 984 $summary

log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# The settings of ORFS's detailed_route.tcl
set route_arguments {}
append_env_var route_arguments dbProcessNode -db_process_node 1
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments OR_K -or_k 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_arguments -verbose 1
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set route_arguments $::env(DETAILED_ROUTE_ARGS)
}
set route_arguments [concat [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt] $route_arguments]

# Nothing to route when the repair changed nothing
set changed [expr { $rerouted + $cells + $resized + $removed > 0 }]
if { $changed } {
  eco_detailed_route $block $route_arguments
} else {
  utl::info FLW 989 "No cell changed, so detailed routing is skipped."
}

# Antenna repair
if { $changed && !$::env(SKIP_ANTENNA_REPAIR_POST_DRT)
     && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
  set iteration 1
  if { [repair_antennas] } {
    eco_detailed_route $block $route_arguments
  }
  while { [check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    eco_detailed_route $block $route_arguments
    incr iteration
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

set violations [expr { $changed ? [drt::detailed_route_num_drvs] : 0 }]
if { $violations > 0 || ![design_is_routed] } {
  write_db $::env(OBJECTS_DIR)/eco_failed.odb
  utl::error FLW 987 "ECO routing left $violations DRC violations or unrouted nets, see $::env(REPORTS_DIR)/eco_route_drc.rpt."
}
utl::info FLW 984 "ECO routing: $violations DRC violations."

# -----------------------------------------------------------------------------
# Fill and result
# -----------------------------------------------------------------------------

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# One SPEF for every corner, since the rules have a single process corner
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(OBJECTS_DIR)/eco_after.spef
set spef {}
foreach corner $::env(CORNERS) {
  dict set spef $corner $::env(OBJECTS_DIR)/eco_after.spef
}
eco_read_spef $spef
set after [eco_slacks]

eco_report_slacks "before ($parasitics)" $before
eco_report_slacks "after (flow extraction)" $after
utl::info FLW 984 $summary
dict for { master count } $added {
  utl::info FLW 984 [format "  %-24s %5d" $master $count]
}

dict for { corner pair } $after {
  lassign $pair setup hold
  if { $setup < 0 || $hold < 0 } {
    utl::warn FLW 988 [format "After the ECO, corner %s still misses: setup %.1f ps, hold %.1f ps." $corner $setup $hold]
  }
}
