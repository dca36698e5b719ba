{
  "top": "rda",
  "files": ["rtl/rda_pkg.sv", "rtl/lib/*.sv", "rtl/cluster/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "fab_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rda_tb",
    "files": ["tb/rda_tb_pkg.sv", "tb/rda_tb_source.sv", "tb/rda_tb_sink.sv", "tb/rda_tb_xbus.sv", "tb/rda_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=fir_adc +adc=tests/cases/fir_adc/adc.hex",
      "+test=fir_fifo",
      "+test=update",
      "+test=load+load_rewrite",
      "+test=stall",
      "+test=overflow +adc=tests/cases/fir_adc/adc.hex",
      "+test=core_reset+core_reset_stream",
      "+test=fab_reset",
      "+test=stop_restart+stop_rewrite",
      "+test=bus",
      "+test=random",
      "+test=regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rda_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8", "dual_adc12", "rda_cluster"],
  "platform": "sky130hd",
  "flow": {"config": "flow/rda/config.mk", "sdc": ["constraints/rda.flow.sdc", "constraints/rda.registers.sdc"]},
  "goal": {"figure": "bench_macs_per_cycle", "claimed": 16.0},
  "lineage": {"kind": "own", "documents": ["Evaluation of High Efficiency Multi-Chip System by Combining Systolic Array and High-Speed Links, sections 4.2 and 4.3"]}
}
