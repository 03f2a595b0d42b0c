# =============================================================================
# place_post.tcl
# Top global placement hook: scan chains, then port buffers
# =============================================================================

set here [file dirname [info script]]
source [file join $here .. scripts scan_stitch.tcl]
source [file join $here port_buffers.tcl]
