# =============================================================================
# physalis_top_eco.toml
# Sign-off configuration of the release 1.3 counter ECO
# =============================================================================

include  = ["signoff/physalis_top.limits.toml", "signoff/physalis_top_eco.frozen.toml"]
design   = "build/eco/src/design.json"
patience = 6

# The patched RTL and bench are copies under build/eco/src (make
# eco-sources), the synthesized netlist is that copy's, and the layout is
# the ECO's result on release 1.2's routed top.
[files]
synth = "build/physalis_top_eco/results/asap7/physalis_top_eco/base/1_2_yosys.v"
odb   = "build/physalis_top_eco/results/asap7/physalis_top_eco/counters/6_final.odb"
gds   = "build/physalis_top_eco/results/asap7/physalis_top_eco/counters/6_final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The partition's views are written from its own build, one corner a session
[[macro]]
name = "physalis_phy"
lef  = "build/physalis_phy/views/physalis_phy.lef"
gds  = "build/physalis_phy/results/asap7/physalis_phy/base/6_final.gds"
lib  = { slow = "build/physalis_phy/views/physalis_phy_slow.lib", typical = "build/physalis_phy/views/physalis_phy_typical.lib", fast = "build/physalis_phy/views/physalis_phy_fast.lib" }

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/physalis_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/physalis_top.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# -----------------------------------------------------------------------------

[[timing.port]]                      # shift: the tester takes 65% of scan_clk
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["pe_tx_info[0]", "pe_tx_info[1]", "pe_tx_info[2]", "pe_tx_info[3]"]
reason = "the info field of the transmit stream, which the word format leaves unused on transmit and the interface requires at 0"

# Ahead of the reset entry, so that it takes the partitions' pins first
# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "rx_rst_n*", "rx_squelch*"]
to     = ["u_phy*"]
reason = "asynchronous inputs of the hardened partitions, which synchronize them inside and check those crossings at their own sign-off"

[[crossing]]
scheme = "other"
from   = ["scan_in*"]
to     = ["u_phy*"]
modes  = ["func"]
reason = "scan inputs carry no data in mode func, since inside the partitions they reach only the scan inputs of scan flops, which scan_en at 0 deselects, and the partitions' timing views cannot show that"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
stages = 2
reason = "asynchronous reset ports, each released through reset synchronizers in both core_clk and ring_clk (three flops into core_clk, two into ring_clk)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_master.request"]
to     = ["u_ring_master.u_sync_request.sync_stage*"]
stages = 3
reason = "ring master four-phase handshake, request level from ring_clk into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_master.acknowledge"]
to     = ["u_ring_master.u_sync_acknowledge.sync_stage*"]
stages = 2
reason = "ring master four-phase handshake, acknowledge level from core_clk into ring_clk"

# No [[crossing]] entry for the scan outputs. A chain can end on a
# register of any clock once the chains are stitched by clock leaf after
# the tree (run 25 ended chain 1 on a ring response register, and an entry
# from "*" to "scan_out*" served runs 25 to 28), but run 37's chains all end
# on core_clk registers, and sign-off fails an entry that matches nothing.
# A chain order that ends on another clock again needs the entry back.

