{
 "top": "tmu",
 "files": [
  "rtl/tmu_pkg.sv",
  "rtl/tmu.sv",
  "rtl/tmu_addr1.sv",
  "rtl/tmu_addr2.sv",
  "rtl/tmu_bilinear.sv",
  "rtl/tmu_bump.sv",
  "rtl/tmu_clock_gate.sv",
  "rtl/tmu_csr.sv",
  "rtl/tmu_csr_core.sv",
  "rtl/tmu_csr_port.sv",
  "rtl/tmu_env.sv",
  "rtl/tmu_fetch1.sv",
  "rtl/tmu_fetch1_banks.sv",
  "rtl/tmu_fetch1_output.sv",
  "rtl/tmu_fetch1_park.sv",
  "rtl/tmu_fetch1_request.sv",
  "rtl/tmu_fetch2.sv",
  "rtl/tmu_fetch2_address.sv",
  "rtl/tmu_fetch2_banks.sv",
  "rtl/tmu_fetch2_class.sv",
  "rtl/tmu_fetch2_output.sv",
  "rtl/tmu_fetch2_queue.sv",
  "rtl/tmu_fetch2_request.sv",
  "rtl/tmu_fetch2_set.sv",
  "rtl/tmu_input_skid.sv",
  "rtl/tmu_l2.sv",
  "rtl/tmu_lerp.sv",
  "rtl/tmu_mul_booth.sv",
  "rtl/tmu_mul_csa.sv",
  "rtl/tmu_pix_in.sv",
  "rtl/tmu_ram_256x32.sv",
  "rtl/tmu_ram_64x28.sv",
  "rtl/tmu_regfile_128x64.sv",
  "rtl/tmu_regfile_64x64.sv",
  "rtl/tmu_reset_sync.sv",
  "rtl/tmu_rob.sv",
  "rtl/tmu_sync.sv",
  "rtl/tmu_texcoord.sv",
  "rtl/tmu_texwrap.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  },
  {
   "port": "clk_csr",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_csr_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tmu_tb",
  "files": [
   "tb/tmu_tb_l2.sv",
   "tb/tmu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=victim_reuse",
   "+test=set_full_hold",
   "+test=park_records",
   "+test=csr_during_traffic",
   "+test=idle_wake",
   "+test=csr_resets",
   "+test=resets",
   "+test=random_state",
   "+test=seq_error",
   "+test=misses_backpressure",
   "+test=registers"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/tmu_model.py",
 "macros": [
  "fakeram7_64x28",
  "fakeram7_256x32",
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/tmu.sdc"
  ]
 },
 "goal": {
  "figure": "bench_hit_pixels_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}