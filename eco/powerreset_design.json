{
  "top": "doppler_tracker",
  "files": [
    "build/powerreset/src/rtl/beacon_estimator.sv",
    "build/powerreset/src/rtl/cfg_controller.sv",
    "build/powerreset/src/rtl/clock_gate.sv",
    "build/powerreset/src/rtl/cordic_rotate.sv",
    "build/powerreset/src/rtl/cordic_vector.sv",
    "build/powerreset/src/rtl/doppler_tracker.sv",
    "build/powerreset/src/rtl/freq_discriminator.sv",
    "build/powerreset/src/rtl/global_registers.sv",
    "build/powerreset/src/rtl/lane.sv",
    "build/powerreset/src/rtl/lane_input.sv",
    "build/powerreset/src/rtl/lane_monitor.sv",
    "build/powerreset/src/rtl/lane_output.sv",
    "build/powerreset/src/rtl/lane_registers.sv",
    "build/powerreset/src/rtl/lock_detector.sv",
    "build/powerreset/src/rtl/loop_filter.sv",
    "build/powerreset/src/rtl/nco.sv",
    "build/powerreset/src/rtl/reset_sync.sv",
    "build/powerreset/src/rtl/ring_crossing_core.sv",
    "build/powerreset/src/rtl/ring_crossing_ring.sv",
    "build/powerreset/src/rtl/ring_station.sv",
    "build/powerreset/src/rtl/state_ram.sv",
    "build/powerreset/src/rtl/sync_2ff.sv"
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
      "build/powerreset/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "build/powerreset/src/tb/doppler_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/powerreset/src/tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload +cases=build/powerreset/src/tests/cases",
      "+test=loop +cases=build/powerreset/src/tests/cases",
      "+test=collide +cases=build/powerreset/src/tests/cases",
      "+test=gate +cases=build/powerreset/src/tests/cases",
      "+test=reset_core,reset_station_80mhz +cases=build/powerreset/src/tests/cases",
      "+test=reset_ring +cases=build/powerreset/src/tests/cases",
      "+test=reset_transfer +cases=build/powerreset/src/tests/cases",
      "+test=ring +cases=build/powerreset/src/tests/cases",
      "+test=ring +ring_ns=47.3 +ring_gaps=1 +cases=build/powerreset/src/tests/cases",
      "+test=monitor +cases=build/powerreset/src/tests/cases",
      "+test=beacon +cases=build/powerreset/src/tests/cases",
      "+test=acquire,lock +cases=build/powerreset/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/powerreset/src/model/doppler_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc",
      "constraints/station_reset.sdc"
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
