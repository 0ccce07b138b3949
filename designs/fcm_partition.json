{
  "top": "fcm_partition",
  "files": [
    "rtl/fcm_sram_512x64.sv",
    "rtl/fcm_clock_gate.sv",
    "rtl/fcm_record_input.sv",
    "rtl/fcm_level_match.sv",
    "rtl/fcm_pin_stats.sv",
    "rtl/fcm_history.sv",
    "rtl/fcm_partition_regs.sv",
    "rtl/fcm_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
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
      "rtl/fcm_sram_512x32.sv",
      "rtl/fcm_sync.sv",
      "rtl/fcm_reset_sync.sv",
      "rtl/fcm_apb_bridge.sv",
      "rtl/fcm_regs.sv",
      "rtl/fcm_cycle_counter.sv",
      "rtl/fcm_vector_history.sv",
      "rtl/fcm_sequencer.sv",
      "rtl/fcm_unload.sv",
      "rtl/horst_fcm.sv",
      "tb/horst_fcm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/sequencer.hex",
      "tests/cases/post.hex",
      "tests/cases/latency.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sequencer +seed=2",
      "+test=post +seed=3",
      "+test=latency +seed=4",
      "+test=arming +seed=5",
      "+test=capture +seed=6",
      "+test=unload +seed=7",
      "+test=registers +seed=8",
      "+test=stats +seed=9",
      "+test=reset_clk +seed=10",
      "+test=reset_apb +seed=11",
      "+test=reset_both +seed=12 +verilator+rand+reset+2"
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
    "config": "flow/fcm_partition/config.mk",
    "sdc": [
      "constraints/fcm_partition_func.sdc"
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
