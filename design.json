{
  "top": "kelvin_aru",
  "files": [
    "rtl/aru_pkg.sv",
    "rtl/aru_sync.sv",
    "rtl/aru_reset_sync.sv",
    "rtl/aru_clock_gate.sv",
    "rtl/aru_sram_128x64.sv",
    "rtl/aru_sram_256x64.sv",
    "rtl/aru_bf16_add.sv",
    "rtl/aru_lane_array.sv",
    "rtl/aru_ext_add.sv",
    "rtl/aru_tolerance_add.sv",
    "rtl/aru_checksum_tree.sv",
    "rtl/aru_accumulator.sv",
    "rtl/aru_tolerance.sv",
    "rtl/aru_checker.sv",
    "rtl/aru_apb_slave.sv",
    "rtl/aru_apb_bridge.sv",
    "rtl/aru_regfile.sv",
    "rtl/aru_sig_store.sv",
    "rtl/aru_up_input.sv",
    "rtl/aru_dma_input.sv",
    "rtl/aru_staging.sv",
    "rtl/aru_hold.sv",
    "rtl/aru_out_buffer.sv",
    "rtl/aru_verdict.sv",
    "rtl/aru_sequencer.sv",
    "rtl/kelvin_aru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "kelvin_aru_tb",
    "files": [
      "tb/aru_ref_pkg.sv",
      "tb/kelvin_aru_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=ring",
      "+test=inject",
      "+test=special",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=backpressure +seed=2",
      "+test=inject +seed=3",
      "+test=special +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/aru_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kilocycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
