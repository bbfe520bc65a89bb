THREADS ?= 8
PYTHON ?= python3
BUILD := build
LEVELS := vrf_part seafarer_vrf

include tools/tools.mk

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_ORDER := LVT RVT SLVT
KIT_LIB_GROUPS := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
kit_libs = $(foreach vt,$(VT_ORDER),$(foreach group,$(KIT_LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1),$(group))))

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
export LIBS_SS := $(call kit_libs,SS) $(MACRO_LIB)
export LIBS_TT := $(call kit_libs,TT) $(MACRO_LIB)
export LIBS_FF := $(call kit_libs,FF) $(MACRO_LIB)
export RC_FILE := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export TRACKS_FILE := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SDC_HELPER_DIR := /opt/signoff

# flops come from the first threshold alone, and never as DFFHQx4 or DFFLQx4, whose Q output
# has no scan twin, so that the scan swap can replace every one
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DLL* DHL* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
export SCAN_LATCH := DLLx1_ASAP7_75t_R
export TIE_HIGH := TIEHIx1_ASAP7_75t_L H
export TIE_LOW := TIELOx1_ASAP7_75t_L L

# levels
vrf_part_RTL = $(shell $(PYTHON) flow/scripts/rtl_files.py vrf_part rtl)
vrf_part_CLOCKS := clk
vrf_part_RESETS := rst_n
vrf_part_BOXES :=
vrf_part_SDC ?= constraints/vrf_part_func.sdc
vrf_part_TEST_SDCS ?= constraints/vrf_part_shift.sdc constraints/vrf_part_capture.sdc

seafarer_vrf_RTL = $(shell $(PYTHON) flow/scripts/rtl_files.py seafarer_vrf rtl vrf_part)
seafarer_vrf_CLOCKS := clk hclk test_clk
seafarer_vrf_RESETS := rst_n hresetn
seafarer_vrf_BOXES := vrf_part
seafarer_vrf_SDC ?= constraints/seafarer_vrf_func.sdc
seafarer_vrf_TEST_SDCS ?= constraints/seafarer_vrf_shift.sdc constraints/seafarer_vrf_capture.sdc
PART_VIEWS := $(BUILD)/vrf_part/views
level_views = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,ss tt ff,$(BUILD)/$(1)/views/$(1)_$(corner).lib)
seafarer_vrf_BLOCK_LEFS := $(PART_VIEWS)/vrf_part.lef
seafarer_vrf_BLOCK_LIBS_SS := $(PART_VIEWS)/vrf_part_ss.lib
seafarer_vrf_BLOCK_LIBS_TT := $(PART_VIEWS)/vrf_part_tt.lib
seafarer_vrf_BLOCK_LIBS_FF := $(PART_VIEWS)/vrf_part_ff.lib
seafarer_vrf_BLOCK_LIBS := $(seafarer_vrf_BLOCK_LIBS_SS) $(seafarer_vrf_BLOCK_LIBS_TT) $(seafarer_vrf_BLOCK_LIBS_FF)
seafarer_vrf_BLOCK_CHAINS := $(BUILD)/vrf_part/5_stitch/chains.map

# A layout repeats exactly only at the thread count it was made with: the runs on record
# built the partition with 4 threads and the top with 8. THREADS on the command line wins.
$(BUILD)/vrf_part/%: THREADS = 4
$(BUILD)/seafarer_vrf/%: THREADS = 8

