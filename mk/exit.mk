# exit measurements
EXIT_DIR ?= $(BUILD)/exit
EXIT_PARTS := stagger ir scan rate
EXIT_LAYOUTS = seafarer_vrf=$(CHECK_DEF_seafarer_vrf) vrf_part=$(CHECK_DEF_vrf_part)
EXIT_RUN_func_seafarer_vrf ?= $(SIGNOFF_DIR)/seafarer_vrf
EXIT_RUN_func_vrf_part ?= $(SIGNOFF_DIR)/vrf_part
EXIT_RUN_shift_seafarer_vrf ?= $(SIGNOFF_DIR)/seafarer_vrf-shift
EXIT_RUN_shift_vrf_part ?= $(SIGNOFF_DIR)/vrf_part-shift
EXIT_BENCH ?= .
EXIT_RTL = $(shell $(PYTHON) flow/scripts/rtl_files.py seafarer_vrf rtl)

.PHONY: exit exit-stagger exit-ir exit-scan exit-rate

# Every part runs even when another fails, and writes its own figure lines. A part that stops
# before its judge leaves no lines, and the summary counts that as a failure.
exit:
	@mkdir -p $(EXIT_DIR)
	rm -f $(EXIT_DIR)/summary.txt $(foreach part,$(EXIT_PARTS),$(EXIT_DIR)/$(part).txt)
	-$(MAKE) -k --no-print-directory $(addprefix exit-,$(EXIT_PARTS))
	$(PYTHON) flow/scripts/exit_summary.py --dir $(EXIT_DIR) --parts $(EXIT_PARTS) \
	  --layouts $(CHECK_DEF_seafarer_vrf) $(CHECK_DEF_vrf_part) $(CHECK_NETLISTS) --out $(EXIT_DIR)/summary.txt

# launch separation of every pair of groups and hold along the chains in shift mode, on the flat
# routed design at both corners
exit-stagger: $(filter $(CHECKS_DIR)/parasitics/%,$(CHECK_SPEFS))
	@mkdir -p $(EXIT_DIR)/stagger
	rm -f $(EXIT_DIR)/stagger.txt $(EXIT_DIR)/stagger/*.txt
	-for corner in SS FF; do \
	  CORNER=$$corner MODE_SDC=constraints/seafarer_vrf_shift.sdc REPORT_FILE=$(EXIT_DIR)/stagger/$$corner.txt \
	  PAIRS_FILE=$(EXIT_DIR)/stagger/$$corner.pairs.txt $(flat_inputs) \
	  $(call run_pnr,flow/scripts/exit_stagger.tcl,$(EXIT_DIR)/stagger/$$corner.log); \
	done
	$(PYTHON) flow/scripts/exit_stagger.py --reports $(EXIT_DIR)/stagger --map $(SCAN_MAP) --out $(EXIT_DIR)/stagger.txt

# static drop of both workloads, read from the whole sign-off runs
exit-ir:
	@mkdir -p $(EXIT_DIR)
	rm -f $(EXIT_DIR)/ir.txt
	$(PYTHON) flow/scripts/exit_ir.py --layout $(EXIT_LAYOUTS) \
	  --run func:seafarer_vrf=$(EXIT_RUN_func_seafarer_vrf) func:vrf_part=$(EXIT_RUN_func_vrf_part) \
	  shift:seafarer_vrf=$(EXIT_RUN_shift_seafarer_vrf) shift:vrf_part=$(EXIT_RUN_shift_vrf_part) \
	  --limits seafarer_vrf=signoff/seafarer_vrf.limits.toml vrf_part=signoff/vrf_part.limits.toml \
	  --out $(EXIT_DIR)/ir.txt

# a load, a capture, and a second load that unloads the captured state, through all 16 chains
exit-scan: $(CHECKS_DIR)/kit_cells.v
	@mkdir -p $(EXIT_DIR)
	rm -rf $(EXIT_DIR)/scan.txt $(EXIT_DIR)/scan
	$(PYTHON) flow/scripts/scan_shift.py prepare --capture --map $(SCAN_MAP) --out $(EXIT_DIR)/scan \
	  --sources $< models/fakeregfile_128x64.v $(CHECK_NETLISTS) \
	  flow/scripts/scan_shift_tb.sv $(if $(SCAN_FAULT),--fault $(SCAN_FAULT))
	-$(call run_sim,$(EXIT_DIR)/scan/files.f,scan_shift_tb,$(EXIT_DIR)/scan/sim.log)
	$(PYTHON) flow/scripts/scan_shift.py judge --capture --map $(SCAN_MAP) --log $(EXIT_DIR)/scan/sim.log \
	  --netlists $(CHECK_NETLISTS) > $(EXIT_DIR)/scan/judge.log; status=$$?; cat $(EXIT_DIR)/scan/judge.log; \
	  $(PYTHON) flow/scripts/exit_scan.py --judged $(EXIT_DIR)/scan/judge.log --status $$status --out $(EXIT_DIR)/scan.txt

# the sustained run and the split run, on the RTL and on both final netlists together, with
# sign-off's bench and gate-level runs beside them
exit-rate: $(CHECKS_DIR)/kit_cells.v
	@mkdir -p $(EXIT_DIR)
	rm -rf $(EXIT_DIR)/rate.txt $(EXIT_DIR)/rate
	$(PYTHON) flow/scripts/exit_rate.py prepare --out $(EXIT_DIR)/rate --bench $(EXIT_BENCH) \
	  --models $< models/fakeregfile_128x64.v --rtl $(EXIT_RTL) --netlists $(CHECK_NETLISTS)
	-for run in rtl_workload rtl_splits block_netlist_workload block_netlist_splits; do \
	  ( $(call run_sim,$(EXIT_DIR)/rate/$$run.f,seafarer_vrf_tb,$(EXIT_DIR)/rate/$$run.log) ); \
	done
	$(PYTHON) flow/scripts/exit_rate.py judge --sims $(EXIT_DIR)/rate --layout $(EXIT_LAYOUTS) \
	  --run seafarer_vrf=$(EXIT_RUN_func_seafarer_vrf) vrf_part=$(EXIT_RUN_func_vrf_part) --out $(EXIT_DIR)/rate.txt
