{
 "top": "ofe",
 "files": [
  "rtl/ofe_array.sv",
  "rtl/ofe_booth_encoder.sv",
  "rtl/ofe_bus_fence.sv",
  "rtl/ofe_carry_save.sv",
  "rtl/ofe_clock_gate.sv",
  "rtl/ofe_coef_bridge.sv",
  "rtl/ofe_coef_port.sv",
  "rtl/ofe_compressor.sv",
  "rtl/ofe_config_bridge.sv",
  "rtl/ofe_divider.sv",
  "rtl/ofe_filter_array.sv",
  "rtl/ofe_filter_multiplier.sv",
  "rtl/ofe_filter_tree.sv",
  "rtl/ofe_multiplier.sv",
  "rtl/ofe_phase.sv",
  "rtl/ofe_prefix_adder.sv",
  "rtl/ofe_registers.sv",
  "rtl/ofe_reset_sync.sv",
  "rtl/ofe_sequencer.sv",
  "rtl/ofe_sram_256x64.sv",
  "rtl/ofe_sram_64x256.sv",
  "rtl/ofe_status_bridge.sv",
  "rtl/ofe_stream_in.sv",
  "rtl/ofe_stream_out.sv",
  "rtl/ofe_sync.sv",
  "rtl/ofe_velocity.sv",
  "rtl/ofe_warp.sv",
  "rtl/ofe_window.sv",
  "rtl/ofe.sv"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ofe_tb",
  "files": [
   "tb/ofe_tb_bus_pkg.sv",
   "tb/ofe_tb_source.sv",
   "tb/ofe_tb_sink.sv",
   "tb/ofe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=stalls +seed=1",
   "+test=stalls +seed=2",
   "+test=core_reset",
   "+test=bus_reset",
   "+test=malformed",
   "+test=edge",
   "+test=extremes",
   "+test=coef_tile",
   "+test=registers",
   "+test=texture",
   "+test=busy"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/ofe_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/ofe_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_mpixel_per_s",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Systolic architecture for multi-orientation spatial filtering (INAOE, 2007), sections 2.3 and 6.1.2"
  ]
 }
}