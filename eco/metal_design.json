{
  "top": "doppler_tracker",
  "files": [
    "build/metal/src/rtl/beacon_estimator.sv",
    "build/metal/src/rtl/cfg_controller.sv",
    "build/metal/src/rtl/clock_gate.sv",
    "build/metal/src/rtl/cordic_rotate.sv",
    "build/metal/src/rtl/cordic_vector.sv",
    "build/metal/src/rtl/doppler_tracker.sv",
    "build/metal/src/rtl/freq_discriminator.sv",
    "build/metal/src/rtl/global_registers.sv",
    "build/metal/src/rtl/lane.sv",
    "build/metal/src/rtl/lane_input.sv",
    "build/metal/src/rtl/lane_monitor.sv",
    "build/metal/src/rtl/lane_output.sv",
    "build/metal/src/rtl/lane_registers.sv",
    "build/metal/src/rtl/lock_detector.sv",
    "build/metal/src/rtl/loop_filter.sv",
    "build/metal/src/rtl/nco.sv",
    "build/metal/src/rtl/reset_sync.sv",
    "build/metal/src/rtl/ring_crossing_core.sv",
    "build/metal/src/rtl/ring_crossing_ring.sv",
    "build/metal/src/rtl/ring_station.sv",
    "build/metal/src/rtl/state_ram.sv",
    "build/metal/src/rtl/sync_2ff.sv"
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
      "build/metal/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "build/metal/src/tb/doppler_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload +cases=build/metal/src/tests/cases",
      "+test=loop +cases=build/metal/src/tests/cases",
      "+test=collide +cases=build/metal/src/tests/cases",
      "+test=gate +cases=build/metal/src/tests/cases",
      "+test=reset_core +cases=build/metal/src/tests/cases",
      "+test=reset_ring +cases=build/metal/src/tests/cases",
      "+test=reset_transfer +cases=build/metal/src/tests/cases",
      "+test=ring +cases=build/metal/src/tests/cases",
      "+test=ring +ring_ns=47.3 +ring_gaps=1 +cases=build/metal/src/tests/cases",
      "+test=monitor +cases=build/metal/src/tests/cases",
      "+test=beacon +cases=build/metal/src/tests/cases",
      "+test=acquire,lock +cases=build/metal/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/metal/src/model/doppler_model.py",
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
