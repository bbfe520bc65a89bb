{
  "top": "seafarer_vrf",
  "files": [
    "rtl/vrf_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/bank_array.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/credit_return.sv",
    "rtl/gated_reg.sv",
    "rtl/issue_ctrl.sv",
    "rtl/load_return.sv",
    "rtl/operand_xbar.sv",
    "rtl/pair_buffer.sv",
    "rtl/part_fanout.sv",
    "rtl/perf_counters.sv",
    "rtl/reset_sync.sv",
    "rtl/scoreboard.sv",
    "rtl/seafarer_vrf.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/test_clocking.sv",
    "rtl/vrf_part.sv",
    "rtl/wave_select.sv",
    "rtl/write_schedule.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "test_clk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "seafarer_vrf_tb",
    "files": [
      "tb/seafarer_tb_pkg.sv",
      "tb/pair_stream_pkg.sv",
      "tb/reference_pkg.sv",
      "tb/fma_pipe.sv",
      "tb/ahb_master.sv",
      "tb/pair_sequencer.sv",
      "tb/operand_checker.sv",
      "tb/seafarer_vrf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_wave",
      "+test=splits",
      "+test=forward",
      "+test=select",
      "+test=wbuf",
      "+test=lr_order",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=shift",
      "+test=capture_stops"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vrf_model.py",
  "macros": [
    "fakeregfile_128x64",
    "vrf_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/seafarer_vrf/setup.tcl",
    "sdc": [
      "constraints/seafarer_vrf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
