{
  "top": "nneq",
  "files": [
    "rtl/nneq_sync.v",
    "rtl/nneq_reset_sync.v",
    "rtl/nneq_clock_gate.v",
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
    "rtl/nneq_copy.v",
    "rtl/nneq_dadda_tree.v",
    "rtl/nneq_hidden_reduce.v",
    "rtl/nneq_logit_reduce.v",
    "rtl/nneq_tile_bank.v",
    "rtl/nneq_tile_resolve.v",
    "rtl/nneq_tile.v",
    "rtl/nneq.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.6776, "target_ns": 0.6776},
    {"port": "fab_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "nneq_tb",
    "files": ["model/nneq_model.sv", "tb/nneq_monitor_ref.sv", "tb/nneq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=swaps",
      "+test=config",
      "+test=rst_compute",
      "+test=rst_fabric",
      "+test=rst_both",
      "+test=rst_sweep",
      "+test=monitor",
      "+test=cases",
      "+test=xcheck",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nneq_model.sv",
  "macros": ["fakeram7_128x64", "nneq_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/nneq/config.mk", "sdc": ["sdc/nneq_func.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
