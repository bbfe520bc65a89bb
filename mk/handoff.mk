# hand-off views of both levels in one folder, each file named by level and by mode, corner or workload
HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := $(BUILD)/handoff_checks
HANDOFF_BLOCK := seafarer_vrf
MODES := func shift capture
CORNERS := ss tt ff
WORKLOADS := func shift

# the layout files of a level that the hand-off takes
handoff_files = $(BUILD)/$(1)/9_final/final.gds $(BUILD)/$(1)/9_final/final.v $(BUILD)/$(1)/9_final/final.spef \
  $(call level_views,$(1)) $(BUILD)/$(1)/5_stitch/chains.map $(foreach mode,$(MODES),constraints/$(1)_$(mode).sdc)

# IR results of the whole sign-off runs, which no rule makes, so a missing one stops the hand-off
ir_dir = $(SIGNOFF_DIR)/$(1)$(if $(filter shift,$(2)),-shift)/ir
ir_inputs = $(foreach rail,VDD VSS,$(call ir_dir,$(1),$(2))/$(rail).log $(call ir_dir,$(1),$(2))/$(rail).voltage.csv)

upper_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

level_handoff = $(foreach kind,gds lef v spef,$(HANDOFF)/$(1).$(kind)) \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)_$(corner).lib) \
  $(foreach mode,$(MODES),$(HANDOFF)/$(1)_$(mode).sdc \
    $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)_$(mode)_$(corner).sdc)) \
  $(foreach workload,$(WORKLOADS),$(HANDOFF)/$(1)_ir_$(workload).txt)
HANDOFF_CONTENTS := $(foreach level,$(LEVELS),$(call level_handoff,$(level))) \
  $(HANDOFF)/$(HANDOFF_BLOCK)_chains.csv $(HANDOFF)/$(HANDOFF_BLOCK)_chains.map $(HANDOFF)/$(HANDOFF_BLOCK)_ir_func.png

handoff_copy = @mkdir -p $(@D) && cp $< $@.tmp && mv $@.tmp $@ && echo "$< -> $@"

# layout, views, netlist, parasitics and the project's own constraints
define handoff_level
$(HANDOFF)/$(1).gds: $(BUILD)/$(1)/9_final/final.gds
	$$(handoff_copy)

$(HANDOFF)/$(1).v: $(BUILD)/$(1)/9_final/final.v
	$$(handoff_copy)

$(HANDOFF)/$(1).spef: $(BUILD)/$(1)/9_final/final.spef
	$$(handoff_copy)

$(HANDOFF)/$(1).lef: $(BUILD)/$(1)/views/$(1).lef
	$$(handoff_copy)

$(foreach corner,$(CORNERS),$(HANDOFF)/$(1)_$(corner).lib): $(HANDOFF)/$(1)_%.lib: $(BUILD)/$(1)/views/$(1)_%.lib
	$$(handoff_copy)

$(foreach mode,$(MODES),$(HANDOFF)/$(1)_$(mode).sdc): $(HANDOFF)/$(1)_%.sdc: constraints/$(1)_%.sdc
	$$(handoff_copy)
endef

# port delays resolved to numbers at one corner, and timed both ways on the same layout
define handoff_sdc
$(HANDOFF)/$(1)_$(2)_$(3).sdc: $(BUILD)/$(1)/9_final/final.v $(BUILD)/$(1)/9_final/final.spef \
  constraints/$(1)_$(2).sdc flow/scripts/handoff_sdc.tcl flow/lib/util.tcl \
  $($(1)_BLOCK_LEFS) $($(1)_BLOCK_LIBS_$(call upper_corner,$(3)))
	@mkdir -p $$(@D) $(HANDOFF_CHECKS)
	LEVEL=$(1) CORNER=$(call upper_corner,$(3)) NETLIST=$(BUILD)/$(1)/9_final/final.v \
	  SPEF=$(BUILD)/$(1)/9_final/final.spef MODE_SDC=constraints/$(1)_$(2).sdc OUT_SDC=$$@ \
	  REPORT_FILE=$(HANDOFF_CHECKS)/$(1)_$(2)_$(3).txt BLOCK_LEFS="$($(1)_BLOCK_LEFS)" \
	  BLOCK_LIBS_$(call upper_corner,$(3))="$($(1)_BLOCK_LIBS_$(call upper_corner,$(3)))" \
	  $$(call run_pnr,flow/scripts/handoff_sdc.tcl,$(HANDOFF_CHECKS)/$(1)_$(2)_$(3).log)
	@cat $(HANDOFF_CHECKS)/$(1)_$(2)_$(3).txt
