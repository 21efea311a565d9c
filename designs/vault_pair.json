{
  "top": "vault_pair",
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
    "rtl/vault_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "vclk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "crst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "vrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "xbar_tb",
    "files": [
      "rtl/link_crc_check.sv",
      "rtl/link_receive.sv",
      "rtl/link_read.sv",
      "rtl/link_unit.sv",
      "rtl/allocator.sv",
      "rtl/spine_lane.sv",
      "rtl/spine.sv",
      "rtl/vault_strip.sv",
      "rtl/xbar.sv",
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_pair0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/xbar_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vault_pair.mk",
    "sdc": [
      "constraints/vault_pair_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}