{
  "top": "gipping_smi",
  "files": [
    "rtl/sync_bits.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_128x64.v",
    "rtl/sram_256x64.v",
    "rtl/tx_crc.v",
    "rtl/rx_lane.v",
    "rtl/rx_align.v",
    "rtl/rx_check.v",
    "rtl/req_queue.v",
    "rtl/reorder_buffer.v",
    "rtl/replay_buffer.v",
    "rtl/tx_frame.v",
    "rtl/smi_port.v",
    "rtl/secded_encode.v",
    "rtl/secded_decode.v",
    "rtl/bank_sched.v",
    "rtl/bank_rmw.v",
    "rtl/bank.v",
    "rtl/req_xbar.v",
    "rtl/rsp_xbar.v",
    "rtl/core_regs.v",
    "rtl/ahb_regs.v",
    "rtl/gipping_smi.v"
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
      "tb/gipping_smi_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bank_rates",
      "+test=ppm_fast",
      "+test=ppm_slow",
      "+test=link_errors",
      "+test=ecc",
      "+test=resets",
      "+test=registers",
      "+test=order",
      "+test=link_init",
      "+test=port_disable"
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
