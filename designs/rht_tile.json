{
 "top": "rht_tile",
 "files": [
  "rtl/rht_sync.v",
  "rtl/rht_icg.v",
  "rtl/rht_sram_256x64.v",
  "rtl/rht_epoch_bits.v",
  "rtl/rht_set_update.v",
  "rtl/rht_subbank.v",
  "rtl/rht_router.v",
  "rtl/rht_victim_table.v",
  "rtl/rht_subch.v",
  "rtl/rht_axi_regs.v",
  "rtl/rht_config.v",
  "rtl/rht_epoch_timer.v",
  "rtl/rht_event_counters.v",
  "rtl/rht_act_port.v",
  "rtl/rht_tile.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "axi_clk",
   "period_ns": 2.222,
   "target_ns": 2.222
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axi_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rht_tile_tb",
  "files": [
   "model/rht_ref_model.sv",
   "tb/rht_tile_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=hammer",
   "+test=rows",
   "+test=saturate",
   "+test=errinj",
   "+test=table",
   "+test=window",
   "+test=core_reset",
   "+test=axi_reset +gap=20",
   "+test=axi",
   "+test=random +seed=1"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/rht_ref_model.sv",
 "macros": [
  "fakeram_256x64",
  "rht_subch"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rht_tile/config.mk",
  "sdc": [
   "constraints/rht_tile_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_act_rate_permille",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Mazurok, Protection of DRAM from Rowhammer attacks, PhD thesis, 2025"
  ]
 }
}
