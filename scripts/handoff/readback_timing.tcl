# =============================================================================
# readback_timing.tcl
# Hand-off netlist, SPEF and SDC read in a fresh session
# =============================================================================

# Every miss prints a line that starts with "readback: FAIL", which the
# driver counts, as it counts errors and unmatched-object warnings.

set level   $::env(READBACK_LEVEL)
set corners $::env(READBACK_CORNERS)
set work    $::env(READBACK_WORK)

proc step { kind file } {
  puts "readback: step $kind $file"
}

proc miss { text } {
  puts "readback: FAIL $text"
}

# -----------------------------------------------------------------------------
# Libraries and netlist
# -----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(READBACK_KIT_$corner) {
    step kit $library
    read_liberty -corner $corner $library
  }
  foreach library [lsearch -all -inline -not [list {*}$::env(READBACK_LIBERTY_$corner)] {}] {
    step liberty $library
    read_liberty -corner $corner $library
  }
}

step netlist $::env(READBACK_NETLIST)
read_verilog $::env(READBACK_NETLIST)
link_design $level

set unbound {}
foreach instance [sta::network_leaf_instances] {
  if { [$instance liberty_cell] eq "NULL" } { lappend unbound [get_full_name $instance] }
}
if { [llength $unbound] > 0 } {
  miss "[llength $unbound] instances have no Liberty cell: [lrange $unbound 0 4]"
}
puts "readback: $level [llength [sta::network_leaf_instances]] leaf instances, [llength [get_ports *]] ports"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Drivers of nets without loads (the tree builder's dummy loads, unread
# inputs) have no wire to extract, so only loaded ones count
foreach corner $corners {
  step spef $::env(READBACK_SPEF_$corner)
  read_spef -corner $corner $::env(READBACK_SPEF_$corner)
}
sta::with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $listing -> unannotated] } {
  miss "parasitic annotation report not understood"
} else {
  set loaded 0
  foreach line [split $listing "\n"] {
    set name [string trim $line]
    if { $name eq "" } { continue }
    if { [llength [get_pins -quiet $name]] > 0 } {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif { [llength [get_ports -quiet $name]] > 0 } {
      set net [get_nets -quiet $name]
    } else {
      continue
    }
    if { [llength $net] == 0 || $net eq "NULL" } { continue }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if { [llength $loads] > 0 } {
      incr loaded
      if { $loaded <= 5 } { miss "driver $name of a loaded net has no parasitics" }
    }
  }
  if { $loaded > 5 } {
    miss "[expr { $loaded - 5 }] more drivers of loaded nets have no parasitics"
  }
  puts "readback: $unannotated unannotated drivers, $loaded of them loaded"
}
if { [regexp {Found (\d+) partially unannotated drivers} $listing -> partial] && $partial > 0 } {
  miss "$partial drivers have partial parasitics"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The constraints read back must equal those that the project's SDC set in
# the session that wrote them, as write_sdc puts both
if { [info exists ::env(READBACK_SDC)] && $::env(READBACK_SDC) ne "" } {
  step sdc $::env(READBACK_SDC)
  read_sdc $::env(READBACK_SDC)
  puts "readback: [llength [all_clocks]] clocks: [lsort [lmap clock [all_clocks] { get_name $clock }]]"

  set written [file join $work [file tail $::env(READBACK_SDC)].written]
  write_sdc -no_timestamp $written
  foreach file [list $written $::env(READBACK_REFERENCE)] {
    set handle [open $file]
    set text($file) [read $handle]
    close $handle
  }
  if { $text($written) ne $text($::env(READBACK_REFERENCE)) } {
    miss "[file tail $::env(READBACK_SDC)] sets other constraints than the project's SDC (diff $written $::env(READBACK_REFERENCE))"
  } else {
    puts "readback: [file tail $::env(READBACK_SDC)] sets the same constraints as the project's SDC"
  }
}

puts "readback: done"
