{
  "top": "xbar",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/lib/bit_sync.sv",
    "rtl/lib/gray_sync.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/buffer_handshake.sv",
    "rtl/input_buffer.sv",
    "rtl/vault_queue.sv",
    "rtl/ring_counter.sv",
    "rtl/ring_node.sv",
    "rtl/vault_lane_select.sv",
    "rtl/vault_write.sv",
    "rtl/vault_read.sv",
    "rtl/vault_port.sv",
    "rtl/vault_pair.sv",
    "rtl/link_crc_check.sv",
    "rtl/link_receive.sv",
    "rtl/link_read.sv",
    "rtl/link_unit.sv",
    "rtl/allocator.sv",
    "rtl/spine_lane.sv",
    "rtl/spine.sv",
    "rtl/vault_strip.sv",
    "rtl/xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "lclk0",
      "period_ns": 1.066,
      "target_ns": 1.066
    },
    {
      "port": "lclk1",
      "period_ns": 1.066,
      "target_ns": 1.066
    },
    {
      "port": "lclk2",
      "period_ns": 1.066,
      "target_ns": 1.066
    },
    {
      "port": "lclk3",
      "period_ns": 1.066,
      "target_ns": 1.066
    },
    {
      "port": "vclk0",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "vclk1",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "vclk2",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "vclk3",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "vclk4",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "vclk5",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "vclk6",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "vclk7",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "sclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "crst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lrst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "vrst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "vrst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "vrst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "vrst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "vrst4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "vrst5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "vrst6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "vrst7_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xbar_tb",
    "files": [
      "tb/xbar_ref_pkg.sv",
      "tb/xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=crc_errors +seed=2",
      "+test=contention +seed=3",
      "+test=exhaustion +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_link +seed=6",
      "+test=reset_vault +seed=7",
      "+test=reset_ring +seed=8",
      "+test=reset_all +seed=9",
      "+test=first_access +seed=10",
      "+test=latency +seed=11",
      "+test=ring +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/xbar_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "vault_pair"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xbar.mk",
    "sdc": [
      "constraints/xbar_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_beats_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}