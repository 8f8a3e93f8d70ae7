{
  "top": "steatite_gap",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/lane_classifier.sv",
    "rtl/frame_tracker.sv",
    "rtl/boundary_encoder.sv",
    "rtl/gap_measure.sv",
    "rtl/train_tracker.sv",
    "rtl/record_former.sv",
    "rtl/ring_sram.sv",
    "rtl/record_ring.sv",
    "rtl/bin_decoder.sv",
    "rtl/hist_sram.sv",
    "rtl/gap_histogram.sv",
    "rtl/port_counters.sv",
    "rtl/port_registers.sv",
    "rtl/gap_port.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/timebase.sv",
    "rtl/relay_station.sv",
    "rtl/record_collector.sv",
    "rtl/reg_port.sv",
    "rtl/reg_fabric.sv",
    "rtl/steatite_gap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "steatite_gap_tb",
    "files": [
      "tb/steatite_gap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=errors",
      "+test=overflow",
      "+test=idle_close",
      "+test=reg_reset",
      "+test=core_reset",
      "+test=reset_min",
      "+test=reset_sweep",
      "+test=snapshot_carry",
      "+test=hist_clear",
      "+test=hist_read"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/port_fl.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "gap_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/steatite_gap.mk",
    "sdc": [
      "constraints/steatite_gap/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}