{
  "top": "vrf_part",
  "files": [
    "rtl/vrf_pkg.sv",
    "rtl/bank_array.sv",
    "rtl/clock_gate.sv",
    "rtl/gated_reg.sv",
    "rtl/operand_xbar.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/vrf_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "seafarer_vrf_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/ahb_regs.sv",
      "rtl/clock_mux.sv",
      "rtl/credit_return.sv",
      "rtl/issue_ctrl.sv",
      "rtl/load_return.sv",
      "rtl/pair_buffer.sv",
      "rtl/part_fanout.sv",
      "rtl/perf_counters.sv",
      "rtl/scoreboard.sv",
      "rtl/seafarer_vrf.sv",
      "rtl/sync_2ff.sv",
      "rtl/test_clocking.sv",
      "rtl/wave_select.sv",
      "rtl/write_schedule.sv",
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
      "+test=wbuf",
      "+test=lr_order",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vrf_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vrf_part/setup.tcl",
    "sdc": [
      "constraints/vrf_part_func.sdc"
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
