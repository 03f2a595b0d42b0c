# =============================================================================
# physalis_top.toml
# Sign-off configuration of the top level
# =============================================================================

include  = "signoff/physalis_top.limits.toml"
design   = "design.json"
patience = 6

[files]
synth = "build/physalis_top/results/asap7/physalis_top/base/1_2_yosys.v"
odb   = "build/physalis_top/results/asap7/physalis_top/base/6_final.odb"
gds   = "build/physalis_top/results/asap7/physalis_top/base/6_final.gds"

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

# The bump array: VDD bumps at 20 + 40k um and VSS bumps at 40 + 40k um in
# both directions, each on an M9 strap of its own net
[power]
sources.VDD = [
  ["M9", 20.0, 20.0], ["M9", 60.0, 20.0], ["M9", 100.0, 20.0], ["M9", 140.0, 20.0], ["M9", 180.0, 20.0], ["M9", 220.0, 20.0], ["M9", 260.0, 20.0],
  ["M9", 20.0, 60.0], ["M9", 60.0, 60.0], ["M9", 100.0, 60.0], ["M9", 140.0, 60.0], ["M9", 180.0, 60.0], ["M9", 220.0, 60.0], ["M9", 260.0, 60.0],
  ["M9", 20.0, 100.0], ["M9", 60.0, 100.0], ["M9", 100.0, 100.0], ["M9", 140.0, 100.0], ["M9", 180.0, 100.0], ["M9", 220.0, 100.0], ["M9", 260.0, 100.0],
  ["M9", 20.0, 140.0], ["M9", 60.0, 140.0], ["M9", 100.0, 140.0], ["M9", 140.0, 140.0], ["M9", 180.0, 140.0], ["M9", 220.0, 140.0], ["M9", 260.0, 140.0],
]
sources.VSS = [
  ["M9", 40.0, 40.0], ["M9", 80.0, 40.0], ["M9", 120.0, 40.0], ["M9", 160.0, 40.0], ["M9", 200.0, 40.0], ["M9", 240.0, 40.0],
  ["M9", 40.0, 80.0], ["M9", 80.0, 80.0], ["M9", 120.0, 80.0], ["M9", 160.0, 80.0], ["M9", 200.0, 80.0], ["M9", 240.0, 80.0],
  ["M9", 40.0, 120.0], ["M9", 80.0, 120.0], ["M9", 120.0, 120.0], ["M9", 160.0, 120.0], ["M9", 200.0, 120.0], ["M9", 240.0, 120.0],
  ["M9", 40.0, 160.0], ["M9", 80.0, 160.0], ["M9", 120.0, 160.0], ["M9", 160.0, 160.0], ["M9", 200.0, 160.0], ["M9", 240.0, 160.0],
]
