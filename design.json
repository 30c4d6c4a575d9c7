{
  "top": "tarawa_abc",
  "files": [
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/gray_fifo.v",
    "rtl/capture_fifo.v",
    "rtl/sram_template.v",
    "rtl/sram_bins.v",
    "rtl/lms_update.v",
    "rtl/canceller.v",
    "rtl/averager_lane.v",
    "rtl/record_sequencer.v",
    "rtl/host_link.v",
    "rtl/tarawa_core.v",
    "rtl/tarawa_abc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "tb/tarawa_abc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases/core_8000ps",
      "+test=adaptation +cases=tests/cases/core_8000ps",
      "+test=templates +cases=tests/cases/core_8000ps",
      "+test=malformed +cases=tests/cases/core_8000ps",
      "+test=tap_update +cases=tests/cases/core_8000ps",
      "+test=readout_race +cases=tests/cases/core_8000ps",
      "+test=resets +cases=tests/cases/core_8000ps",
      "+test=test_mode",
      "+test=domain_resets +cases=tests/cases/core_8000ps +verilator+rand+reset+2 +verilator+seed+48",
      "+test=hold +cases=tests/cases/core_8000ps",
      "+test=push_error +cases=tests/cases/core_8000ps",
      "+test=sustained +period_ns=9.708 +cases=tests/cases/core_9708ps +verilator+rand+reset+2 +verilator+seed+38"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tarawa_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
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
