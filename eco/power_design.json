{
  "top": "doppler_tracker",
  "files": [
    "build/power/src/rtl/beacon_estimator.sv",
    "build/power/src/rtl/cfg_controller.sv",
    "build/power/src/rtl/clock_gate.sv",
    "build/power/src/rtl/cordic_rotate.sv",
    "build/power/src/rtl/cordic_vector.sv",
    "build/power/src/rtl/doppler_tracker.sv",
    "build/power/src/rtl/freq_discriminator.sv",
    "build/power/src/rtl/global_registers.sv",
    "build/power/src/rtl/lane.sv",
    "build/power/src/rtl/lane_input.sv",
    "build/power/src/rtl/lane_monitor.sv",
    "build/power/src/rtl/lane_output.sv",
    "build/power/src/rtl/lane_registers.sv",
    "build/power/src/rtl/lock_detector.sv",
    "build/power/src/rtl/loop_filter.sv",
    "build/power/src/rtl/nco.sv",
    "build/power/src/rtl/reset_sync.sv",
    "build/power/src/rtl/ring_crossing_core.sv",
    "build/power/src/rtl/ring_crossing_ring.sv",
    "build/power/src/rtl/ring_station.sv",
    "build/power/src/rtl/state_ram.sv",
    "build/power/src/rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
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
      "build/power/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "build/power/src/tb/doppler_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/power/src/tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload +cases=build/power/src/tests/cases",
      "+test=loop +cases=build/power/src/tests/cases",
      "+test=collide +cases=build/power/src/tests/cases",
      "+test=gate +cases=build/power/src/tests/cases",
      "+test=reset_core +cases=build/power/src/tests/cases",
      "+test=reset_ring +cases=build/power/src/tests/cases",
      "+test=reset_transfer +cases=build/power/src/tests/cases",
      "+test=ring +cases=build/power/src/tests/cases",
      "+test=ring +ring_ns=47.3 +ring_gaps=1 +cases=build/power/src/tests/cases",
      "+test=monitor +cases=build/power/src/tests/cases",
      "+test=beacon +cases=build/power/src/tests/cases",
      "+test=acquire,lock +cases=build/power/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/power/src/model/doppler_model.py",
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
