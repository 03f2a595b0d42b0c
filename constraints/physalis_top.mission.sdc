# =============================================================================
# physalis_top.mission.sdc
# Top functional clocks, port budgets and crossings
# =============================================================================

# Needs physalis_top.common.sdc first, and any case analysis ahead of it.
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 833  [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# Shortened by the worst spread-spectrum and tolerance excursion (+2400 ppm)
foreach lane $lanes {
  create_clock -name rx_clk$lane -period 831 [get_ports rx_clk$lane]
}

set_clock_uncertainty -setup 25 [get_clocks {core_clk ring_clk rx_clk*}]
set_clock_uncertainty -hold   8 [get_clocks {core_clk ring_clk rx_clk*}]

# -----------------------------------------------------------------------------
# Receive lanes
# -----------------------------------------------------------------------------

# Data is valid 300 ps after the rx_clk edge at the pin and until 300 ps
# before the next edge, which the spread-spectrum clock brings 831 ps later
foreach lane $lanes {
  set lane_ports [get_ports "rx_data$lane* rx_valid$lane"]
  set_input_delay -clock rx_clk$lane -min 300 $lane_ports
  set_input_delay -clock rx_clk$lane -max 531 $lane_ports
}

# -----------------------------------------------------------------------------
# Transmit lanes
# -----------------------------------------------------------------------------

# In a timing view each tx_clk stays an output that core_clk reaches, so
# that the next level can derive its own forwarded clock through the view's
# arc. A clock created on the port would leave the view with no path from
# core_clk.
if { !$timing_view } {

  # Each lane's transmit clock leaves its partition through the transmit
  # clock gate and a buffer matched to the launch flops, so its edge at the
  # pin is the reference for the lane's outputs.
  foreach lane $lanes {
    create_generated_clock -name tx_clk$lane -source [get_ports core_clk] -divide_by 1 [get_ports tx_clk$lane]
  }

  # Before the tree is built the ideal clock would put the tx_clk edge at
  # the partition's gate. The flow then sees it at the launch flops'
  # clock-to-Q plus an output buffer (about 100 ps at SS), where the matched
  # path puts it. The estimate is taken out again when the SDC is read after
  # the tree.
  if { !([info exists ::clock_tree_built] && $::clock_tree_built) } {
    set_clock_latency -source 100 [get_clocks tx_clk*]
  } else {
    unset_clock_latency -source [get_clocks tx_clk*]
  }

  set_clock_uncertainty -setup 25 [get_clocks tx_clk*]
  set_clock_uncertainty -hold   8 [get_clocks tx_clk*]

  # Every output must change within 60 ps either side of its tx_clk edge at
  # the pin. Setup and hold are both checked against the edge that launched
  # the data (multicycle 0, -1).
  # -max -60 lets data arrive up to 60 ps after that edge, -min 60 from 60 ps before it.
  # The multicycle stays inside tx_clk's own edge, so two checks prove it:
  # sign-off's port budget on these outputs in mode func at SS and FF, and
  # the lane report (scripts/lane_report), which times each lane's outputs
  # against its tx_clk edge at the pins, flat, at SS and FF, and fails any
  # bit outside the window.
  foreach lane $lanes {
    set lane_ports [get_ports "tx_data$lane* tx_valid$lane tx_idle$lane tx_rate$lane*"]
    set_output_delay -clock tx_clk$lane -max -60 $lane_ports
    set_output_delay -clock tx_clk$lane -min  60 $lane_ports
    set_multicycle_path  0 -setup -to $lane_ports
    set_multicycle_path -1 -hold  -to $lane_ports
  }
}

# -----------------------------------------------------------------------------
# Protocol-engine streams
# -----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the port registers
set core_mean [at_mean_arrival core_clk]
set_input_delay  {*}$core_mean -min   0 $engine_in
set_input_delay  {*}$core_mean -max 330 $engine_in
set_output_delay {*}$core_mean -min   0 $engine_out
set_output_delay {*}$core_mean -max 330 $engine_out

# -----------------------------------------------------------------------------
# Register ring
# -----------------------------------------------------------------------------

# Budgets count from the mean ring_clk arrival at the port registers
set ring_mean [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_mean -min    0 $ring_in
set_input_delay  {*}$ring_mean -max 2500 $ring_in
set_output_delay {*}$ring_mean -min    0 $ring_out
set_output_delay {*}$ring_mean -max 2500 $ring_out

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# ring_clk and core_clk are asynchronous. The ring master crosses them with a
# four-phase handshake of synchronized request and acknowledge levels, which
# release the held command and response. A bound of one core_clk period
# keeps every such path well inside the handshake's settling time. Hold does
# not apply.
set_max_delay -ignore_clock_latency 833 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 833 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------

# Resets and squelch reach only reset synchronizers and synchronizers, here
# and in the partitions. They are launched at a core_clk edge only so that
# the timer follows them, and the bound below replaces that relation. One
# cycle makes a change reach every first stage within a cycle of the others.
# Hold does not apply.
set_input_delay -clock core_clk 0 $asynchronous
set_max_delay -ignore_clock_latency 831 -from $asynchronous
set_false_path -hold -from $asynchronous
