{
  "top": "rxdfe",
  "files": [
    "build/eco_counters/rtl/sync_cell.sv",
    "build/eco_counters/rtl/reset_sync.sv",
    "build/eco_counters/rtl/clock_gate.sv",
    "build/eco_counters/rtl/sram_256x64.sv",
    "build/eco_counters/rtl/carry_save_adder.sv",
    "build/eco_counters/rtl/partial_products.sv",
    "build/eco_counters/rtl/nco_table.sv",
    "build/eco_counters/rtl/rx_capture.sv",
    "build/eco_counters/rtl/cdc_fifo.sv",
    "build/eco_counters/rtl/dc_remove.sv",
    "build/eco_counters/rtl/power_detect.sv",
    "build/eco_counters/rtl/iq_correct.sv",
    "build/eco_counters/rtl/nco_derotate.sv",
    "build/eco_counters/rtl/digital_gain.sv",
    "build/eco_counters/rtl/lane.sv",
    "build/eco_counters/rtl/agc.sv",
    "build/eco_counters/rtl/freq_loop.sv",
    "build/eco_counters/rtl/bfp.sv",
    "build/eco_counters/rtl/stream_out.sv",
    "build/eco_counters/rtl/cfg_port.sv",
    "build/eco_counters/rtl/rxdfe.sv"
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
      "build/eco_counters/tb/rxdfe_tb_pkg.sv",
      "build/eco_counters/tb/rxdfe_tb.sv"
    ],
    "inc": [
      "build/eco_counters/tb"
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
