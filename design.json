{
  "top": "doppler_tracker",
  "files": [
    "rtl/beacon_estimator.sv",
    "rtl/cfg_controller.sv",
    "rtl/clock_gate.sv",
    "rtl/cordic_rotate.sv",
    "rtl/cordic_vector.sv",
    "rtl/doppler_tracker.sv",
    "rtl/freq_discriminator.sv",
    "rtl/global_registers.sv",
    "rtl/lane.sv",
    "rtl/lane_input.sv",
    "rtl/lane_monitor.sv",
    "rtl/lane_output.sv",
    "rtl/lane_registers.sv",
    "rtl/lock_detector.sv",
    "rtl/loop_filter.sv",
    "rtl/nco.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_crossing_core.sv",
    "rtl/ring_crossing_ring.sv",
    "rtl/ring_station.sv",
    "rtl/state_ram.sv",
    "rtl/sync_2ff.sv"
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
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/doppler_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=collide",
      "+test=gate",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_transfer",
      "+test=ring",
      "+test=ring +ring_ns=47.3 +ring_gaps=1",
      "+test=monitor",
      "+test=beacon"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/doppler_model.py",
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
