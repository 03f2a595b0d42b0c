# =============================================================================
# cts_pre.tcl
# Clock wire estimate and SRAM clock pins before the tree
# =============================================================================

# Clock wires
# The platform estimates clock wires at about 51 ohm/um. Clock nets route on
# M4 and M5, so the tree is built against M5's resistance instead.
set_wire_rc -clock -layer M5

# Matched clock buffers
# Kept from buffer removal since the floorplan, they are released while the
# tree is built, which moves their input like any other sink's, and are
# kept again after it.
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] && [regexp {(^|\.)u_match$} [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}

# Test clock muxes
# Synthesis maps each test clock mux to a small AO21 at the root of its
# tree, about 100 ps at SS. The strongest SLVT cell of the same function,
# like the tree's buffers, takes it to under half.
foreach name {core_clk rx_clk ring_clk} {
  set port [[ord::get_db_block] findBTerm $name]
  if { $port eq "NULL" } { continue }
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(AO\d+)x\d+_ASAP7_75t_(R|L|SL)$} $master -> function] } { continue }
    set strong [[ord::get_db] findMaster ${function}x2_ASAP7_75t_SL]
    if { $strong eq "NULL" } { continue }
    $inst swapMaster $strong
    utl::info FLW 947 "Test clock mux [$inst getName] on $name: $master to [$strong getName]."
  }
}

# SRAM clock pins
# The tree builder puts SRAMs on a macro tree of their own, clocked well
# ahead of the flops that drive and capture them. Their clock pins are taken
# off the tree here and hung on the register tree after it is built.
set ::physalis_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x64" } { continue }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net eq "NULL" } { continue }
  lappend ::physalis_sram_clocks [list $iterm [$net getName]]
  $iterm disconnect
}
utl::info FLW 940 "Detached [llength $::physalis_sram_clocks] SRAM clock pins."
