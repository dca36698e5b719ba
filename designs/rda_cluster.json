{
  "top": "rda_cluster",
  "files": [
    "rtl/rda_pkg.sv",
    "rtl/lib/rda_clock_gate.sv",
    "rtl/cluster/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rda_tb",
    "files": [
      "rtl/lib/dual_adc12.sv",
      "rtl/lib/rda_clear_sync.sv",
      "rtl/lib/rda_reset_sync.sv",
      "rtl/lib/rda_sram_256x32.sv",
      "rtl/lib/rda_sram_512x32.sv",
      "rtl/lib/rda_sync.sv",
      "rtl/lib/rda_sync_bus.sv",
      "rtl/top/*.sv",
      "tb/rda_tb_pkg.sv",
      "tb/rda_tb_source.sv",
      "tb/rda_tb_sink.sv",
      "tb/rda_tb_xbus.sv",
      "tb/rda_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_cluster0",
    "seconds": 20,
    "plusargs": [
      "+test=fir_adc +adc=tests/cases/fir_adc/adc.hex",
      "+test=fir_fifo",
      "+test=update",
      "+test=load+load_rewrite",
      "+test=stall",
      "+test=overflow +adc=tests/cases/fir_adc/adc.hex",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=stop_restart+stop_rewrite",
      "+test=bus",
      "+test=random",
      "+test=regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rda_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/rda_cluster/config.mk",
    "sdc": [
      "constraints/rda_cluster.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Evaluation of High Efficiency Multi-Chip System by Combining Systolic Array and High-Speed Links, sections 4.2 and 4.3"
    ]
  }
}