endef

# worst figures of both rails in one workload
define handoff_ir
$(HANDOFF)/$(1)_ir_$(2).txt: $(call ir_inputs,$(1),$(2)) flow/scripts/handoff_ir.py
	@mkdir -p $$(@D)
	$$(PYTHON) flow/scripts/handoff_ir.py report --level $(1) --workload $(2) --ir-dir $(call ir_dir,$(1),$(2)) -o $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))
$(foreach level,$(LEVELS),$(foreach workload,$(WORKLOADS),$(eval $(call handoff_ir,$(level),$(workload)))))

# chains of the block, checked against both netlists
$(HANDOFF)/$(HANDOFF_BLOCK)_chains.csv: $(BUILD)/$(HANDOFF_BLOCK)/5_stitch/chains.map $(seafarer_vrf_BLOCK_CHAINS) \
  $(BUILD)/$(HANDOFF_BLOCK)/9_final/final.v $(BUILD)/vrf_part/9_final/final.v constraints/$(HANDOFF_BLOCK)_shift.sdc \
  flow/scripts/handoff_chains.py flow/scripts/chain_map.py
	@mkdir -p $(@D)
	$(PYTHON) flow/scripts/handoff_chains.py --map $< --part-map $(seafarer_vrf_BLOCK_CHAINS) \
	  --top-netlist $(BUILD)/$(HANDOFF_BLOCK)/9_final/final.v --part-netlist $(BUILD)/vrf_part/9_final/final.v \
	  --lefs $(SC_LEFS) $(MACRO_LEFS) --shift-sdc constraints/$(HANDOFF_BLOCK)_shift.sdc -o $@

$(HANDOFF)/$(HANDOFF_BLOCK)_chains.map: $(BUILD)/$(HANDOFF_BLOCK)/5_stitch/chains.map
	$(handoff_copy)

# drop map of the worse rail in the functional workload
$(HANDOFF)/$(HANDOFF_BLOCK)_ir_func.png: $(call ir_inputs,$(HANDOFF_BLOCK),func) \
  $(BUILD)/$(HANDOFF_BLOCK)/9_final/final.odb $($(HANDOFF_BLOCK)_BLOCK_LEFS) flow/scripts/handoff_ir.py
	@mkdir -p $(@D)
	$(PYTHON) flow/scripts/handoff_ir.py map --level $(HANDOFF_BLOCK) --workload func \
	  --ir-dir $(call ir_dir,$(HANDOFF_BLOCK),func) --def $(BUILD)/$(HANDOFF_BLOCK)/9_final/final.def \
	  --lefs $(MACRO_LEFS) $($(HANDOFF_BLOCK)_BLOCK_LEFS) -o $@

$(HANDOFF)/README.rst: $(HANDOFF_CONTENTS) flow/scripts/handoff_readme.py
	$(PYTHON) flow/scripts/handoff_readme.py --folder $(HANDOFF) --checks $(HANDOFF_CHECKS) \
	  --files $(notdir $(HANDOFF_CONTENTS)) -o $@

# a file that no rule here writes is left over from an earlier hand-off
handoff: $(HANDOFF)/README.rst
	@for file in $(HANDOFF)/*; do \
	  case " $(notdir $(HANDOFF_CONTENTS)) README.rst " in *" $${file##*/} "*) ;; \
	  *) echo "removed $$file, which no rule writes"; rm -f "$$file";; esac; \
	done
	ls -l $(HANDOFF)
