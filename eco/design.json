{
  "top": "doppler_tracker",
  "files": [
    "build/eco/src/rtl/beacon_estimator.sv",
    "build/eco/src/rtl/cfg_controller.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/cordic_rotate.sv",
    "build/eco/src/rtl/cordic_vector.sv",
    "build/eco/src/rtl/doppler_tracker.sv",
    "build/eco/src/rtl/freq_discriminator.sv",
    "build/eco/src/rtl/global_registers.sv",
    "build/eco/src/rtl/lane.sv",
    "build/eco/src/rtl/lane_input.sv",
    "build/eco/src/rtl/lane_monitor.sv",
    "build/eco/src/rtl/lane_output.sv",
    "build/eco/src/rtl/lane_registers.sv",
    "build/eco/src/rtl/lock_detector.sv",
    "build/eco/src/rtl/loop_filter.sv",
    "build/eco/src/rtl/nco.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/ring_crossing_core.sv",
    "build/eco/src/rtl/ring_crossing_ring.sv",
    "build/eco/src/rtl/ring_station.sv",
    "build/eco/src/rtl/state_ram.sv",
    "build/eco/src/rtl/sync_2ff.sv"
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
      "build/eco/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "build/eco/src/tb/doppler_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=loop +cases=build/eco/src/tests/cases",
      "+test=collide +cases=build/eco/src/tests/cases",
      "+test=gate +cases=build/eco/src/tests/cases",
      "+test=reset_core +cases=build/eco/src/tests/cases",
      "+test=reset_ring +cases=build/eco/src/tests/cases",
      "+test=reset_transfer +cases=build/eco/src/tests/cases",
      "+test=ring +cases=build/eco/src/tests/cases",
      "+test=ring +ring_ns=47.3 +ring_gaps=1 +cases=build/eco/src/tests/cases",
      "+test=monitor +cases=build/eco/src/tests/cases",
      "+test=beacon +cases=build/eco/src/tests/cases",
      "+test=lock +cases=build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/doppler_model.py",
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
