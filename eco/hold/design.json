{
  "top": "tarawa_abc",
  "files": [
    "build/hold/src/rtl/sync_bit.v",
    "build/hold/src/rtl/reset_sync.v",
    "build/hold/src/rtl/clock_gate.v",
    "build/hold/src/rtl/clock_mux.v",
    "build/hold/src/rtl/gray_fifo.v",
    "build/hold/src/rtl/capture_fifo.v",
    "build/hold/src/rtl/sram_template.v",
    "build/hold/src/rtl/sram_bins.v",
    "build/hold/src/rtl/lms_update.v",
    "build/hold/src/rtl/canceller.v",
    "build/hold/src/rtl/averager_lane.v",
    "build/hold/src/rtl/record_sequencer.v",
    "build/hold/src/rtl/host_link.v",
    "build/hold/src/rtl/tarawa_core.v",
    "build/hold/src/rtl/tarawa_abc.v"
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
      "build/hold/src/tb/tarawa_abc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/hold/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=adaptation",
      "+test=templates",
      "+test=first_record",
      "+test=header_counts",
      "+test=tap_update",
      "+test=readout_race",
      "+test=resets",
      "+test=malformed",
      "+test=test_mode",
      "+test=first_record +verilator+rand+reset+2 +verilator+seed+38",
      "+test=hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/hold/src/model/tarawa_model.py",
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