STAMP = $(PYTHON) flow/scripts/stamp.py
FLOW_LIB := $(wildcard flow/lib/*.tcl)
kit_settings = PLATFORM_DIR=$(PLATFORM_DIR) "DONT_USE=$(DONT_USE)" "LIBS_SS=$(notdir $(LIBS_SS))" "LIBS_TT=$(notdir $(LIBS_TT))" \
  "LIBS_FF=$(notdir $(LIBS_FF))"

# one layout stage: $(1) level, $(2) script, $(3) stage folder, $(4) database it starts from,
# $(5) log name if not the script's
define run_stage
start=$$(date +%s); LEVEL=$(1) STAGE_DIR=$(3) INPUT_DB=$(4) SDC_FILE=$($(1)_SDC) TEST_SDC_FILES="$($(1)_TEST_SDCS)" \
  BLOCK_LEFS="$($(1)_BLOCK_LEFS)" BLOCK_CHAINS="$($(1)_BLOCK_CHAINS)" BLOCK_LIBS_SS="$($(1)_BLOCK_LIBS_SS)" \
  BLOCK_LIBS_TT="$($(1)_BLOCK_LIBS_TT)" BLOCK_LIBS_FF="$($(1)_BLOCK_LIBS_FF)" \
  $(call run_pnr,flow/$(2).tcl,$(3)/$(or $(5),$(2)).log) \
  && echo "$$(( $$(date +%s) - start )) s" > $(3)/$(or $(5),$(2)).seconds
endef

.PHONY: all synth floorplan place route final views handoff ci-flow check-floorplan check-floorplan-top images clean FORCE
.SECONDARY:
.DELETE_ON_ERROR:
.SECONDEXPANSION:

all: handoff images

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth/netlist.v)
floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/2_floorplan/floorplan.odb)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_place/place.odb)
views: $(call level_views,vrf_part)
images: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_place/place.png $(BUILD)/$(level)/9_final/final.png)
route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/8_route/route.odb)
final: $(foreach level,$(LEVELS),$(BUILD)/$(level)/9_final/final.gds)

# synthesis
$(BUILD)/%/1_synth/inputs.sig: FORCE
	@$(STAMP) $@ $($*_RTL) $($*_SDC) $(SYNTH_SCRIPT) -- $(kit_settings) \
	  "CLOCKS=$($*_CLOCKS)" "RESETS=$($*_RESETS)" "BOXES=$($*_BOXES)"

$(BUILD)/%/1_synth/netlist.v: $(BUILD)/%/1_synth/inputs.sig
	start=$$(date +%s); RTL_FILES="$($*_RTL)" SDC_FILE=$($*_SDC) RESETS="$($*_RESETS)" BOXES="$($*_BOXES)" \
	  $(call run_synth,$*,$(@D)) && echo "$$(( $$(date +%s) - start )) s" > $(@D)/synth.seconds

# floorplan: die, rows, macros, pins, taps and grid
$(BUILD)/%/2_floorplan/inputs.sig: $(BUILD)/%/1_synth/netlist.v $$($$*_BLOCK_LEFS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $($*_SDC) flow/floorplan.tcl $(FLOW_LIB) \
	  flow/$*/setup.tcl flow/$*/floorplan.tcl -- $(kit_settings)

$(BUILD)/%/2_floorplan/floorplan.odb: $(BUILD)/%/2_floorplan/inputs.sig
	$(call run_stage,$*,floorplan,$(@D),$(BUILD)/$*/1_synth/netlist.v)

# plain flops to scan flops
$(BUILD)/%/3_scan/inputs.sig: $(BUILD)/%/2_floorplan/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/scan_swap.tcl $(FLOW_LIB) flow/$*/setup.tcl -- $(kit_settings)

$(BUILD)/%/3_scan/scan.odb: $(BUILD)/%/3_scan/inputs.sig
	$(call run_stage,$*,scan_swap,$(@D),$(BUILD)/$*/2_floorplan/floorplan.odb)

# timing-driven global placement
$(BUILD)/%/4_gplace/inputs.sig: $(BUILD)/%/3_scan/scan.odb $$($$*_BLOCK_LIBS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $($*_SDC) flow/global_place.tcl $(FLOW_LIB) \
	  flow/$*/setup.tcl flow/$*/clock.tcl -- $(kit_settings)

$(BUILD)/%/4_gplace/gplace.odb: $(BUILD)/%/4_gplace/inputs.sig
	$(call run_stage,$*,global_place,$(@D),$(BUILD)/$*/3_scan/scan.odb)

# scan chains stitched by location, and the chain map
$(BUILD)/%/5_stitch/inputs.sig: $(BUILD)/%/4_gplace/gplace.odb $$($$*_BLOCK_CHAINS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/scan_stitch.tcl $(FLOW_LIB) flow/$*/setup.tcl -- $(kit_settings)

# Make remakes the second file of a pattern rule with several targets whenever the signature
# before it was checked again in the same run, so stages that write more than one file have an
# explicit grouped rule for each level.
define stitch_stage
$(BUILD)/$(1)/5_stitch/stitch.odb $(BUILD)/$(1)/5_stitch/chains.map &: $(BUILD)/$(1)/5_stitch/inputs.sig
	$$(call run_stage,$(1),scan_stitch,$(BUILD)/$(1)/5_stitch,$(BUILD)/$(1)/4_gplace/gplace.odb)
endef
$(foreach level,$(LEVELS),$(eval $(call stitch_stage,$(level))))

# repair and detailed placement
$(BUILD)/%/6_place/inputs.sig: $(BUILD)/%/5_stitch/stitch.odb $$($$*_BLOCK_LIBS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $($*_SDC) flow/place.tcl $(FLOW_LIB) \
	  flow/$*/setup.tcl flow/$*/clock.tcl flow/$*/eco.tcl -- $(kit_settings)

$(BUILD)/%/6_place/place.odb: $(BUILD)/%/6_place/inputs.sig
	$(call run_stage,$*,place,$(@D),$(BUILD)/$*/5_stitch/stitch.odb)

# clock tree with the early macro branch, then setup and hold repair at SS and FF
$(BUILD)/%/7_cts/inputs.sig: $(BUILD)/%/6_place/place.odb $$($$*_BLOCK_LIBS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $($*_SDC) $($*_TEST_SDCS) flow/clock_tree.tcl $(FLOW_LIB) $(PNR_HOOKS) \
	  flow/$*/setup.tcl flow/$*/clock.tcl -- $(kit_settings)

$(BUILD)/%/7_cts/cts.odb: $(BUILD)/%/7_cts/inputs.sig
	$(call run_stage,$*,clock_tree,$(@D),$(BUILD)/$*/6_place/place.odb)

# global route, with repair on the routed wires; any overflow stops here
$(BUILD)/%/8_route/groute.sig: $(BUILD)/%/7_cts/cts.odb $$($$*_BLOCK_LIBS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $($*_SDC) $($*_TEST_SDCS) flow/global_route.tcl $(FLOW_LIB) $(PNR_HOOKS) \
	  flow/$*/setup.tcl flow/$*/clock.tcl $(wildcard flow/$*/route_eco.tcl) -- $(kit_settings)

$(BUILD)/%/8_route/groute.odb: $(BUILD)/%/8_route/groute.sig
	$(call run_stage,$*,global_route,$(@D),$(BUILD)/$*/7_cts/cts.odb)

# detailed route; any violation the router leaves stops here
$(BUILD)/%/8_route/route.sig: $(BUILD)/%/8_route/groute.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/detailed_route.tcl $(FLOW_LIB) $(PNR_HOOKS) \
	  flow/$*/setup.tcl -- $(kit_settings)

$(BUILD)/%/8_route/route.odb: $(BUILD)/%/8_route/route.sig
	$(call run_stage,$*,detailed_route,$(@D),$(BUILD)/$*/8_route/groute.odb)

# repair on the extracted wires of the routed level, where its settings ask for it, and a
# check of the routes that the repairs touched
$(BUILD)/%/8_repair/inputs.sig: $(BUILD)/%/8_route/route.odb $$($$*_BLOCK_LIBS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $($*_SDC) $($*_TEST_SDCS) flow/routed_repair.tcl $(FLOW_LIB) $(PNR_HOOKS) \
	  flow/$*/setup.tcl flow/$*/clock.tcl -- $(kit_settings) RCX_RULES=$(RCX_RULES)

$(BUILD)/%/8_repair/repair.odb: $(BUILD)/%/8_repair/inputs.sig
	$(call run_stage,$*,routed_repair,$(@D),$(BUILD)/$*/8_route/route.odb)

# fill, the final database, DEF and netlist, and the extracted parasitics
$(BUILD)/%/9_final/inputs.sig: $(BUILD)/%/8_repair/repair.odb $$($$*_BLOCK_LIBS) $$($$*_BLOCK_LEFS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $($*_SDC) $($*_TEST_SDCS) flow/final.tcl flow/scripts/extract.tcl $(FLOW_LIB) $(PNR_HOOKS) $(RC_FILE) \
	  flow/$*/setup.tcl flow/$*/clock.tcl -- $(kit_settings) RCX_RULES=$(RCX_RULES)

define final_stage
$(BUILD)/$(1)/9_final/final.odb $(BUILD)/$(1)/9_final/final.v $(BUILD)/$(1)/9_final/final.spef &: $(BUILD)/$(1)/9_final/inputs.sig
	$$(call run_stage,$(1),final,$(BUILD)/$(1)/9_final,$(BUILD)/$(1)/8_repair/repair.odb)
endef
$(foreach level,$(LEVELS),$(eval $(call final_stage,$(level))))

# GDS: the routed DEF with the kit's cell layouts and those of hardened blocks, cells
# kept as instances; the register file macro has no layout
GDS_TECHNOLOGY := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeregfile_.*
vrf_part_BLOCK_GDS :=
seafarer_vrf_BLOCK_GDS := $(BUILD)/vrf_part/9_final/final.gds

$(BUILD)/%/9_final/final.gds: $(BUILD)/%/9_final/final.odb $$($$*_BLOCK_GDS) flow/scripts/merge_gds.py
	$(PYTHON) flow/scripts/merge_gds.py --def $(@D)/final.def --top $* --technology $(GDS_TECHNOLOGY) \
	  --lefs $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $($*_BLOCK_LEFS) --gds $(KIT_GDS) $($*_BLOCK_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' $(if $($*_BLOCK_GDS),--own-prefix $*) -o $@.tmp > $(@D)/gds.log 2>&1 \
	  || { tail $(@D)/gds.log; exit 1; }
	mv $@.tmp $@
	@cat $(@D)/gds.log

# Abstract and timing views of a routed level, one corner a session, on its extracted
# parasitics. Their constraints leave out the driving cell, which would be counted into every
# arc, and the bound on rst_n, which would drop the reset check from the model and leave the
# level above nothing to time at the pin. The partition's views place it in the top; the
# top's are handed over.
define view_rules
$(BUILD)/$(1)/views/views.sdc: FORCE
	@mkdir -p $$(@D)
	@grep -v -e set_driving_cell -e 'set_max_delay.*get_ports rst_n' $$($(1)_SDC) > $$@.tmp
	@cmp -s $$@.tmp $$@ && rm $$@.tmp || mv $$@.tmp $$@

$(BUILD)/$(1)/views/inputs.sig: $(BUILD)/$(1)/9_final/final.odb $(BUILD)/$(1)/views/views.sdc $$($(1)_BLOCK_LIBS) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) flow/views.tcl $$(FLOW_LIB) flow/$(1)/clock.tcl -- $$(kit_settings)

$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_ss.lib &: $(BUILD)/$(1)/views/inputs.sig
	$$(call view_stage,$(1),SS)

$(BUILD)/$(1)/views/$(1)_tt.lib: $(BUILD)/$(1)/views/$(1)_ss.lib
	$$(call view_stage,$(1),TT)

$(BUILD)/$(1)/views/$(1)_ff.lib: $(BUILD)/$(1)/views/$(1)_tt.lib
	$$(call view_stage,$(1),FF)
endef

view_stage = export CORNER=$(2) VIEW_SDC=$(BUILD)/$(1)/views/views.sdc SPEF_FILE=$(BUILD)/$(1)/9_final/final.spef; \
  $(call run_stage,$(1),views,$(BUILD)/$(1)/views,$(BUILD)/$(1)/9_final/final.odb,views_$(2))
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# pictures, drawn by OpenROAD from the DEF
draw_layout = DEF_FILE=$(1) IMAGE_FILE=$(2) BLOCK_LEFS="$($(3)_BLOCK_LEFS)" QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -exit flow/image.tcl > $(dir $(2))image.log 2>&1 || { tail $(dir $(2))image.log; exit 1; }

$(BUILD)/%/6_place/place.png: $(BUILD)/%/6_place/place.odb
	$(call draw_layout,$(@D)/place.def,$@,$*)

$(BUILD)/%/9_final/final.png: $(BUILD)/%/9_final/final.odb
	$(call draw_layout,$(@D)/final.def,$@,$*)

# the global router's congestion as a map over the die, from the last global route
congestion-%:
	$(PYTHON) flow/scripts/congestion_map.py $(BUILD)/$*/8_route/congestion.rpt --def $(BUILD)/$*/7_cts/cts.def

# equivalence of the placed netlist with the RTL
$(BUILD)/%/equiv/pass: $(BUILD)/%/6_place/place.odb
	$(call run_equiv,$(@D),$*,$($*_CLOCKS),$($*_RTL),$(BUILD)/$*/6_place/netlist.v,$(BUILD)/$*/1_synth/stages,$($*_BOXES))
	touch $@

# floorplan and scan targets: the placed partition, with the top as synthesized standing in
# for the top's own placement in the block's utilization
FLOORPLAN_CHECK = $(PYTHON) flow/scripts/check_floorplan.py --lefs $(SC_LEFS) $(MACRO_LEFS)

check-floorplan: $(BUILD)/vrf_part/6_place/place.odb $(BUILD)/seafarer_vrf/1_synth/netlist.v
	$(FLOORPLAN_CHECK) --level vrf_part --def $(BUILD)/vrf_part/6_place/place.def \
	  --settings flow/vrf_part/setup.tcl --chains $(BUILD)/vrf_part/5_stitch/chains.map \
	  --top-settings flow/seafarer_vrf/setup.tcl --top-synthesis $(BUILD)/seafarer_vrf/1_synth

check-floorplan-top: $(BUILD)/seafarer_vrf/6_place/place.odb
	$(FLOORPLAN_CHECK) $(seafarer_vrf_BLOCK_LEFS) --level seafarer_vrf --def $(BUILD)/seafarer_vrf/6_place/place.def \
	  --settings flow/seafarer_vrf/setup.tcl --chains $(BUILD)/seafarer_vrf/5_stitch/chains.map \
	  --partition-def $(BUILD)/vrf_part/6_place/place.def

ci-flow: check-floorplan $(BUILD)/vrf_part/equiv/pass

# Supply sources of the top's drop analysis in sign-off: the M9 straps under each bump's pad.
# The bumps stand 50 um apart in rows that alternate between VDD and VSS every 25 um, each row
# 25 um along from its neighbours.
BUMP_ARGS = --pitch 50 --pad 20 --step 4 --bump VDD 48.364 44.85 --bump VSS 23.364 19.85
BUMP_SOURCES = signoff/seafarer_vrf.bumps.toml

bump-sources: $(BUILD)/seafarer_vrf/2_floorplan/floorplan.odb
	$(PYTHON) flow/scripts/bump_sources.py --def $(BUILD)/seafarer_vrf/2_floorplan/floorplan.def $(BUMP_ARGS) \
	  --out $(BUMP_SOURCES)

# An estimate of the top's drop on its floorplan, to judge grid and bump ideas before layout: the
# partitions and macros at their functional power (mW), the top's cells not yet placed. It runs in
# OpenROAD, whose analysis draws a block's current from the middle of each of its supply pins as
# sign-off's does; the layout tool's spreads it over the pins and read a third of the drop.
GRID_DROP_DIR = $(BUILD)/grid_drop
GRID_DROP_MW ?= vrf_part 41.35 fakeregfile_128x64 1.5
grid-drop: $(BUILD)/seafarer_vrf/2_floorplan/floorplan.odb
	@mkdir -p $(GRID_DROP_DIR)
	$(PYTHON) flow/scripts/bump_sources.py --def $(BUILD)/seafarer_vrf/2_floorplan/floorplan.def $(BUMP_ARGS) \
	  --out $(GRID_DROP_DIR)/bumps.toml --vsrc $(GRID_DROP_DIR)
	LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(seafarer_vrf_BLOCK_LEFS)" DEF_FILE=$(BUILD)/seafarer_vrf/2_floorplan/floorplan.def \
	  OUT_DIR=$(GRID_DROP_DIR) VOLTS=0.7 BLOCK_MW="$(GRID_DROP_MW)" \
	  openroad -no_splash -threads 2 -exit flow/scripts/grid_drop.tcl > $(GRID_DROP_DIR)/grid_drop.log 2>&1 \
	  || { tail $(GRID_DROP_DIR)/grid_drop.log; exit 1; }
	@for net in VDD VSS; do awk -F, -v net=$$net 'NR > 1 && $$1 ~ /^u_part[0-9]$$/ { drop = net == "VDD" ? 0.7 - $$6 : $$6; \
	  printf "%s %s %.3f%%\n", net, $$1, 100 * drop / 0.7 }' $(GRID_DROP_DIR)/$$net.voltage.csv; done
	@grep -E "^Net|Percentage" $(GRID_DROP_DIR)/grid_drop.log

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(HANDOFF) $(HANDOFF_CHECKS) $(BUILD)/exit

print-%:
	@echo $($*)

# the project's own checks, on the routed results with propagated clocks. They read what the flow has
# built and never start it, so a missing netlist, map, database or parasitics file stops them with a
# message. A level that is not routed yet can stand in with its placed database, given as CHECK_DB_,
# CHECK_DEF_ and CHECK_NETLIST_, and CHECK_SPEF_ set to $(CHECKS_DIR)/parasitics/LEVEL.spef to estimate.
CHECKS_DIR ?= $(BUILD)/checks
CHECK_CLOCKS ?= propagated
CHECK_DB_vrf_part ?= $(BUILD)/vrf_part/9_final/final.odb
CHECK_DB_seafarer_vrf ?= $(BUILD)/seafarer_vrf/9_final/final.odb
CHECK_DEF_vrf_part ?= $(BUILD)/vrf_part/9_final/final.def
CHECK_DEF_seafarer_vrf ?= $(BUILD)/seafarer_vrf/9_final/final.def
CHECK_NETLIST_vrf_part ?= $(BUILD)/vrf_part/9_final/final.v
CHECK_NETLIST_seafarer_vrf ?= $(BUILD)/seafarer_vrf/9_final/final.v
CHECK_SPEF_vrf_part ?= $(BUILD)/vrf_part/9_final/final.spef
CHECK_SPEF_seafarer_vrf ?= $(BUILD)/seafarer_vrf/9_final/final.spef
CHECK_NETLISTS = $(CHECK_NETLIST_vrf_part) $(CHECK_NETLIST_seafarer_vrf)
SCAN_MAP ?= $(BUILD)/seafarer_vrf/5_stitch/chains.map
SCAN_FAULT ?=
RESET_X_PATCH ?=

.PHONY: checks check-scan-shift check-reset-x check-cells check-stagger check-flat-timing check-port-context \
  check-floorplan-final check-bump-sources check-reset-reach bump-sources grid-drop clock-latency

checks: check-scan-shift check-reset-x check-cells check-stagger check-flat-timing check-port-context \
  check-floorplan-final check-bump-sources check-reset-reach

# the committed sources of sign-off's drop analysis against the M9 straps of the final top
check-bump-sources:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) flow/scripts/bump_sources.py --def $(CHECK_DEF_seafarer_vrf) $(BUMP_ARGS) --out $(CHECKS_DIR)/bumps.toml
	@diff $(BUMP_SOURCES) $(CHECKS_DIR)/bumps.toml > $(CHECKS_DIR)/bumps.diff \
	  && echo "bump sources: $(BUMP_SOURCES) matches the final top's M9 straps" \
	  || { head -20 $(CHECKS_DIR)/bumps.diff; echo "bump sources: $(BUMP_SOURCES) differs from the final top, see make bump-sources"; exit 1; }

# the kit models one threshold flavour of each cell, and the others differ in name alone
KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v

$(CHECKS_DIR)/kit_cells.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	{ cat $^; for vt in L SL; do sed -e '/^primitive/,/^endprimitive/d' \
	  -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done; } > $@

# scan shift through all 16 chains
check-scan-shift: $(CHECKS_DIR)/kit_cells.v
	$(PYTHON) flow/scripts/scan_shift.py prepare --map $(SCAN_MAP) --out $(CHECKS_DIR)/scan_shift \
	  --sources $< models/fakeregfile_128x64.v $(CHECK_NETLISTS) \
	  flow/scripts/scan_shift_tb.sv $(if $(SCAN_FAULT),--fault $(SCAN_FAULT))
	$(call run_sim,$(CHECKS_DIR)/scan_shift/files.f,scan_shift_tb,$(CHECKS_DIR)/scan_shift/sim.log)
	$(PYTHON) flow/scripts/scan_shift.py judge --map $(SCAN_MAP) --log $(CHECKS_DIR)/scan_shift/sim.log \
	  --netlists $(CHECK_NETLISTS)

# control outputs after reset, on the RTL and on the final netlists
RESET_X_RTL = $(shell $(PYTHON) flow/scripts/rtl_files.py seafarer_vrf rtl)

check-reset-x: $(CHECKS_DIR)/kit_cells.v
	$(PYTHON) flow/scripts/reset_x.py prepare --out $(CHECKS_DIR)/reset_x/rtl \
	  --sources $< models/fakeregfile_128x64.v $(RESET_X_RTL) flow/scripts/reset_x_tb.sv \
	  $(if $(RESET_X_PATCH),--patch $(RESET_X_PATCH))
	$(call run_sim,$(CHECKS_DIR)/reset_x/rtl/files.f,reset_x_tb,$(CHECKS_DIR)/reset_x/rtl/sim.log)
	$(PYTHON) flow/scripts/reset_x.py judge --log $(CHECKS_DIR)/reset_x/rtl/sim.log
	$(PYTHON) flow/scripts/reset_x.py prepare --out $(CHECKS_DIR)/reset_x/netlist \
	  --sources $< models/fakeregfile_128x64.v $(CHECK_NETLISTS) flow/scripts/reset_x_tb.sv
	$(call run_sim,$(CHECKS_DIR)/reset_x/netlist/files.f,reset_x_tb,$(CHECKS_DIR)/reset_x/netlist/sim.log)
	$(PYTHON) flow/scripts/reset_x.py judge --log $(CHECKS_DIR)/reset_x/netlist/sim.log --netlists $(CHECK_NETLISTS)

# utilization and channel widths are read from the floorplan check, whose other rules are
# judged elsewhere, so its exit status is ignored. SLVT share and hold-buffer area cover all levels.
check-cells:
	@mkdir -p $(CHECKS_DIR)/cells
	-$(FLOORPLAN_CHECK) $(seafarer_vrf_BLOCK_LEFS) --level seafarer_vrf --def $(CHECK_DEF_seafarer_vrf) \
	  --settings flow/seafarer_vrf/setup.tcl --chains $(SCAN_MAP) --partition-def $(CHECK_DEF_vrf_part) \
	  > $(CHECKS_DIR)/cells/floorplan.txt 2>&1
	$(PYTHON) flow/scripts/check_cells.py --top-def $(CHECK_DEF_seafarer_vrf) --partition-def $(CHECK_DEF_vrf_part) \
	  --lefs $(SC_LEFS) $(MACRO_LEFS) $(seafarer_vrf_BLOCK_LEFS) --floorplan-report $(CHECKS_DIR)/cells/floorplan.txt

# parasitics estimated from a placed database, for a level that stands in unrouted
$(CHECKS_DIR)/parasitics/%.spef: FORCE
	@mkdir -p $(@D)
	LEVEL=$* INPUT_DB=$(CHECK_DB_$*) BLOCK_LIBS_SS="$($*_BLOCK_LIBS_SS)" SPEF_FILE=$@ \
	  $(call run_pnr,flow/scripts/estimate_parasitics.tcl,$(@D)/$*.log)

CHECK_SPEFS = $(CHECK_SPEF_vrf_part) $(CHECK_SPEF_seafarer_vrf)
flat_inputs = CLOCKS=$(CHECK_CLOCKS) TOP_NETLIST=$(CHECK_NETLIST_seafarer_vrf) PART_NETLIST=$(CHECK_NETLIST_vrf_part) \
  TOP_SPEF=$(CHECK_SPEF_seafarer_vrf) PART_SPEF=$(CHECK_SPEF_vrf_part)

# launch separation of the scan groups and hold into the scan inputs, in shift mode
check-stagger: $(filter $(CHECKS_DIR)/parasitics/%,$(CHECK_SPEFS))
	@mkdir -p $(CHECKS_DIR)/stagger
	rm -f $(CHECKS_DIR)/stagger/*.txt
	for corner in SS FF; do \
	  CORNER=$$corner MODE_SDC=constraints/seafarer_vrf_shift.sdc REPORT_FILE=$(CHECKS_DIR)/stagger/$$corner.txt \
	  $(flat_inputs) $(call run_pnr,flow/scripts/stagger_report.tcl,$(CHECKS_DIR)/stagger/$$corner.log); \
	done
	$(PYTHON) flow/scripts/check_stagger.py $(CHECKS_DIR)/stagger/SS.txt $(CHECKS_DIR)/stagger/FF.txt

# both levels timed as one design in every mode at both corners
check-flat-timing: $(filter $(CHECKS_DIR)/parasitics/%,$(CHECK_SPEFS))
	@mkdir -p $(CHECKS_DIR)/flat
	rm -f $(CHECKS_DIR)/flat/*.txt
	for mode in func shift capture; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner MODE_SDC=constraints/seafarer_vrf_$$mode.sdc \
	  REPORT_FILE=$(CHECKS_DIR)/flat/$${mode}_$$corner.txt $(flat_inputs) \
	  $(call run_pnr,flow/scripts/flat_timing.tcl,$(CHECKS_DIR)/flat/$${mode}_$$corner.log); \
	done; done
	$(PYTHON) flow/scripts/flat_timing.py $(CHECKS_DIR)/flat

# clock insertion delays of the assembled block at every sink, for the integration notes' table
clock-latency: $(filter $(CHECKS_DIR)/parasitics/%,$(CHECK_SPEFS))
	@mkdir -p $(CHECKS_DIR)/latency
	rm -f $(CHECKS_DIR)/latency/*.txt
	for mode in func capture; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner MODE_SDC=constraints/seafarer_vrf_$$mode.sdc \
	  REPORT_FILE=$(CHECKS_DIR)/latency/$${mode}_$$corner.txt $(flat_inputs) \
	  $(call run_pnr,flow/scripts/clock_latency.tcl,$(CHECKS_DIR)/latency/$${mode}_$$corner.log); \
	done; done
	$(PYTHON) flow/scripts/clock_latency.py $(CHECKS_DIR)/latency

# the partition's minimum port delays against the arrivals that the assembled block gives its pins, at
# FF in every mode: the data at each input's first stage inside the partition, as the partition's own
# constraints time it alone and as the assembled block times it, and at each output the minimum delay
# that the top's hold requirement gives back to the pin
check-port-context: $(filter $(CHECKS_DIR)/parasitics/%,$(CHECK_SPEFS))
	@mkdir -p $(CHECKS_DIR)/context
	rm -f $(CHECKS_DIR)/context/*.txt
	for mode in func shift capture; do \
	  MODE=$$mode CORNER=FF MODE_SDC=constraints/vrf_part_$$mode.sdc REPORT_FILE=$(CHECKS_DIR)/context/$${mode}_assumed.txt \
	  PART_NETLIST=$(CHECK_NETLIST_vrf_part) PART_SPEF=$(CHECK_SPEF_vrf_part) \
	  $(call run_pnr,flow/scripts/port_assumed.tcl,$(CHECKS_DIR)/context/$${mode}_assumed.log) || exit 1; \
	  MODE=$$mode CORNER=FF MODE_SDC=constraints/seafarer_vrf_$$mode.sdc REPORT_FILE=$(CHECKS_DIR)/context/$$mode.txt \
	  ASSUMED_FILE=$(CHECKS_DIR)/context/$${mode}_assumed.txt \
	  $(flat_inputs) $(call run_pnr,flow/scripts/port_context.tcl,$(CHECKS_DIR)/context/$$mode.log) || exit 1; \
	done
	$(PYTHON) flow/scripts/port_context.py \
	  $(foreach mode,func shift capture,--report $(mode)=$(CHECKS_DIR)/context/$(mode).txt \
	  --assumed $(mode)=$(CHECKS_DIR)/context/$(mode)_assumed.txt --sdc $(mode)=constraints/vrf_part_$(mode).sdc)

# the floorplan check on the final layouts of both levels, every rule judged
check-floorplan-final:
	$(FLOORPLAN_CHECK) --level vrf_part --def $(CHECK_DEF_vrf_part) --settings flow/vrf_part/setup.tcl \
	  --chains $(BUILD)/vrf_part/5_stitch/chains.map
	$(FLOORPLAN_CHECK) $(seafarer_vrf_BLOCK_LEFS) --level seafarer_vrf --def $(CHECK_DEF_seafarer_vrf) \
	  --settings flow/seafarer_vrf/setup.tcl --chains $(SCAN_MAP) --partition-def $(CHECK_DEF_vrf_part)

# the registers, partition pins and ports that each asynchronous reset reaches in functional mode, with
# every flop's clear and set followed to its output, which the sign-off crossing check does not follow.
# The database is read where CHECK_DB_seafarer_vrf names one, else the netlist. The judge runs even
# when the query stops, and fails on a missing or cut report.
RESET_REACH_SDC ?= $(seafarer_vrf_SDC)
RESET_REACH_BLOCK_LIBS ?= $(seafarer_vrf_BLOCK_LIBS_SS)

check-reset-reach:
	@mkdir -p $(CHECKS_DIR)/reset_reach
	rm -f $(CHECKS_DIR)/reset_reach/reach.txt
	-LEVEL=seafarer_vrf TOP_DB=$(CHECK_DB_seafarer_vrf) TOP_NETLIST=$(CHECK_NETLIST_seafarer_vrf) \
	  MODE_SDC=$(RESET_REACH_SDC) BLOCK_LIBS_SS="$(RESET_REACH_BLOCK_LIBS)" BLOCKS="$(seafarer_vrf_BOXES)" \
	  RESETS="$(seafarer_vrf_RESETS)" REPORT_FILE=$(CHECKS_DIR)/reset_reach/reach.txt \
	  $(call run_pnr,flow/scripts/reset_reach.tcl,$(CHECKS_DIR)/reset_reach/reach.log)
	$(PYTHON) flow/scripts/reset_reach.py $(CHECKS_DIR)/reset_reach/reach.txt --resets $(seafarer_vrf_RESETS) \
	  --log $(CHECKS_DIR)/reset_reach/reach.log

# run-time macro view for power: internal power and leakage removed, since sign-off adds the
# specification's figure to each instance
$(BUILD)/macro/fakeregfile_128x64.lib: $(MACRO_LIB) signoff/strip_macro_power.py
	@mkdir -p $(@D)
	$(PYTHON) signoff/strip_macro_power.py $< $@

# continuous integration, the README's test command
SIGNOFF ?= signoff
CI_DIR ?= $(BUILD)/ci
CI_JOBS ?= $(THREADS)
signoff_only = $(SIGNOFF) run signoff/$(1).toml -j $(CI_JOBS) --out $(CI_DIR)/$(1)_$(2)

.PHONY: ci
ci: $(BUILD)/macro/fakeregfile_128x64.lib
	$(PYTHON) flow/scripts/run_steps.py --keep-going --log-dir $(CI_DIR)/logs \
	  "lock=$(SIGNOFF) lock" \
	  "function_vrf_part=$(call signoff_only,vrf_part,function) --only lock,design,bench,mutants" \
	  "function_seafarer_vrf=$(call signoff_only,seafarer_vrf,function) --only lock,design,bench,mutants" \
	  "coverage_vrf_part=$(call signoff_only,vrf_part,coverage) --only coverage" \
	  "coverage_seafarer_vrf=$(call signoff_only,seafarer_vrf,coverage) --only coverage" \
	  "model=$(PYTHON) -m pytest -q -p no:cacheprovider model" \
	  "flow_vrf_part=$(MAKE) ci-flow" \
	  "early_vrf_part=$(call signoff_only,vrf_part,early) --early $(BUILD)/vrf_part/6_place/place.def" \
	  "views_vrf_part=$(MAKE) views" \
	  "synth_seafarer_vrf=$(MAKE) $(BUILD)/seafarer_vrf/1_synth/netlist.v" \
	  "early_seafarer_vrf=$(call signoff_only,seafarer_vrf,early) --early $(BUILD)/seafarer_vrf/1_synth/netlist.v"

# the whole sign-off: every level rebuilt to GDS with its views, then each configuration run in full,
# with the project's own checks on the routed results beside them, then the hand-off set and the exit
# measurements, which read the sign-off runs' IR results. Each workload's runs go in a lane of their own,
# the partition's before the top's, whose power and levels checks read the partition's run; the checks
# go in a third lane beside them, within the machine's 15 cores and 48 GB. Each configuration writes
# where the top's configurations look for it, build/signoff/NAME.
SIGNOFF_DIR ?= $(BUILD)/signoff
SIGNOFF_JOBS ?= 6
SIGNOFF_TOP_JOBS ?= 6
# each whole run writes its figures to runs/signoff.csv, which the run's record commits, rather than
# comparing them with the figures of an earlier layout
SIGNOFF_FLAGS ?= --record
signoff_full = $(SIGNOFF) run signoff/$(1).toml -j $(2) --out $(SIGNOFF_DIR)/$(3) $(SIGNOFF_FLAGS)

step_layout_vrf_part = $(MAKE) $(call handoff_files,vrf_part)
step_layout_seafarer_vrf = $(MAKE) $(call handoff_files,seafarer_vrf)
# the thread count goes in the environment, so that a layout stage that these steps find out of date
# keeps the count that its level is built with
step_handoff = THREADS=4 $(MAKE) handoff
step_exit = THREADS=4 $(MAKE) exit
step_signoff_vrf_part@func = $(call signoff_full,vrf_part,$(SIGNOFF_JOBS),vrf_part)
step_signoff_seafarer_vrf@func = $(call signoff_full,seafarer_vrf,$(SIGNOFF_TOP_JOBS),seafarer_vrf)
step_signoff_vrf_part_shift@shift = $(call signoff_full,vrf_part_shift,$(SIGNOFF_JOBS),vrf_part-shift)
step_signoff_seafarer_vrf_shift@shift = $(call signoff_full,seafarer_vrf_shift,$(SIGNOFF_TOP_JOBS),seafarer_vrf-shift)
step_check_scan_shift@checks = $(MAKE) THREADS=2 check-scan-shift
step_check_reset_x@checks = $(MAKE) THREADS=2 check-reset-x
step_check_cells@checks = $(MAKE) THREADS=2 check-cells
step_check_stagger@checks = $(MAKE) THREADS=2 check-stagger
step_check_flat_timing@checks = $(MAKE) THREADS=2 check-flat-timing
step_check_port_context@checks = $(MAKE) THREADS=2 check-port-context
step_check_floorplan_final@checks = $(MAKE) THREADS=2 check-floorplan-final
step_check_bump_sources@checks = $(MAKE) THREADS=2 check-bump-sources
step_check_reset_reach@checks = $(MAKE) THREADS=2 check-reset-reach

SIGNOFF_STEPS ?= layout_vrf_part layout_seafarer_vrf signoff_vrf_part@func signoff_seafarer_vrf@func \
  signoff_vrf_part_shift@shift signoff_seafarer_vrf_shift@shift check_scan_shift@checks check_reset_x@checks check_cells@checks check_stagger@checks \
  check_flat_timing@checks check_port_context@checks check_floorplan_final@checks check_bump_sources@checks \
  check_reset_reach@checks handoff exit

# a sign-off verdict other than SIGNOFF PASS fails its step, so the target passes only when every
# level is signed off and every check passes
.PHONY: signoff
signoff: $(BUILD)/macro/fakeregfile_128x64.lib
	$(PYTHON) flow/scripts/run_steps.py --keep-going --strict --log-dir $(SIGNOFF_DIR)/logs \
	  $(foreach step,$(SIGNOFF_STEPS),"$(step)=$(step_$(step))")

include mk/handoff.mk mk/pictures.mk mk/exit.mk
