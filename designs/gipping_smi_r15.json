{
  "top": "gipping_smi",
  "files": [
    "build/r15/src/rtl/sync_bits.v",
    "build/r15/src/rtl/reset_sync.v",
    "build/r15/src/rtl/clock_gate.v",
    "build/r15/src/rtl/sram_128x64.v",
    "build/r15/src/rtl/sram_256x64.v",
    "build/r15/src/rtl/tx_crc.v",
    "build/r15/src/rtl/rx_lane.v",
    "build/r15/src/rtl/rx_align.v",
    "build/r15/src/rtl/rx_check.v",
    "build/r15/src/rtl/req_queue.v",
    "build/r15/src/rtl/reorder_buffer.v",
    "build/r15/src/rtl/replay_buffer.v",
    "build/r15/src/rtl/tx_frame.v",
    "build/r15/src/rtl/smi_port.v",
    "build/r15/src/rtl/secded_encode.v",
    "build/r15/src/rtl/secded_decode.v",
    "build/r15/src/rtl/bank_sched.v",
    "build/r15/src/rtl/bank_rmw.v",
    "build/r15/src/rtl/bank.v",
    "build/r15/src/rtl/req_xbar.v",
    "build/r15/src/rtl/rsp_xbar.v",
    "build/r15/src/rtl/core_regs.v",
    "build/r15/src/rtl/ahb_regs.v",
    "build/r15/src/rtl/gipping_smi.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    },
    {
      "port": "rxclk0",
      "period_ns": 1.0664,
      "target_ns": 1.0664
    },
    {
      "port": "rxclk1",
      "period_ns": 1.0664,
      "target_ns": 1.0664
    },
    {
      "port": "rxclk2",
      "period_ns": 1.0664,
      "target_ns": 1.0664
    },
    {
      "port": "rxclk3",
      "period_ns": 1.0664,
      "target_ns": 1.0664
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "crst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gipping_smi_tb",
    "files": [
      "build/r15/src/tb/gipping_smi_tb.sv"
    ],
    "inc": [
      "build/r15/src/tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload+latency+ecc+order+port_disable+resets+registers+link_init",
      "+test=bank_rates",
      "+test=ppm_fast",
      "+test=ppm_slow",
      "+test=link_errors",
      "+test=link_restart",
      "+test=lane_spacing +size=signoff",
      "+test=lane_gaps +size=signoff",
      "+test=lane_header+lane_restart+lane_traces +size=signoff"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/smi_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "smi_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gipping_smi/settings.tcl",
    "sdc": [
      "constraints/gipping_smi.func.sdc"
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
