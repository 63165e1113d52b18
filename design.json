{
  "top": "ldec",
  "files": [
    "rtl/ldec_sync.sv",
    "rtl/ldec_reset_sync.sv",
    "rtl/ldec_clock_gate.sv",
    "rtl/ldec_sram.sv",
    "rtl/ldec_ahb.sv",
    "rtl/ldec_reg_cdc.sv",
    "rtl/ldec_regs.sv",
    "rtl/ldec_context.sv",
    "rtl/ldec_context_map.sv",
    "rtl/ldec_table_bank.sv",
    "rtl/ldec_table_write.sv",
    "rtl/ldec_word_buffer.sv",
    "rtl/ldec_desc_queue.sv",
    "rtl/ldec_turn.sv",
    "rtl/ldec_packer.sv",
    "rtl/ldec_out_arbiter.sv",
    "rtl/ldec_end_queue.sv",
    "rtl/ldec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0666, "target_ns": 1.0666},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "ldec_tb",
    "files": ["tb/ldec_tb_hold_monitor.sv", "tb/ldec_tb_ahb_monitor.sv", "tb/ldec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=contexts", "+test=misses", "+test=ends", "+test=writes",
                 "+test=backpressure", "+test=registers", "+test=core_reset", "+test=fabric_reset",
                 "+test=random +seed=1", "+test=random +seed=2", "+test=registered_ready"]
  },
  "spec": "doc/interface.rst",
  "model": "model/ldec_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_literals_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
