{
  "top": "doppler_tracker",
  "files": [
    "build/gradereset/src/rtl/beacon_estimator.sv",
    "build/gradereset/src/rtl/cfg_controller.sv",
    "build/gradereset/src/rtl/clock_gate.sv",
    "build/gradereset/src/rtl/cordic_rotate.sv",
    "build/gradereset/src/rtl/cordic_vector.sv",
    "build/gradereset/src/rtl/doppler_tracker.sv",
    "build/gradereset/src/rtl/freq_discriminator.sv",
    "build/gradereset/src/rtl/global_registers.sv",
    "build/gradereset/src/rtl/lane.sv",
    "build/gradereset/src/rtl/lane_input.sv",
    "build/gradereset/src/rtl/lane_monitor.sv",
    "build/gradereset/src/rtl/lane_output.sv",
    "build/gradereset/src/rtl/lane_registers.sv",
    "build/gradereset/src/rtl/lock_detector.sv",
    "build/gradereset/src/rtl/loop_filter.sv",
    "build/gradereset/src/rtl/nco.sv",
    "build/gradereset/src/rtl/reset_sync.sv",
    "build/gradereset/src/rtl/ring_crossing_core.sv",
    "build/gradereset/src/rtl/ring_crossing_ring.sv",
    "build/gradereset/src/rtl/ring_station.sv",
    "build/gradereset/src/rtl/state_ram.sv",
    "build/gradereset/src/rtl/sync_2ff.sv"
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
      "build/gradereset/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "build/gradereset/src/tb/doppler_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/gradereset/src/tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload +cases=build/gradereset/src/tests/cases",
      "+test=loop +cases=build/gradereset/src/tests/cases",
      "+test=collide,collide_idle +cases=build/gradereset/src/tests/cases",
      "+test=gate,bypass_lane0 +cases=build/gradereset/src/tests/cases",
      "+test=reset_core,reset_station +cases=build/gradereset/src/tests/cases",
      "+test=reset_ring,reset_ring_edges +cases=build/gradereset/src/tests/cases",
      "+test=reset_transfer +cases=build/gradereset/src/tests/cases",
      "+test=ring +cases=build/gradereset/src/tests/cases",
      "+test=ring +ring_ns=47.3 +ring_gaps=1 +cases=build/gradereset/src/tests/cases",
      "+test=monitor,monitor_select +cases=build/gradereset/src/tests/cases",
      "+test=beacon +cases=build/gradereset/src/tests/cases",
      "+test=acquire,lock +cases=build/gradereset/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/gradereset/src/model/doppler_model.py",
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
