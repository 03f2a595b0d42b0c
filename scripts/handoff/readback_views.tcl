# =============================================================================
# readback_views.tcl
# Hand-off LEF and Liberty read in a fresh session
# =============================================================================

# Every miss prints a line that starts with "readback: FAIL", which the
# driver counts, as it counts errors and unmatched-object warnings.

set level $::env(READBACK_LEVEL)

proc step { kind file } {
  puts "readback: step $kind $file"
}

proc miss { text } {
  puts "readback: FAIL $text"
}

# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

step kit $::env(READBACK_TECH_LEF)
read_lef $::env(READBACK_TECH_LEF)
step lef $::env(READBACK_LEF)
read_lef $::env(READBACK_LEF)

set master [[ord::get_db] findMaster $level]
if { $master eq "NULL" } {
  miss "$::env(READBACK_LEF) holds no macro $level"
  exit 1
}
set lef_pins [lsort [lmap term [$master getMTerms] { $term getName }]]
puts "readback: $level LEF [llength $lef_pins] pins, [expr { [$master getWidth] / 1000.0 }] x [expr { [$master getHeight] / 1000.0 }] um"

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

# Each corner's cell must carry exactly the LEF's pins, supplies included
foreach library $::env(READBACK_LIBERTY) {
  step liberty $library
  set handle [open $library]
  set head [read $handle 4096]
  close $handle
  if { ![regexp {library\s*\(\s*"?([\w.]+)} $head -> library_name] } {
    miss "$library: no library group"
    continue
  }
  read_liberty $library
  set cell [get_lib_cells -quiet $library_name/$level]
  if { [llength $cell] != 1 } {
    miss "$library holds no cell $level"
    continue
  }
  set liberty_pins {}
  set ports [$cell liberty_port_iterator]
  while { [$ports has_next] } {
    set port [$ports next]
    if { [$port is_bus] } {
      set members [$port member_iterator]
      while { [$members has_next] } {
        lappend liberty_pins [get_name [$members next]]
      }
      $members finish
    } else {
      lappend liberty_pins [get_name $port]
    }
  }
  $ports finish
  set liberty_pins [lsort $liberty_pins]
  foreach pin $lef_pins {
    if { $pin ni $liberty_pins } { miss "$library: LEF pin $pin has no Liberty pin" }
  }
  foreach pin $liberty_pins {
    if { $pin ni $lef_pins } { miss "$library: Liberty pin $pin has no LEF pin" }
  }
  puts "readback: $level [file tail $library] [llength $liberty_pins] pins"
}

puts "readback: done"
