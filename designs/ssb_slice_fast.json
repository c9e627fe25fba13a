{
 "top": "ssb_slice",
 "files": [
  "rtl/ssb_clock_gate.v",
  "rtl/ssb_kernel_ram.v",
  "rtl/ssb_bank_ram.v",
  "rtl/ssb_list_counts.v",
  "rtl/ssb_frame_store.v",
  "rtl/ssb_kernel_memory.v",
  "rtl/ssb_walker.v",
  "rtl/ssb_quarter_sine.v",
  "rtl/ssb_rounder.v",
  "rtl/ssb_lane.v",
  "rtl/ssb_lane_queue.v",
  "rtl/ssb_bank_arbiter.v",
  "rtl/ssb_crossbar.v",
  "rtl/ssb_accumulator_bank.v",
  "rtl/ssb_slice.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.869,
   "target_ns": 0.869
  }
 ],
 "reset": {
  "port": "rst_in_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "ssb_tb",
  "files": [
   "rtl/ssb_sync.v",
   "rtl/ssb_reset_sync.v",
   "rtl/ssb_core_reset.v",
   "rtl/ssb_link_framer.v",
   "rtl/ssb_async_fifo.v",
   "rtl/ssb_parser.v",
   "rtl/ssb_broadcaster.v",
   "rtl/ssb_collector.v",
   "rtl/ssb_output_stage.v",
   "rtl/ssb_top.v",
   "tb/ssb_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_slice0",
  "plusargs": [
   "+test=workload",
   "+test=flow +seed=1",
   "+test=last_frame",
   "+test=empty_slice",
   "+test=core_reset",
   "+test=link_reset",
   "+test=both_resets +seed=1",
   "+test=both_resets +seed=2",
   "+test=both_resets +seed=3",
   "+test=conflicts",
   "+test=packets",
   "+test=pace"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/ssb_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/ssb_slice/config.mk",
  "sdc": [
   "constraints/ssb_slice_fast.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_frame_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
