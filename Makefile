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
export LIBS_FF := $(call kit_libs,FF) $(MACRO_LIB)
export RC_FILE := $(PLATFORM_DIR)/setRC.tcl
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

seafarer_vrf_RTL = $(shell $(PYTHON) flow/scripts/rtl_files.py seafarer_vrf rtl vrf_part)
seafarer_vrf_CLOCKS := clk hclk test_clk
seafarer_vrf_RESETS := rst_n hresetn
seafarer_vrf_BOXES := vrf_part
seafarer_vrf_SDC ?= constraints/seafarer_vrf_func.sdc
seafarer_vrf_BLOCK_LEFS := $(BUILD)/vrf_part/views/vrf_part.lef
seafarer_vrf_BLOCK_LIBS := $(BUILD)/vrf_part/views/vrf_part_ss.lib
seafarer_vrf_BLOCK_CHAINS := $(BUILD)/vrf_part/5_stitch/chains.map

STAMP = $(PYTHON) flow/scripts/stamp.py
FLOW_LIB := $(wildcard flow/lib/*.tcl)
kit_settings = PLATFORM_DIR=$(PLATFORM_DIR) "DONT_USE=$(DONT_USE)" "LIBS_SS=$(notdir $(LIBS_SS))" "LIBS_FF=$(notdir $(LIBS_FF))"

# one layout stage: $(1) level, $(2) script, $(3) stage folder, $(4) database it starts from,
# $(5) log name if not the script's
define run_stage
start=$$(date +%s); LEVEL=$(1) STAGE_DIR=$(3) INPUT_DB=$(4) SDC_FILE=$($(1)_SDC) \
  BLOCK_LEFS="$($(1)_BLOCK_LEFS)" BLOCK_LIBS="$($(1)_BLOCK_LIBS)" BLOCK_CHAINS="$($(1)_BLOCK_CHAINS)" \
  $(call run_pnr,flow/$(2).tcl,$(3)/$(or $(5),$(2)).log) \
  && echo "$$(( $$(date +%s) - start )) s" > $(3)/$(or $(5),$(2)).seconds
endef

.PHONY: all synth floorplan place views ci-flow check-floorplan check-floorplan-top images clean FORCE
.SECONDARY:
.DELETE_ON_ERROR:
.SECONDEXPANSION:

all: place

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth/netlist.v)
floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/2_floorplan/floorplan.odb)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_place/place.odb)
views: $(BUILD)/vrf_part/views/vrf_part.lef $(BUILD)/vrf_part/views/vrf_part_ff.lib
images: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_place/place.png)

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

$(BUILD)/%/5_stitch/stitch.odb: $(BUILD)/%/5_stitch/inputs.sig
	$(call run_stage,$*,scan_stitch,$(@D),$(BUILD)/$*/4_gplace/gplace.odb)

# repair and detailed placement
$(BUILD)/%/6_place/inputs.sig: $(BUILD)/%/5_stitch/stitch.odb $$($$*_BLOCK_LIBS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $($*_SDC) flow/place.tcl $(FLOW_LIB) \
	  flow/$*/setup.tcl flow/$*/clock.tcl flow/$*/eco.tcl -- $(kit_settings)

$(BUILD)/%/6_place/place.odb: $(BUILD)/%/6_place/inputs.sig
	$(call run_stage,$*,place,$(@D),$(BUILD)/$*/5_stitch/stitch.odb)

# abstract and timing views of the placed partition, one corner a session. Their constraints
# leave out the driving cell, which would be counted into every arc, and the bound on rst_n,
# which would drop the reset check from the model and leave the top nothing to time at the
# partition pins.
$(BUILD)/vrf_part/views/views.sdc: FORCE
	@mkdir -p $(@D)
	@grep -v -e set_driving_cell -e 'set_max_delay.*get_ports rst_n' $(vrf_part_SDC) > $@.tmp
	@cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

$(BUILD)/vrf_part/views/inputs.sig: $(BUILD)/vrf_part/6_place/place.odb $(BUILD)/vrf_part/views/views.sdc FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/views.tcl $(FLOW_LIB) -- $(kit_settings)

$(BUILD)/vrf_part/views/vrf_part.lef $(BUILD)/vrf_part/views/vrf_part_ss.lib &: $(BUILD)/vrf_part/views/inputs.sig
	export CORNER=SS VIEW_SDC=$(@D)/views.sdc; $(call run_stage,vrf_part,views,$(@D),$(BUILD)/vrf_part/6_place/place.odb,views_ss)

$(BUILD)/vrf_part/views/vrf_part_ff.lib: $(BUILD)/vrf_part/views/vrf_part_ss.lib
	export CORNER=FF VIEW_SDC=$(@D)/views.sdc; $(call run_stage,vrf_part,views,$(@D),$(BUILD)/vrf_part/6_place/place.odb,views_ff)

# pictures, drawn by OpenROAD from the DEF
$(BUILD)/%/6_place/place.png: $(BUILD)/%/6_place/place.odb
	DEF_FILE=$(@D)/place.def IMAGE_FILE=$@ BLOCK_LEFS="$($*_BLOCK_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl > $(@D)/image.log 2>&1 || { tail $(@D)/image.log; exit 1; }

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

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

print-%:
	@echo $($*)
