{
 "top": "csir_slice",
 "files": [
  "rtl/csir_slice.v",
  "rtl/csir_hop_writer.v",
  "rtl/csir_user_state.v",
  "rtl/csir_sequencer.v",
  "rtl/csir_dft_rom.v",
  "rtl/csir_operand_router.v",
  "rtl/csir_clock_gate.v",
  "rtl/csir_mac_lane.v",
  "rtl/csir_adder_tree.v",
  "rtl/csir_rsqrt.v",
  "rtl/csir_rsqrt_seed.v",
  "rtl/csir_mem_hop.v",
  "rtl/csir_mem_est.v",
  "rtl/csir_mem_cov.v",
  "rtl/csir_mem_basis.v",
  "rtl/csir_egress_reader.v",
  "rtl/csir_fit.v",
  "rtl/csir_align.v",
  "rtl/csir_cov.v",
  "rtl/csir_subspace.v",
  "rtl/csir_gram_schmidt.v",
  "rtl/csir_ref_update.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.952,
   "target_ns": 0.952
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "csir_tb",
  "files": [
   "rtl/csir_clock_mux.v",
   "rtl/csir_crossing.v",
   "rtl/csir_delay.v",
   "rtl/csir_egress.v",
   "rtl/csir_fifo.v",
   "rtl/csir_ingest.v",
   "rtl/csir_link_receiver.v",
   "rtl/csir_pair_merge.v",
   "rtl/csir_pipe.v",
   "rtl/csir_regs.v",
   "rtl/csir_reset_sync.v",
   "rtl/csir_station.v",
   "rtl/csir_sync.v",
   "rtl/csir_top.v",
   "tb/csir_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_slice0",
  "plusargs": [
   "+test=workload",
   "+test=resets",
   "+test=reset_joint +seed=1",
   "+test=reset_phase",
   "+test=restart",
   "+test=malformed",
   "+test=registers",
   "+test=tracking",
   "+test=extremes",
   "+test=continuation",
   "+test=merge_order",
   "+test=phase_turns"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/csir_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/csir_slice/setup.tcl",
  "sdc": [
   "constraints/csir_slice.func.sdc"
  ]
 },
 "goal": {
  "figure": "hop_lane_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
