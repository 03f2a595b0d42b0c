# =============================================================================
# scan_swap.tcl
# Swap plain flops for ASAP7 scan flops
# =============================================================================

# OpenROAD's scan_replace fails on ASAP7, and swapMaster refuses masters with
# other pins, so each flop is rebuilt as a scan flop under its own name.
# DFFHQN and SDFH both drive QN only, so the function is unchanged. Scan
# inputs stay open until scan_stitch.tcl links the chains after placement.

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port eq "NULL" } {
  utl::error FLW 910 "No scan_en port on [$block getName]."
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net eq "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Synchronizer stages are never scanned. Reset synchronizers keep their
# asynchronous stages anyway, since no scan flop has an asynchronous reset,
# and their plain assert stages are scanned.
set skipped 0
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> edge size vt] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {(^|[./])sync_stage(\\?\[|$)} $name] } {
    incr skipped
    continue
  }

  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_${vt}]
  if { $scan_master eq "NULL" } {
    utl::error FLW 911 "No scan twin of $master for $name."
  }

  # Rebuild in place
  set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  if { [$inst isPlaced] } {
    set origin [$inst getOrigin]
    $scan_inst setOrigin [lindex $origin 0] [lindex $origin 1]
    $scan_inst setPlacementStatus PLACED
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

utl::info FLW 912 "Scan swap: $swapped flops swapped, $skipped synchronizer stages kept."
