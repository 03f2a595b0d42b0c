# Physalis-LL phy partition: limits from the specification

kind  = "block"
kit   = "asap7"
cells = 48000                        # ceiling: twice the 24,000-cell estimate

[limits]
ir_drop_pct = 0.5                    # the partition's share of the 2% static drop; the top has 1.5

[routing]
top_layer = "M5"

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.833               # 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "rx_clk"
modes          = ["func"]
period_ns      = 0.831               # 1.2 GHz recovered, at +2300 ppm SSC and +100 ppm tolerance
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "tx_clk"
modes          = ["func"]
period_ns      = 0.833               # forwarded from core_clk
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]                             # outline at RTL freeze: routed cells and taps at 58% of the core, plus the core margin
figure = "die_area_um2"
max    = 6250
