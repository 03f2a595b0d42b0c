# Physalis-LL top level: limits from the specification

kind  = "block"
kit   = "asap7"
cells = 28000                        # ceiling: twice the 14,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.5                    # the top's share of the 2% static drop; the partition has 0.5

[routing]
top_layer        = "M7"              # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0 }  # 3 mW counted for each frame-buffer SRAM

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.833               # 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "rx_clk*"
modes          = ["func"]
period_ns      = 0.831               # 1.2 GHz recovered, at +2300 ppm SSC and +100 ppm tolerance
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "tx_clk*"
modes          = ["func"]
period_ns      = 0.833               # forwarded from core_clk
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

[[timing.port]]                      # receive lane: valid 300 ps either side of the rx_clk edge at the pin, 831 ps apart
name     = ["rx_data*", "rx_valid*"]
modes    = ["func"]
input_ns = [0.300, 0.531]
against  = "pin"

[[timing.port]]                      # transmit lane: within 60 ps either side of the forwarded tx_clk at the pin
name      = ["tx_data*", "tx_valid*", "tx_idle*", "tx_rate*"]
modes     = ["func"]
output_ns = [0.060, -0.060]
against   = "pin"

[[timing.port]]                      # protocol-engine streams
name      = ["pe_rx_*", "pe_tx_*"]
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]                      # register ring
name      = ["ring_cmd_*", "ring_rsp_*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]                             # sustained workload: lowest lane and direction, frame bytes per core cycle x 1000
figure = "bench_lane_payload_permille"
min    = 900

[[goal]]                             # outline at RTL freeze: run 20 floorplan, partitions grown to 58%, a port buffer band
figure = "die_area_um2"
max    = 50000
