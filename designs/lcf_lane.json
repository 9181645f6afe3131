{
 "top": "lcf_lane",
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
  "rtl/lcf_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.677966,
   "target_ns": 0.677966
  },
  {
   "port": "rx_lane_clk",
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
   "period_ns": null,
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
   "port": "rx_rst_n",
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
  "top": "lcf_lane_tb",
  "files": [
   "tb/lcf_lane_tb_rs.sv",
   "tb/lcf_lane_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/lane_*.mem"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=lock_search +seed=1",
   "+test=decode +seed=2",
   "+test=idle_trunc +seed=3",
   "+test=capacity +seed=4",
   "+test=deskew +seed=5",
   "+test=ring +seed=6",
   "+test=resets +seed=7",
   "+test=cases +seed=8",
   "+test=reset_cycles +seed=9",
   "+test=relock +seed=10"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/lcf_model",
 "macros": [
  "fakeregfile_32x46",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/lcf_lane.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cw_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
