# =============================================================================
# grt_pre.tcl
# Top steps ahead of global routing
# =============================================================================

set here [file dirname [info script]]
source [file join $here grt_layers.tcl]
source [file join $here repair_margins.tcl]
