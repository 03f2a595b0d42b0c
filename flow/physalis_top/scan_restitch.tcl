# =============================================================================
# scan_restitch.tcl
# Top scan chains restitched by clock branch
# =============================================================================

# The chains are stitched by location at global placement, before the tree
# exists, and neighbours in a chain then sit on different leaf nets: in run
# 20 hold repair put 4,304 buffers on scan inputs. The top's own chains keep
# their flops and their ends here, and are stitched again. Flops on one leaf
# net stay together, and leaf nets follow each other from late to early
# clock arrival, so that a shift step mostly launches on a later edge than
# it captures. Leaves that arrive within one bin are taken nearest first, to
# keep the scan wires short.

set block [ord::get_db_block]
set arrival_bin 4.0

# Latest scan_clk arrival at a pin at FF, or of any clock without scan_clk.
# FF is the hold corner: a shift step there has about 9 ps between the
# flop's clock-to-output and the hold check with the repair's margin, and
# at SS about 30. Ordered by SS arrival as up to run 28, gated branches,
# balanced at SS, came up to 40 ps out of order at FF.
proc ::physalis_shift_arrival { pin } {
  sta::with_output_to_variable text [list report_arrival -scene fast $pin]
  set scan {}
  set other {}
  foreach line [split $text \n] {
    if { [regexp {^\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $line -> clock arrival] } {
      if { $clock eq "scan_clk" } { lappend scan $arrival } else { lappend other $arrival }
    }
  }
  if { [llength $scan] > 0 } { return [tcl::mathfunc::max {*}$scan] }
  if { [llength $other] > 0 } { return [tcl::mathfunc::max {*}$other] }
  return ""
}

proc ::physalis_is_scan_flop { inst } {
  regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

# Flop behind a scan net, through buffers that the stitch put beside flops
# of a forwarded tree or that repair put on long nets, or NULL
proc ::physalis_scan_source { net } {
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { return NULL }
    set inst [$driver getInst]
    if { [physalis_is_scan_flop $inst] } { return $inst }
    if { ![string match BUF* [[$inst getMaster] getName]] } { return NULL }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } { return NULL }
  }
  return NULL
}

# Net that carries a flop's scan output
proc ::physalis_scan_output { inst } {
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getInst] getName] eq "[$inst getName]__scan_buffer" } {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# -----------------------------------------------------------------------------
# Chains of the top
# -----------------------------------------------------------------------------

# Each chain is traced back from its scan_out buffer to the scan_in buffer.
# Chains that end in a partition pass through and are left alone.
set chains {}
set flops {}
set instance_count [llength [$block getInsts]]
for { set bit 0 } { [$block findBTerm "scan_out\[$bit\]"] ne "NULL" } { incr bit } {
  set port_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  if { $port_net eq "NULL" } { continue }
  set driver [$port_net getFirstOutput]
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } { continue }
  set tail [[$driver getInst] findITerm A]
  set inst [physalis_scan_source [$tail getNet]]
  if { $inst eq "NULL" } { continue }

  set members {}
  while { $inst ne "NULL" } {
    if { [llength $members] > $instance_count } {
      utl::error FLW 925 "Scan chain $bit loops."
    }
    set members [linsert $members 0 $inst]
    set head [[$inst findITerm SI] getNet]
    set inst [physalis_scan_source $head]
  }
  set net $head
  for { set depth 0 } { $depth < 8 && $net ne "NULL" && [llength [$net getBTerms]] == 0 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } { break }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if { $net eq "NULL" || ![string match scan_in* [[lindex [$net getBTerms] 0] getName]] } {
    utl::error FLW 925 "Scan chain $bit does not start at a scan_in port."
  }
  lappend chains [list $bit $head $tail [llength $members]]
  lappend flops {*}$members
}
if { [llength $chains] == 0 } {
  utl::error FLW 926 "No scan chain of the top found."
}

# -----------------------------------------------------------------------------
# Leaf nets and their arrivals
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set leaves [dict create]
foreach inst $flops {
  dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
}
set groups {}
dict for { name members } $leaves {
  set arrivals {}
  set x 0
  set y 0
  foreach inst $members {
    set arrival [physalis_shift_arrival [get_pins [$inst getName]/CLK]]
    if { $arrival eq "" } {
      utl::error FLW 927 "No clock arrival at [$inst getName]/CLK."
    }
    lappend arrivals $arrival
    lassign [$inst getLocation] left bottom
    incr x $left
    incr y $bottom
  }
  set mean [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals] }]
  set count [llength $members]
  lappend groups [list $name [expr { int(floor($mean / $arrival_bin)) }] \
    [expr { $x / $count }] [expr { $y / $count }] $members]
}

# -----------------------------------------------------------------------------
# Order
# -----------------------------------------------------------------------------

# Bins from the latest down, nearest leaf first within a bin, nearest flop
# first within a leaf. The walk starts at the first chain's scan input.
proc ::physalis_distance { x y inst } {
  lassign [$inst getLocation] left bottom
  expr { abs($left - $x) + abs($bottom - $y) }
}

set first_input [[lindex [lindex $chains 0] 1] getFirstOutput]
lassign [[$first_input getInst] getLocation] x y
set order {}
foreach bin [lsort -integer -decreasing -unique [lmap group $groups { lindex $group 1 }]] {
  set pending [lsearch -all -inline -index 1 -integer $groups $bin]
  while { [llength $pending] > 0 } {
    set best 0
    set best_distance -1
    for { set index 0 } { $index < [llength $pending] } { incr index } {
      lassign [lindex $pending $index] name group_bin group_x group_y
      set distance [expr { abs($group_x - $x) + abs($group_y - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    set members [lindex [lindex $pending $best] 4]
    set pending [lreplace $pending $best $best]
    while { [llength $members] > 0 } {
      set nearest 0
      for { set index 1 } { $index < [llength $members] } { incr index } {
        if { [physalis_distance $x $y [lindex $members $index]] < [physalis_distance $x $y [lindex $members $nearest]] } {
          set nearest $index
        }
      }
      set inst [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend order $inst
      lassign [$inst getLocation] x y
    }
  }
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

# Chains keep their lengths and their port buffers, in their old order
set released {}
set start 0
foreach chain $chains {
  lassign $chain bit head tail length
  set members [lrange $order $start [expr { $start + $length - 1 }]]
  incr start $length

  set previous $head
  foreach inst $members {
    set input [$inst findITerm SI]
    lappend released [[$input getNet] getName]
    $input disconnect
    $input connect $previous
    set previous [physalis_scan_output $inst]
  }
  lappend released [[$tail getNet] getName]
  $tail disconnect
  $tail connect $previous

  set last [lindex $members end]
  if { [regexp {(^|[./])sync_stage(\\?\[|$)} [$last getName]] } {
    utl::error FLW 928 "Scan chain $bit would end on synchronizer stage [$last getName]."
  }
  utl::info FLW 929 "Scan chain $bit restitched: $length flops, [llength $groups] leaf nets in all."
}

# Buffers that repair put on the old scan nets, left without loads
set removed 0
foreach name [lsort -unique $released] {
  set net [$block findNet $name]
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]
    if { [llength $loads] > 0 } { break }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } { break }
    set buffer [$driver getInst]
    set above [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
}
utl::info FLW 932 "Scan restitch: $removed buffers left without loads removed."
