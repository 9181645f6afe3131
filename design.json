{
 "top": "fethiye_lcf",
 "files": [
  "rtl/lcf_pkg.sv",
  "rtl/lcf_gf_pkg.sv",
  "rtl/lcf_sync.sv",
  "rtl/lcf_reset_sync.sv",
  "rtl/lcf_clock_mux.sv",
  "rtl/lcf_clock_gate.sv",
  "rtl/lcf_regfile_32x46.sv",
  "rtl/lcf_regfile_128x64.sv",
  "rtl/lcf_marker_search.sv",
  "rtl/lcf_marker_check.sv",
  "rtl/lcf_slip.sv",
  "rtl/lcf_frontend.sv",
  "rtl/lcf_elastic_buffer.sv",
  "rtl/lcf_deskew.sv",
  "rtl/lcf_lane_cdc.sv",
  "rtl/lcf_gearbox.sv",
  "rtl/lcf_gf_mul.sv",
  "rtl/lcf_syndrome.sv",
  "rtl/lcf_kes.sv",
  "rtl/lcf_chien.sv",
  "rtl/lcf_gf_divider.sv",
  "rtl/lcf_forney.sv",
  "rtl/lcf_delay_buffer.sv",
  "rtl/lcf_decoder.sv",
  "rtl/lcf_error_count.sv",
  "rtl/lcf_flit_pack.sv",
  "rtl/lcf_flit.sv",
  "rtl/lcf_reg_bridge.sv",
  "rtl/lcf_ring_node.sv",
  "rtl/lcf_lane_regs.sv",
  "rtl/lcf_lane.sv",
  "rtl/lcf_ram_256x256.sv",
  "rtl/lcf_deskew_ctrl.sv",
  "rtl/lcf_crossbar.sv",
  "rtl/lcf_bank_pair.sv",
  "rtl/lcf_reader.sv",
  "rtl/lcf_egress.sv",
  "rtl/lcf_time_base.sv",
  "rtl/lcf_ring_master.sv",
  "rtl/lcf_top_regs.sv",
  "rtl/fethiye_lcf.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.677966,
   "target_ns": 0.677966
  },
  {
   "port": "rx_lane_clk_0",
   "period_ns": 1.20458,
   "target_ns": 1.20458
  },
  {
   "port": "rx_lane_clk_1",
   "period_ns": 1.20458,
   "target_ns": 1.20458
  },
  {
   "port": "rx_lane_clk_2",
   "period_ns": 1.20458,
   "target_ns": 1.20458
  },
  {
   "port": "rx_lane_clk_3",
   "period_ns": 1.20458,
   "target_ns": 1.20458
  },
  {
   "port": "rx_lane_clk_4",
   "period_ns": 1.20458,
   "target_ns": 1.20458
  },
  {
   "port": "rx_lane_clk_5",
   "period_ns": 1.20458,
   "target_ns": 1.20458
  },
  {
   "port": "rx_lane_clk_6",
   "period_ns": 1.20458,
   "target_ns": 1.20458
  },
  {
   "port": "rx_lane_clk_7",
   "period_ns": 1.20458,
   "target_ns": 1.20458
  },
  {
   "port": "ring_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "scan_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n_0",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n_1",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n_2",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n_3",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n_4",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n_5",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n_6",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n_7",
   "active": "low",
   "sync": false
  },
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fethiye_lcf_tb",
  "files": [
   "tb/fethiye_lcf_tb_pkg.sv",
   "tb/fethiye_lcf_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=deskew_late +seed=2",
   "+test=egress_stall +seed=3",
   "+test=crossbar +seed=4",
   "+test=resets +seed=5",
   "+test=reset_cycles +seed=6"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/lcf_model",
 "macros": [
  "fakeregfile_32x46",
  "fakeregfile_128x64",
  "fakeram7_256x256",
  "lcf_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/fethiye_lcf.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lost_flits",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
