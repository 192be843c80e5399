{
 "top": "trb_slice",
 "files": [
  "rtl/trb_pkg.sv",
  "rtl/trb_bist_engine.sv",
  "rtl/trb_chain_merge.sv",
  "rtl/trb_clock_gate.sv",
  "rtl/trb_crc32.sv",
  "rtl/trb_formatter.sv",
  "rtl/trb_fragment_fifo.sv",
  "rtl/trb_latency_buffer.sv",
  "rtl/trb_slice.sv",
  "rtl/trb_sram_2p.sv",
  "rtl/trb_window_reader.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "clk_bx",
   "period_ns": 24.95,
   "target_ns": 24.95
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "rst_bx_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "trb_slice_tb",
  "files": [
   "model/trb_model.sv",
   "tb/trb_slice_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "instance": "dut.u_slice0",
  "plusargs": [
   "+test=full +seed=1",
   "+test=sparse +seed=2",
   "+test=chain +seed=3",
   "+test=backpressure +seed=4",
   "+test=abort +seed=5",
   "+test=reset_core +seed=6",
   "+test=reset_bx +seed=7",
   "+test=mixed +seed=8",
   "+test=bist_fault +seed=9",
   "+test=bist_fault +seed=10",
   "+test=bist +seed=11",
   "+test=workload +seed=12"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/trb_model.sv",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/trb_slice/config.mk",
  "sdc": [
   "constraints/trb_slice.func.sdc"
  ]
 },
 "goal": {
  "figure": "core_area_um2",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