# u_top_registers loads its entry_* registers only on launch_valid, so the
# crossing stays qualified.
[[crossing]]
scheme = "qualified"
from   = ["u_ring_master.command_*", "u_ring_master.launch_write", "u_ring_master.launch_data", "u_ring_master.response_*"]
reason = "ring master holding registers, without reset and stable while the request or acknowledge level that releases them is 1; synthesis names the command's write flag and data registers after the launch outputs that they drive"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and chained after global placement, so the synthesized netlist has no scan path"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The bump array, each bump a 16 um pad on an M9 strap of its own net. The
# top's grid puts its 2 um M9 straps at 2 + 8k um (VSS) and 6 + 8k um (VDD)
# from the die's left edge, so VDD bumps stand at x = 23 + 40k um and
# y = 20 + 40k um, and VSS bumps at x = 43 + 40k um and y = 40 + 40k um.
# Each pad meets the strap under its centre along its 16 um, taken as four
# points 4 um apart; the straps at the pad's edges are not counted.
[power]
sources.VDD = [
  ["M9", 23.0, 14.0], ["M9", 23.0, 18.0], ["M9", 23.0, 22.0], ["M9", 23.0, 26.0],
  ["M9", 63.0, 14.0], ["M9", 63.0, 18.0], ["M9", 63.0, 22.0], ["M9", 63.0, 26.0],
  ["M9", 103.0, 14.0], ["M9", 103.0, 18.0], ["M9", 103.0, 22.0], ["M9", 103.0, 26.0],
  ["M9", 143.0, 14.0], ["M9", 143.0, 18.0], ["M9", 143.0, 22.0], ["M9", 143.0, 26.0],
  ["M9", 183.0, 14.0], ["M9", 183.0, 18.0], ["M9", 183.0, 22.0], ["M9", 183.0, 26.0],
  ["M9", 223.0, 14.0], ["M9", 223.0, 18.0], ["M9", 223.0, 22.0], ["M9", 223.0, 26.0],
  ["M9", 263.0, 14.0], ["M9", 263.0, 18.0], ["M9", 263.0, 22.0], ["M9", 263.0, 26.0],
  ["M9", 23.0, 54.0], ["M9", 23.0, 58.0], ["M9", 23.0, 62.0], ["M9", 23.0, 66.0],
  ["M9", 63.0, 54.0], ["M9", 63.0, 58.0], ["M9", 63.0, 62.0], ["M9", 63.0, 66.0],
  ["M9", 103.0, 54.0], ["M9", 103.0, 58.0], ["M9", 103.0, 62.0], ["M9", 103.0, 66.0],
  ["M9", 143.0, 54.0], ["M9", 143.0, 58.0], ["M9", 143.0, 62.0], ["M9", 143.0, 66.0],
  ["M9", 183.0, 54.0], ["M9", 183.0, 58.0], ["M9", 183.0, 62.0], ["M9", 183.0, 66.0],
  ["M9", 223.0, 54.0], ["M9", 223.0, 58.0], ["M9", 223.0, 62.0], ["M9", 223.0, 66.0],
  ["M9", 263.0, 54.0], ["M9", 263.0, 58.0], ["M9", 263.0, 62.0], ["M9", 263.0, 66.0],
  ["M9", 23.0, 94.0], ["M9", 23.0, 98.0], ["M9", 23.0, 102.0], ["M9", 23.0, 106.0],
  ["M9", 63.0, 94.0], ["M9", 63.0, 98.0], ["M9", 63.0, 102.0], ["M9", 63.0, 106.0],
  ["M9", 103.0, 94.0], ["M9", 103.0, 98.0], ["M9", 103.0, 102.0], ["M9", 103.0, 106.0],
  ["M9", 143.0, 94.0], ["M9", 143.0, 98.0], ["M9", 143.0, 102.0], ["M9", 143.0, 106.0],
  ["M9", 183.0, 94.0], ["M9", 183.0, 98.0], ["M9", 183.0, 102.0], ["M9", 183.0, 106.0],
  ["M9", 223.0, 94.0], ["M9", 223.0, 98.0], ["M9", 223.0, 102.0], ["M9", 223.0, 106.0],
  ["M9", 263.0, 94.0], ["M9", 263.0, 98.0], ["M9", 263.0, 102.0], ["M9", 263.0, 106.0],
  ["M9", 23.0, 134.0], ["M9", 23.0, 138.0], ["M9", 23.0, 142.0], ["M9", 23.0, 146.0],
  ["M9", 63.0, 134.0], ["M9", 63.0, 138.0], ["M9", 63.0, 142.0], ["M9", 63.0, 146.0],
  ["M9", 103.0, 134.0], ["M9", 103.0, 138.0], ["M9", 103.0, 142.0], ["M9", 103.0, 146.0],
  ["M9", 143.0, 134.0], ["M9", 143.0, 138.0], ["M9", 143.0, 142.0], ["M9", 143.0, 146.0],
  ["M9", 183.0, 134.0], ["M9", 183.0, 138.0], ["M9", 183.0, 142.0], ["M9", 183.0, 146.0],
  ["M9", 223.0, 134.0], ["M9", 223.0, 138.0], ["M9", 223.0, 142.0], ["M9", 223.0, 146.0],
  ["M9", 263.0, 134.0], ["M9", 263.0, 138.0], ["M9", 263.0, 142.0], ["M9", 263.0, 146.0],
]
sources.VSS = [
  ["M9", 43.0, 34.0], ["M9", 43.0, 38.0], ["M9", 43.0, 42.0], ["M9", 43.0, 46.0],
  ["M9", 83.0, 34.0], ["M9", 83.0, 38.0], ["M9", 83.0, 42.0], ["M9", 83.0, 46.0],
  ["M9", 123.0, 34.0], ["M9", 123.0, 38.0], ["M9", 123.0, 42.0], ["M9", 123.0, 46.0],
  ["M9", 163.0, 34.0], ["M9", 163.0, 38.0], ["M9", 163.0, 42.0], ["M9", 163.0, 46.0],
  ["M9", 203.0, 34.0], ["M9", 203.0, 38.0], ["M9", 203.0, 42.0], ["M9", 203.0, 46.0],
  ["M9", 243.0, 34.0], ["M9", 243.0, 38.0], ["M9", 243.0, 42.0], ["M9", 243.0, 46.0],
  ["M9", 43.0, 74.0], ["M9", 43.0, 78.0], ["M9", 43.0, 82.0], ["M9", 43.0, 86.0],
  ["M9", 83.0, 74.0], ["M9", 83.0, 78.0], ["M9", 83.0, 82.0], ["M9", 83.0, 86.0],
  ["M9", 123.0, 74.0], ["M9", 123.0, 78.0], ["M9", 123.0, 82.0], ["M9", 123.0, 86.0],
  ["M9", 163.0, 74.0], ["M9", 163.0, 78.0], ["M9", 163.0, 82.0], ["M9", 163.0, 86.0],
  ["M9", 203.0, 74.0], ["M9", 203.0, 78.0], ["M9", 203.0, 82.0], ["M9", 203.0, 86.0],
  ["M9", 243.0, 74.0], ["M9", 243.0, 78.0], ["M9", 243.0, 82.0], ["M9", 243.0, 86.0],
  ["M9", 43.0, 114.0], ["M9", 43.0, 118.0], ["M9", 43.0, 122.0], ["M9", 43.0, 126.0],
  ["M9", 83.0, 114.0], ["M9", 83.0, 118.0], ["M9", 83.0, 122.0], ["M9", 83.0, 126.0],
  ["M9", 123.0, 114.0], ["M9", 123.0, 118.0], ["M9", 123.0, 122.0], ["M9", 123.0, 126.0],
  ["M9", 163.0, 114.0], ["M9", 163.0, 118.0], ["M9", 163.0, 122.0], ["M9", 163.0, 126.0],
  ["M9", 203.0, 114.0], ["M9", 203.0, 118.0], ["M9", 203.0, 122.0], ["M9", 203.0, 126.0],
  ["M9", 243.0, 114.0], ["M9", 243.0, 118.0], ["M9", 243.0, 122.0], ["M9", 243.0, 126.0],
  ["M9", 43.0, 154.0], ["M9", 43.0, 158.0], ["M9", 43.0, 162.0], ["M9", 43.0, 166.0],
  ["M9", 83.0, 154.0], ["M9", 83.0, 158.0], ["M9", 83.0, 162.0], ["M9", 83.0, 166.0],
  ["M9", 123.0, 154.0], ["M9", 123.0, 158.0], ["M9", 123.0, 162.0], ["M9", 123.0, 166.0],
  ["M9", 163.0, 154.0], ["M9", 163.0, 158.0], ["M9", 163.0, 162.0], ["M9", 163.0, 166.0],
  ["M9", 203.0, 154.0], ["M9", 203.0, 158.0], ["M9", 203.0, 162.0], ["M9", 203.0, 166.0],
  ["M9", 243.0, 154.0], ["M9", 243.0, 158.0], ["M9", 243.0, 162.0], ["M9", 243.0, 166.0],
]
