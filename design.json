{
  "top": "rxdfe",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/arithmetic_pkg.sv",
    "rtl/carry_save_adder.sv",
    "rtl/partial_products.sv",
    "rtl/square_products.sv",
    "rtl/nco_table.sv",
    "rtl/rx_capture.sv",
    "rtl/cdc_fifo.sv",
    "rtl/dc_remove.sv",
    "rtl/power_detect.sv",
    "rtl/iq_correct.sv",
    "rtl/nco_derotate.sv",
    "rtl/digital_gain.sv",
    "rtl/lane.sv",
    "rtl/agc.sv",
    "rtl/freq_loop.sv",
    "rtl/bfp.sv",
    "rtl/stream_out.sv",
    "rtl/cfg_port.sv",
    "rtl/rxdfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rxclk0",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rxclk1",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rxclk2",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rxclk3",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "rst_n",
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
    }
  ],
  "bench": {
    "top": "rxdfe_tb",
    "files": [
      "tb/rxdfe_tb_pkg.sv",
      "tb/rxdfe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/workload",
      "tests/cases/boundaries"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=agc_latency",
      "+test=backpressure",
      "+test=registers",
      "+test=deframe",
      "+test=core_reset",
      "+test=port_reset",
      "+test=min_reset",
      "+test=stopped_clock",
      "+test=iq_phase",
      "+test=restate",
      "+test=boundaries"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxdfe_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
