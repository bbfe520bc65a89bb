tb/seafarer_tb_pkg.sv
tb/pair_stream_pkg.sv
tb/reference_pkg.sv
tb/fma_pipe.sv
tb/ahb_master.sv
tb/pair_sequencer.sv
tb/operand_checker.sv
tb/seafarer_vrf_tb.sv
