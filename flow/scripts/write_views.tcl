# =============================================================================
# write_views.tcl
# Abstract LEF and one-corner Liberty of a level
# =============================================================================

# Run once per corner with CORNERS holding that corner alone. With several
# corners loaded, every view gets the slow clock-to-output. The SDC is read
# as a timing view: without its driving cells, which write_timing_model would
# otherwise add to every arc, and without the forwarded tx_clk clock, whose
# port would otherwise become a clock pin of the view related to itself.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(VIEW_CORNER)
set stage  [expr { [info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final" }]
set routed [string match {6_*} $stage]
set views  $::env(WORK_HOME)/views
file mkdir $views

read_db $::env(RESULTS_DIR)/$stage.odb

set ::env(SDC_TIMING_VIEW) 1
if { $routed } {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)

# Routed views read the final extraction, placed ones an estimate
if { $routed } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The view starts at the block's clock pins
set_clock_latency -source 0 [all_clocks]

set library $views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $library

# Before the tree is built each clock net is one unbuffered net from its
# test clock mux to thousands of flops, and the model's clock tree paths come
# out at 8 to 13 ns, while its setup and hold arcs are taken with ideal
# clocks. Until the tree exists the clock tree paths are set to zero, to
# match the arcs and the top's own ideal clocks.
if { ![string match {[4-6]_*} $stage] } {
  set handle [open $library]
  set lines [split [read $handle] "\n"]
  close $handle
  set tree 0
  set edited {}
  foreach text $lines {
    if { [regexp {timing_type : (min|max)_clock_tree_path} $text] } { set tree 1 }
    if { [regexp {timing_type : (?!(min|max)_clock_tree_path)|^\s*pin\(} $text] } { set tree 0 }
    if { $tree } {
      regsub {values\("[^"]*"\)} $text {values("0")} text
    }
    lappend edited $text
  }
  set handle [open $library w]
  puts -nonewline $handle [join $edited "\n"]
  close $handle
}

# The forwarded clock passes the transmit clock gate, which keeps each edge's
# sense, but the model gives tx_clk both senses from both clock edges, some
# through the gate's latch (core_clk falling to tx_clk rising in 2.8 ns at
# SS). The top's generated clock then took that path for its rising edge
# and missed hold by 2.7 ns. The tables of the opposite sense are dropped:
# a rising edge keeps rise, a falling edge fall.
proc ::physalis_keep_sense { lines pin_name } {
  set edited {}
  set in_pin 0
  set group {}
  set depth 0
  foreach text $lines {
    if { [regexp {^\s*pin\("([^"]*)"\)} $text -> name] } { set in_pin [expr { $name eq $pin_name }] }
    if { !$in_pin } {
      lappend edited $text
      continue
    }
    if { [llength $group] == 0 && ![regexp {^\s*timing\(\)} $text] } {
      lappend edited $text
      continue
    }
    lappend group $text
    incr depth [expr { [regexp -all {\{} $text] - [regexp -all {\}} $text] }]
    if { $depth > 0 } { continue }

    # A whole timing group
    set dropped {}
    if { [lsearch -regexp $group {timing_type : rising_edge;}] >= 0 } { set dropped {cell_fall fall_transition} }
    if { [lsearch -regexp $group {timing_type : falling_edge;}] >= 0 } { set dropped {cell_rise rise_transition} }
    set skip 0
    foreach line $group {
      if { $skip == 0 && [regexp {^\s*(\w+)\(} $line -> table] && $table in $dropped } {
        set skip [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
        continue
      }
      if { $skip > 0 } {
        incr skip [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
        continue
      }
      lappend edited $line
    }
    set group {}
  }
  return $edited
}

# write_timing_model writes a pin's timing groups in an order that can
# change from one run to the next on the same database (run 28: the
# tx_clk groups of the fast view, same tables, the other way round). The
# top's stages hash the views, so each run of timing groups is written in
# the order of its text, which leaves the view's meaning unchanged.
proc ::physalis_sort_timing { lines } {
  set edited {}
  set groups {}
  set group {}
  set depth 0
  foreach text $lines {
    if { [llength $group] == 0 && ![regexp {^\s*timing\(\)} $text] } {
      if { [llength $groups] > 0 } {
        foreach block [lsort $groups] { lappend edited {*}[split $block "\n"] }
        set groups {}
      }
      lappend edited $text
      continue
    }
    lappend group $text
    incr depth [expr { [regexp -all {\{} $text] - [regexp -all {\}} $text] }]
    if { $depth > 0 } { continue }
    lappend groups [join $group "\n"]
    set group {}
  }
  if { [llength $group] > 0 } {
    error "write_views: unclosed timing group in the written view"
  }
  foreach block [lsort $groups] { lappend edited {*}[split $block "\n"] }
  return $edited
}

set handle [open $library]
set lines [split [read $handle] "\n"]
close $handle
set lines [physalis_keep_sense $lines tx_clk]
set lines [physalis_sort_timing $lines]
set handle [open $library w]
puts -nonewline $handle [join $lines "\n"]
close $handle

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
