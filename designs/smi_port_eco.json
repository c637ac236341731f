{
  "top": "smi_port",
  "files": [
    "build/eco/src/rtl/sync_bits.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/sram_128x64.v",
    "build/eco/src/rtl/tx_crc.v",
    "build/eco/src/rtl/rx_lane.v",
    "build/eco/src/rtl/rx_align.v",
    "build/eco/src/rtl/rx_check.v",
    "build/eco/src/rtl/req_queue.v",
    "build/eco/src/rtl/reorder_buffer.v",
    "build/eco/src/rtl/replay_buffer.v",
    "build/eco/src/rtl/tx_frame.v",
    "build/eco/src/rtl/smi_port.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    },
    {
      "port": "rxclk",
      "period_ns": 1.0664,
      "target_ns": 1.0664
    }
  ],
  "reset": {
    "port": "crst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gipping_smi_tb",
    "files": [
      "build/eco/src/rtl/sram_256x64.v",
      "build/eco/src/rtl/secded_encode.v",
      "build/eco/src/rtl/secded_decode.v",
      "build/eco/src/rtl/bank_sched.v",
      "build/eco/src/rtl/bank_rmw.v",
      "build/eco/src/rtl/bank.v",
      "build/eco/src/rtl/req_xbar.v",
      "build/eco/src/rtl/rsp_xbar.v",
      "build/eco/src/rtl/core_regs.v",
      "build/eco/src/rtl/ahb_regs.v",
      "build/eco/src/rtl/gipping_smi.v",
      "build/eco/src/tb/gipping_smi_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload+latency+ecc+order+port_disable+resets+registers+link_init",
      "+test=bank_rates",
      "+test=ppm_fast",
      "+test=ppm_slow",
      "+test=link_errors",
      "+test=lane_spacing +size=signoff",
      "+test=lane_gaps +size=signoff",
      "+test=lane_header+lane_restart+lane_traces +size=signoff"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/smi_ref_model.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/smi_port/settings.tcl",
    "sdc": [
      "constraints/smi_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
