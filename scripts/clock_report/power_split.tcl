# =============================================================================
# power_split.tcl
# Sign-off's power of a level, split into SRAMs, partitions, clock tree and
# the level's other cells
# =============================================================================

# Run with openroad on a level's final database and the per-instance power
# table that sign-off's power check writes (power/instances.tsv, watts):
# POWER_ODB names the database, POWER_TABLE the table, MEASURE_REPORT the
# report. The clock tree is every standard cell whose output drives a net
# of the clock type (tree buffers and inverters, clock gates, test clock
# muxes, the SRAM clock buffers), with the switching power of the nets that
# it drives. Any table line that does not parse, or names an instance that
# the database lacks, stops the script with an error.

foreach name { POWER_ODB POWER_TABLE MEASURE_REPORT } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts stderr "power_split: $name is not set"
    exit 1
  }
}
foreach name { POWER_ODB POWER_TABLE } {
  if { ![file readable $::env($name)] } {
    puts stderr "power_split: no file $::env($name)"
    exit 1
  }
}

read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# Class of each instance, under its name without escapes, as sign-off's
# table writes it
set class [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if { [$master isBlock] } {
    dict set class $name [expr { [string match fakeram* [$master getName]] ? "sram" : "partition" }]
    continue
  }
  set kind other
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } { set kind clock_tree }
  }
  dict set class $name $kind
}

set classes { sram partition clock_tree other }
foreach kind $classes {
  foreach part { internal switching leakage total count } { set sum($kind,$part) 0.0 }
}

set handle [open $::env(POWER_TABLE)]
set header [gets $handle]
if { $header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w" } {
  puts stderr "power_split: unexpected header in $::env(POWER_TABLE): $header"
  exit 1
}
set line_number 1
set rows 0
while { [gets $handle line] >= 0 } {
  incr line_number
  set fields [split $line \t]
  if { [llength $fields] != 6 } {
    puts stderr "power_split: line $line_number has [llength $fields] fields: $line"
    exit 1
  }
  lassign $fields name cell internal switching leakage total
  foreach value [list $internal $switching $leakage $total] {
    if { ![string is double -strict $value] } {
      puts stderr "power_split: line $line_number: '$value' is no number"
      exit 1
    }
  }
  if { ![dict exists $class $name] } {
    puts stderr "power_split: line $line_number: no instance $name in the database"
    exit 1
  }
  set kind [dict get $class $name]
  set sum($kind,internal) [expr { $sum($kind,internal) + $internal }]
  set sum($kind,switching) [expr { $sum($kind,switching) + $switching }]
  set sum($kind,leakage) [expr { $sum($kind,leakage) + $leakage }]
  set sum($kind,total) [expr { $sum($kind,total) + $total }]
  set sum($kind,count) [expr { $sum($kind,count) + 1 }]
  incr rows
}
close $handle
if { $rows == 0 } {
  puts stderr "power_split: $::env(POWER_TABLE) holds no instance"
  exit 1
}

set lines [list "Database  $::env(POWER_ODB)" "Table     $::env(POWER_TABLE)" \
  [format "%-12s %9s %12s %12s %12s %12s" class instances "internal mW" "switching mW" "leakage mW" "total mW"]]
foreach part { internal switching leakage total count } { set all($part) 0.0 }
foreach kind $classes {
  lappend lines [format "%-12s %9d %12.4f %12.4f %12.4f %12.4f" $kind [expr { int($sum($kind,count)) }] \
    [expr { 1e3 * $sum($kind,internal) }] [expr { 1e3 * $sum($kind,switching) }] \
    [expr { 1e3 * $sum($kind,leakage) }] [expr { 1e3 * $sum($kind,total) }]]
  foreach part { internal switching leakage total count } { set all($part) [expr { $all($part) + $sum($kind,$part) }] }
}
lappend lines [format "%-12s %9d %12.4f %12.4f %12.4f %12.4f" all [expr { int($all(count)) }] \
  [expr { 1e3 * $all(internal) }] [expr { 1e3 * $all(switching) }] \
  [expr { 1e3 * $all(leakage) }] [expr { 1e3 * $all(total) }]]
set out [open $::env(MEASURE_REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
