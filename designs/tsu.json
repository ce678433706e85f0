{
  "top": "tsu",
  "files": [
    "rtl/tsu_pkg.sv",
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_feedthrough.sv",
    "rtl/tsu_sync.sv",
    "rtl/tsu_bank_cmd.sv",
    "rtl/tsu_slice_write.sv",
    "rtl/tsu_merge.sv",
    "rtl/tsu_sram.sv",
    "rtl/tsu_bank_bist.sv",
    "rtl/tsu_rrq.sv",
    "rtl/tsu_slice_read.sv",
    "rtl/tsu_bank.sv",
    "rtl/tsu_reset.sv",
    "rtl/tsu_uop_queue.sv",
    "rtl/tsu_operand_pipe.sv",
    "rtl/tsu_fill_pipe.sv",
    "rtl/tsu_sequencer.sv",
    "rtl/tsu_result_pipe.sv",
    "rtl/tsu_bist_ctrl.sv",
    "rtl/tsu_reg_front.sv",
    "rtl/tsu_reg_core.sv",
    "rtl/tsu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "tsu_tb",
    "files": ["tb/tsu_random.sv", "tb/tsu_model.sv", "tb/tsu_bench_if.sv", "tb/tsu_bench.sv", "tb/tsu_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=uops +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=registers +seed=4",
      "+test=illegal +seed=5",
      "+test=bist +seed=6",
      "+test=bist +seed=7 +sram_fault=u_bank4*sram_odd +sram_fault_zero=u_bank5*sram_even",
      "+test=core_reset +seed=8",
      "+test=reg_reset +seed=9",
      "+test=partial_write +seed=10",
      "+test=counter_write +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tsu_model.sv",
  "macros": ["fakeram7_128x64", "tsu_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/tsu/setup.tcl", "sdc": ["constraints/tsu_func.sdc"]},
  "goal": {"figure": "bench_transpose_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
