{
  "top": "vru",
  "files": [
    "rtl/vru_sync.sv",
    "rtl/vru_reset_sync.sv",
    "rtl/vru_clock_gate.sv",
    "rtl/vru_log_sram.sv",
    "rtl/vru_signature.sv",
    "rtl/vru_shadow_regfile.sv",
    "rtl/vru_apb_regs.sv",
    "rtl/vru_stall_gate.sv",
    "rtl/vru_stall_control.sv",
    "rtl/vru_retire_port.sv",
    "rtl/vru_undo_log.sv",
    "rtl/vru_voter.sv",
    "rtl/vru_resync_sequencer.sv",
    "rtl/vru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "pclk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vru_tb",
    "files": [
      "tb/vru_bench_pkg.sv",
      "tb/vru_bench_core.sv",
      "tb/vru_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "timescale": "1ns/1ps",
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=escalation,idle_start",
      "+test=upsets,signature_bits",
      "+test=closes,lag_four",
      "+test=device,lag_empty",
      "+test=ready",
      "+test=valid,lag_records",
      "+test=resets,flag_resets",
      "+test=apb,flag_table",
      "+test=random",
      "+test=recovery,idle_majority,leading_core,io_lead,alone_jump,alone_reset,alone_abort,abort_kept,strike_alone,open_start,idle_jump,idle_vote,abort_second_vote",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vru_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vru_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
