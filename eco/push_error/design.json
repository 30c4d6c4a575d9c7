{
  "top": "tarawa_abc",
  "files": [
    "build/push_error/src/rtl/sync_bit.v",
    "build/push_error/src/rtl/reset_sync.v",
    "build/push_error/src/rtl/clock_gate.v",
    "build/push_error/src/rtl/clock_mux.v",
    "build/push_error/src/rtl/gray_fifo.v",
    "build/push_error/src/rtl/capture_fifo.v",
    "build/push_error/src/rtl/sram_template.v",
    "build/push_error/src/rtl/sram_bins.v",
    "build/push_error/src/rtl/lms_update.v",
    "build/push_error/src/rtl/canceller.v",
    "build/push_error/src/rtl/averager_lane.v",
    "build/push_error/src/rtl/record_sequencer.v",
    "build/push_error/src/rtl/host_link.v",
    "build/push_error/src/rtl/tarawa_core.v",
    "build/push_error/src/rtl/tarawa_abc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "adc_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tarawa_abc_tb",
    "files": [
      "build/push_error/src/tb/tarawa_abc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/push_error/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=adaptation",
      "+test=templates",
      "+test=header_counts",
      "+test=tap_update",
      "+test=readout_race",
      "+test=resets",
      "+test=malformed",
      "+test=test_mode",
      "+test=domain_resets +verilator+rand+reset+2 +verilator+seed+38",
      "+test=hold",
      "+test=push_error"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/push_error/src/model/tarawa_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc",
      "flow/constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
