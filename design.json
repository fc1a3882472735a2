{
 "top": "alshain_xhci",
 "files": [
  "rtl/xhci_pkg.sv",
  "rtl/ahb_slave.sv",
  "rtl/alshain_xhci.sv",
  "rtl/arbiter.sv",
  "rtl/axi_master.sv",
  "rtl/cdc_fifo.sv",
  "rtl/clear_walk.sv",
  "rtl/clock_gate.sv",
  "rtl/cpl_in.sv",
  "rtl/ctx_cache.sv",
  "rtl/desc_out.sv",
  "rtl/doorbell.sv",
  "rtl/restart_pool.sv",
  "rtl/event_unit.sv",
  "rtl/lookup.sv",
  "rtl/onehot_encode.sv",
  "rtl/onehot_mux.sv",
  "rtl/port_stage.sv",
  "rtl/prefix_or.sv",
  "rtl/priority_pick.sv",
  "rtl/regfile_64x64.sv",
  "rtl/regs.sv",
  "rtl/remap.sv",
  "rtl/reset_sync.sv",
  "rtl/rotate_pick.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_64x256.sv",
  "rtl/sync_bit.sv",
  "rtl/sync_fifo.sv",
  "rtl/prefetch_decode.sv",
  "rtl/trb_prefetch.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "clk_fabric",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_fabric_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "alshain_xhci_tb",
  "files": [
   "tb/xhci_tb_pkg.sv",
   "tb/xhci_model_pkg.sv",
   "tb/xhci_runs_pkg.sv",
   "tb/ahb_master.sv",
   "tb/host_memory.sv",
   "tb/axi_checker.sv",
   "tb/protocol_engine.sv",
   "tb/alshain_xhci_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=basic",
   "+test=virus",
   "+test=reset_core",
   "+test=reset_fabric",
   "+test=power_up",
   "+test=fence",
   "+test=remap",
   "+test=event_full",
   "+test=miss",
   "+test=ring_order",
    "+test=faults",
   "+test=interrupts"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "tb/xhci_model_pkg.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
