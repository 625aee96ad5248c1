{
  "top": "nneq_tile",
  "files": [
    "rtl/nneq_clock_gate.v",
    "rtl/nneq_copy.v",
    "rtl/nneq_dadda_tree.v",
    "rtl/nneq_hidden_reduce.v",
    "rtl/nneq_logit_reduce.v",
    "rtl/nneq_tile_bank.v",
    "rtl/nneq_tile_resolve.v",
    "rtl/nneq_tile.v"
  ],
  "inc": ["rtl"],
  "clocks": [{"port": "clk", "period_ns": 0.6776, "target_ns": 0.6776}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "nneq_tb",
    "files": [
      "rtl/nneq_sync.v",
      "rtl/nneq_reset_sync.v",
      "rtl/nneq_cdc_fifo.v",
      "rtl/nneq_cfg_rx.v",
      "rtl/nneq_cfg_tx.v",
      "rtl/nneq_regs.v",
      "rtl/nneq_loader.v",
      "rtl/nneq_weight_store.v",
      "rtl/nneq_align.v",
      "rtl/nneq_decide.v",
      "rtl/nneq_fec_out.v",
      "rtl/nneq_monitor_slice.v",
      "rtl/nneq_monitor_half.v",
      "rtl/nneq_monitor_west.v",
      "rtl/nneq_monitor_window.v",
      "rtl/nneq_monitor_relay.v",
      "rtl/nneq_monitor_east.v",
      "rtl/nneq_monitor.v",
      "rtl/nneq_weight_stage.v",
      "rtl/nneq.v",
      "model/fakeram7_128x64.v",
      "model/nneq_model.sv",
      "tb/nneq_monitor_ref.sv",
      "tb/nneq_tb.sv"
    ],
    "inc": ["rtl"],
    "data": ["tests/cases"],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=swaps",
      "+test=config",
      "+test=rst_compute",
      "+test=rst_fabric",
      "+test=rst_both",
      "+test=rst_sweep",
      "+test=cases",
      "+test=xcheck",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nneq_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/nneq_tile/config.mk", "sdc": ["sdc/nneq_tile_func.sdc"]},
  "goal": {"figure": "cell_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
