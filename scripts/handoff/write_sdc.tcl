# =============================================================================
# write_sdc.tcl
# Stand-alone hand-off SDC of one level and mode
# =============================================================================

# write_sdc alone would drop the reasons of the exceptions, so every
# constraint command that the mode's SDC runs is written out resolved, under
# the comments that stand above it in the source. write_sdc of the same
# session is kept for the readback to compare against.

set level     $::env(HANDOFF_LEVEL)
set mode      $::env(HANDOFF_MODE)
set source    [file normalize $::env(HANDOFF_SDC)]
set output    $::env(HANDOFF_OUTPUT)
set reference $::env(HANDOFF_REFERENCE)
set corners   {SS FF}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBERTY_$corner) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# -----------------------------------------------------------------------------
# Recording
# -----------------------------------------------------------------------------

namespace eval ::handoff {
  variable calls {}
  variable recording 1
  variable folder [file dirname $::source]
}

proc ::handoff::lines_of { file } {
  variable text
  if { ![info exists text($file)] } {
    set handle [open $file]
    set text($file) [split [read $handle] "\n"]
    close $handle
  }
  return $text($file)
}

# Innermost line of a constraint file that led to the call
proc ::handoff::site {} {
  variable folder
  for { set level [expr { [info frame] - 1 }] } { $level > 0 } { incr level -1 } {
    set frame [info frame $level]
    if { [dict get $frame type] eq "source" && [dict exists $frame file] &&
         [file dirname [file normalize [dict get $frame file]]] eq $folder } {
      return [list [file normalize [dict get $frame file]] [dict get $frame line]]
    }
  }
  return {}
}

# A call counts only from a line that names the command. The helper that
# finds the mean clock arrival propagates the clocks on its own, and the
# file sets that at its end instead.
proc ::handoff::called { command real args } {
  variable calls
  variable recording
  set site [site]
  if { $recording && [llength $site] == 2 &&
       [string first $command [lindex [lines_of [lindex $site 0]] [expr { [lindex $site 1] - 1 }]]] >= 0 } {
    lappend calls [list $command $site [lmap word $args { text $word }]]
  }
  uplevel 1 [list $real {*}$args]
}

set constraint_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  unset_clock_latency set_clock_groups set_propagated_clock set_clock_transition
  set_clock_sense set_sense set_input_delay set_output_delay set_false_path
  set_max_delay set_min_delay set_multicycle_path group_path set_case_analysis
  unset_case_analysis set_logic_zero set_logic_one set_logic_dc set_timing_derate
  set_driving_cell set_drive set_input_transition set_load set_fanout_load
  set_max_transition set_max_capacitance set_max_fanout set_disable_timing
  set_ideal_network set_min_pulse_width set_max_time_borrow set_clock_gating_check
  set_data_check set_operating_conditions set_wire_load_model set_wire_load_mode
  set_units set_disable_inferred_clock_gating
}

# OpenSTA defines the commands in ::sta and imports them globally. The
# wrapper takes the original's name and the global name is pointed at it.
foreach command $constraint_commands {
  set origin [namespace origin $command]
  set real "[namespace qualifiers $origin]::handoff_real_[namespace tail $origin]"
  rename $origin $real
  interp alias {} $origin {} ::handoff::called $command $real
  if { [info commands ::$command] ne "" && "::$command" ne $origin } {
    rename ::$command {}
  }
  if { "::$command" ne $origin } {
    interp alias {} ::$command {} $origin
  }
}

# -----------------------------------------------------------------------------
# Objects to text
# -----------------------------------------------------------------------------

# Bits of one bus go out as BUS[*] when that pattern finds exactly them
proc ::handoff::compress_ports { names } {
  set buses {}
  set single {}
  foreach name $names {
    if { [regexp {^(.*)\[(\d+)\]$} $name -> base bit] } {
      dict lappend buses $base $name
    } else {
      lappend single $name
    }
  }
  set result $single
  dict for {base bits} $buses {
    set found [lmap port [get_ports -quiet "$base\[*\]"] { get_full_name $port }]
    if { [lsort $found] eq [lsort $bits] && [llength $bits] > 1 } {
      lappend result "$base\[*\]"
    } else {
      lappend result {*}[lsort -dictionary $bits]
    }
  }
  return [lsort -dictionary $result]
}

# Long lists go on lines of their own inside the braces
proc ::handoff::wrap_names { names } {
  if { [string length [join $names " "]] <= 48 } {
    return [join $names " "]
  }
  set lines {}
  set line ""
  foreach name $names {
    if { $line ne "" && [string length "$line $name"] > 72 } {
      lappend lines $line
      set line $name
    } else {
      set line [string trim "$line $name"]
    }
  }
  lappend lines $line
  return "\n  [join $lines "\n  "]\n"
}

