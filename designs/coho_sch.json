{
 "top": "coho_sch",
 "files": [
  "rtl/port/coho_port_pkg.sv",
  "rtl/port/backlog_table.sv",
  "rtl/port/cand_cache.sv",
  "rtl/port/coho_port.sv",
  "rtl/port/enq_path.sv",
  "rtl/port/flow_table.sv",
  "rtl/port/grant_stage.sv",
  "rtl/port/port_regs.sv",
  "rtl/port/prefetch.sv",
  "rtl/port/tag_update.sv",
  "rtl/port/write_buffer.sv",
  "rtl/lib/clk_gate.sv",
  "rtl/lib/sync_2ff.sv",
  "rtl/lib/rst_sync.sv",
  "rtl/lib/sram_2p_128x64.sv",
  "rtl/top/coho_sch.sv",
  "rtl/top/credit_acct.sv",
  "rtl/top/credit_port.sv",
  "rtl/top/enq_lane.sv",
  "rtl/top/enq_slot.sv",
  "rtl/top/event_dist.sv",
  "rtl/top/grant_collect.sv",
  "rtl/top/grant_skid.sv",
  "rtl/top/port_arbiter.sv",
  "rtl/top/reg_bus.sv",
  "rtl/top/ring_endpoint.sv",
  "rtl/top/vtime_gen.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "coho_sch_tb",
  "files": [
   "model/coho_ref.sv",
   "tb/coho_order_check.sv",
   "tb/coho_sch_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=line_rate +then=seed_rotation",
   "+test=reset_core",
   "+test=reset_ring",
   "+test=reset_both +seed=7 +verilator+rand+reset+2",
   "+test=credit_stall",
   "+test=weights",
   "+test=reg_saturation +then=pool_with_returns",
   "+test=even_buckets +then=deep_backlog",
   "+test=collisions",
   "+test=one_bucket",
   "+test=backlog_burst +then=backlog_carry +watchdog=30000"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/coho_ref.sv",
 "macros": [
  "fakeregfile_128x64",
  "coho_port"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/coho_sch/config.mk",
  "sdc": [
   "flow/sdc/coho_sch.sdc"
  ]
 },
 "goal": {
  "figure": "bench_grant_rate_permille",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}