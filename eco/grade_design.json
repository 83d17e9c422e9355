{
  "top": "doppler_tracker",
  "files": [
    "build/grade/src/rtl/beacon_estimator.sv",
    "build/grade/src/rtl/cfg_controller.sv",
    "build/grade/src/rtl/clock_gate.sv",
    "build/grade/src/rtl/cordic_rotate.sv",
    "build/grade/src/rtl/cordic_vector.sv",
    "build/grade/src/rtl/doppler_tracker.sv",
    "build/grade/src/rtl/freq_discriminator.sv",
    "build/grade/src/rtl/global_registers.sv",
    "build/grade/src/rtl/lane.sv",
    "build/grade/src/rtl/lane_input.sv",
    "build/grade/src/rtl/lane_monitor.sv",
    "build/grade/src/rtl/lane_output.sv",
    "build/grade/src/rtl/lane_registers.sv",
    "build/grade/src/rtl/lock_detector.sv",
    "build/grade/src/rtl/loop_filter.sv",
    "build/grade/src/rtl/nco.sv",
    "build/grade/src/rtl/reset_sync.sv",
    "build/grade/src/rtl/ring_crossing_core.sv",
    "build/grade/src/rtl/ring_crossing_ring.sv",
    "build/grade/src/rtl/ring_station.sv",
    "build/grade/src/rtl/state_ram.sv",
    "build/grade/src/rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "doppler_tracker_tb",
    "files": [
      "build/grade/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "build/grade/src/tb/doppler_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/grade/src/tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload +cases=build/grade/src/tests/cases",
      "+test=loop +cases=build/grade/src/tests/cases",
      "+test=collide,collide_idle +cases=build/grade/src/tests/cases",
      "+test=gate,bypass_lane0 +cases=build/grade/src/tests/cases",
      "+test=reset_core +cases=build/grade/src/tests/cases",
      "+test=reset_ring,reset_ring_edges +cases=build/grade/src/tests/cases",
      "+test=reset_transfer +cases=build/grade/src/tests/cases",
      "+test=ring +cases=build/grade/src/tests/cases",
      "+test=ring +ring_ns=47.3 +ring_gaps=1 +cases=build/grade/src/tests/cases",
      "+test=monitor,monitor_select +cases=build/grade/src/tests/cases",
      "+test=beacon +cases=build/grade/src/tests/cases",
      "+test=acquire,lock +cases=build/grade/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/grade/src/model/doppler_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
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