proc ::handoff::text { word } {
  set pattern {^_[0-9a-f]+_p_(\w+)$}
  if { [llength $word] == 0 || ![regexp $pattern [lindex $word 0]] } {
    if { [string is double -strict $word] || [regexp {^[-\w.*/]+$} $word] } {
      return $word
    }
    return "{$word}"
  }
  set types {}
  foreach object $word {
    if { ![regexp $pattern $object -> type] } {
      error "a list mixes objects and text: $word"
    }
    dict lappend types $type $object
  }
  if { [dict size $types] != 1 } {
    error "a list mixes object types [dict keys $types]"
  }
  set type [lindex [dict keys $types] 0]
  switch $type {
    Port        { return "\[get_ports {[wrap_names [compress_ports [lmap o $word { get_full_name $o }]]]}\]" }
    Pin         { return "\[get_pins {[wrap_names [lsort -dictionary [lmap o $word { get_full_name $o }]]]}\]" }
    Instance    { return "\[get_cells {[wrap_names [lsort -dictionary [lmap o $word { get_full_name $o }]]]}\]" }
    Net         { return "\[get_nets {[wrap_names [lsort -dictionary [lmap o $word { get_full_name $o }]]]}\]" }
    Clock       { return "\[get_clocks {[wrap_names [lsort -dictionary [lmap o $word { get_name $o }]]]}\]" }
    LibertyCell { return "\[get_lib_cells {[wrap_names [lsort -unique [lmap o $word { string cat */ [get_name $o] }]]]}\]" }
    default     { error "no text form for objects of type $type" }
  }
}

# -----------------------------------------------------------------------------
# Mode constraints
# -----------------------------------------------------------------------------

# Sourced rather than read_sdc, which evaluates the file a command at a time
# and so hides the line that each call comes from
set ::clock_tree_built 1
source $source
set ::handoff::recording 0

# The routed design is timed with propagated clocks, as sign-off times it
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $reference

# -----------------------------------------------------------------------------
# Comments of the source
# -----------------------------------------------------------------------------

proc ::handoff::is_ruler { line } {
  return [regexp {^#\s*[-=]{20,}\s*$} $line]
}

# Line number of the ruled title above a line, 0 for none
proc ::handoff::section_of { file number } {
  set lines [lines_of $file]
  for { set index [expr { $number - 2 }] } { $index >= 1 } { incr index -1 } {
    if { [is_ruler [lindex $lines [expr { $index - 1 }]]] &&
         [is_ruler [lindex $lines [expr { $index + 1 }]]] &&
         [regexp {^#\s+\S} [lindex $lines $index]] } {
      return [expr { $index + 1 }]
    }
  }
  return 0
}

# First line of the block of non-blank lines that holds a line
proc ::handoff::paragraph_of { file number } {
  set lines [lines_of $file]
  set index [expr { $number - 1 }]
  while { $index > 0 && [string trim [lindex $lines [expr { $index - 1 }]]] ne "" } {
    incr index -1
  }
  return [expr { $index + 1 }]
}

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

set out {}
set name [file tail $output]
lappend out "# [string repeat = 77]" "# $name" "# Hand-off constraints of $level, mode $mode" "# [string repeat = 77]" ""
foreach line [split [string trim $::env(HANDOFF_NOTE)] "\n"] {
  lappend out "# $line"
}

set emitted_sections {}
set emitted_comments {}
set previous_paragraph {}
foreach call $::handoff::calls {
  lassign $call command site words
  lassign $site file number
  set lines [::handoff::lines_of $file]

  set section [::handoff::section_of $file $number]
  if { $section > 0 && "$file:$section" ni $emitted_sections } {
    lappend emitted_sections "$file:$section"
    lappend out "" "# [string repeat - 77]" [lindex $lines [expr { $section - 1 }]] "# [string repeat - 77]"
  }

  set paragraph [::handoff::paragraph_of $file $number]
  set comments {}
  for { set index $paragraph } { $index < $number } { incr index } {
    set line [lindex $lines [expr { $index - 1 }]]
    if { [regexp {^\s*#} $line] && ![::handoff::is_ruler $line] && "$file:$index" ni $emitted_comments } {
      lappend emitted_comments "$file:$index"
      lappend comments [string trim $line]
    }
  }
  if { "$file:$paragraph" ne $previous_paragraph } {
    lappend out ""
  }
  set previous_paragraph "$file:$paragraph"
  lappend out {*}$comments
  lappend out [join [concat $command $words] " "]
}

lappend out "" "# [string repeat - 77]" "# Propagated clocks" "# [string repeat - 77]" ""
lappend out "# The routed design is timed with propagated clocks" "set_propagated_clock \[all_clocks\]"

set handle [open $output w]
puts $handle [join $out "\n"]
close $handle
puts "handoff: wrote $output from [llength $::handoff::calls] constraint commands"
