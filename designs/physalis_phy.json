{
 "top": "physalis_phy",
 "files": [
  "rtl/physalis_pkg.sv",
  "rtl/common/physalis_clock_forward.sv",
  "rtl/common/physalis_clock_gate.sv",
  "rtl/common/physalis_clock_mux.sv",
  "rtl/common/physalis_reset_sync.sv",
  "rtl/common/physalis_sync.sv",
  "rtl/phy/physalis_crc32.sv",
  "rtl/phy/physalis_dec8b10b.sv",
  "rtl/phy/physalis_elastic_buffer.sv",
  "rtl/phy/physalis_enc8b10b.sv",
  "rtl/phy/physalis_lane_registers.sv",
  "rtl/phy/physalis_oob_detect.sv",
  "rtl/phy/physalis_oob_generate.sv",
  "rtl/phy/physalis_phy.sv",
  "rtl/phy/physalis_ring_node.sv",
  "rtl/phy/physalis_rx.sv",
  "rtl/phy/physalis_scrambler.sv",
  "rtl/phy/physalis_sequencer.sv",
  "rtl/phy/physalis_sequencer_timer.sv",
  "rtl/phy/physalis_staging_rx.sv",
  "rtl/phy/physalis_staging_tx.sv",
  "rtl/phy/physalis_tx.sv",
  "rtl/phy/physalis_tx_serializer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "rx_clk",
   "period_ns": 0.831,
   "target_ns": 0.831
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "physalis_top_tb",
  "files": [
   "rtl/common/physalis_sram_256x64.sv",
   "rtl/top/physalis_ring_master.sv",
   "rtl/top/physalis_rx_lane.sv",
   "rtl/top/physalis_rx_merge.sv",
   "rtl/top/physalis_top.sv",
   "rtl/top/physalis_top_registers.sv",
   "rtl/top/physalis_tx_input.sv",
   "rtl/top/physalis_tx_lane.sv",
   "tb/physalis_bench_pkg.sv",
   "tb/physalis_bench_if.sv",
   "tb/physalis_sequences_pkg.sv",
   "tb/sas_link_peer.sv",
   "tb/protocol_engine_model.sv",
   "tb/physalis_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_phy0",
  "plusargs": [
   "+test=rates+notify_deletion",
   "+test=oob+oob_reenable",
   "+test=line_errors+misplaced_comma+receive_rules",
   "+test=ppm",
   "+test=resets+rx_credit_reset+slow_rx_reset",
   "+test=ring+ring_reset_accept+register_readback+clock_pins",
   "+test=rx_budget+rx_overload",
   "+test=overlap+tx_staging",
   "+test=ordering+link_loss_flush",
   "+test=rx_order+event_queue+sync_event_order+behind_loss_mark+deep_loss_mark",
   "+test=limits",
   "+test=workload"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/lane.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/physalis_phy/config.mk",
  "sdc": [
   "constraints/physalis_phy.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}