{
  "top": "oloron_atcam",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/rx_lane.sv",
    "rtl/deskew.sv",
    "rtl/bucket_gearbox.sv",
    "rtl/compare.sv",
    "rtl/hash_pipe.sv",
    "rtl/hash_issue.sv",
    "rtl/admit.sv",
    "rtl/pass_seq.sv",
    "rtl/rob.sv",
    "rtl/profile_table.sv",
    "rtl/config_regs.sv",
    "rtl/ring_node.sv",
    "rtl/tx_buffer.sv",
    "rtl/tx_lane.sv",
    "rtl/oloron_atcam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 1.2421,
      "target_ns": 1.2421
    },
    {
      "port": "tx_clk",
      "period_ns": 1.2423,
      "target_ns": 1.2423
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n[0]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[1]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[2]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[3]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[4]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[5]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[6]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[7]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[8]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[9]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[10]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[11]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[12]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[13]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[14]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[15]",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oloron_atcam_tb",
    "files": [
      "model/atcam_model.sv",
      "tb/far_end.sv",
      "tb/link_decoder.sv",
      "tb/ring_master.sv",
      "tb/lookup_source.sv",
      "tb/scoreboard.sv",
      "tb/model_check.sv",
      "tb/oloron_atcam_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=skew +ppm=200",
      "+test=skew +ppm=-200",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_ring",
      "+test=backpressure",
      "+test=passes",
      "+test=profile_write",
      "+test=far_end_faults",
      "+test=model_cases",
      "+test=priority_ties"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/atcam_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_bucket",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}