{
  "top": "fcm_partition",
  "files": [
    "build/eco/src/rtl/fcm_sram_512x64.sv",
    "build/eco/src/rtl/fcm_clock_gate.sv",
    "build/eco/src/rtl/fcm_record_input.sv",
    "build/eco/src/rtl/fcm_level_match.sv",
    "build/eco/src/rtl/fcm_pin_stats.sv",
    "build/eco/src/rtl/fcm_history.sv",
    "build/eco/src/rtl/fcm_partition_regs.sv",
    "build/eco/src/rtl/fcm_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "horst_fcm_tb",
    "files": [
      "build/eco/src/rtl/fcm_sram_512x32.sv",
      "build/eco/src/rtl/fcm_sync.sv",
      "build/eco/src/rtl/fcm_reset_sync.sv",
      "build/eco/src/rtl/fcm_apb_bridge.sv",
      "build/eco/src/rtl/fcm_regs.sv",
      "build/eco/src/rtl/fcm_cycle_counter.sv",
      "build/eco/src/rtl/fcm_vector_history.sv",
      "build/eco/src/rtl/fcm_sequencer.sv",
      "build/eco/src/rtl/fcm_unload.sv",
      "build/eco/src/rtl/horst_fcm.sv",
      "build/grade_125/src/tb/horst_fcm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/sequencer.hex",
      "tests/cases/levels.hex",
      "tests/cases/post.hex",
      "tests/cases/latency.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=8.0",
      "+test=sequencer +seed=2 +period_ns=8.0",
      "+test=post +seed=3 +period_ns=8.0",
      "+test=latency +seed=4 +period_ns=8.0",
      "+test=arming +seed=5 +period_ns=8.0",
      "+test=capture +seed=6 +period_ns=8.0",
      "+test=unload +seed=7 +period_ns=8.0",
      "+test=registers +seed=8 +period_ns=8.0",
      "+test=stats +seed=9 +period_ns=8.0",
      "+test=reset_clk +seed=10 +period_ns=8.0",
      "+test=reset_apb +seed=11 +period_ns=8.0",
      "+test=reset_both +seed=12 +verilator+rand+reset+2 +period_ns=8.0"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/specification.rst",
  "model": "model/fcm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fcm_partition_125/config.mk",
    "sdc": [
      "constraints/fcm_partition_125_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
