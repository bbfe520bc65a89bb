SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

SYNTH_SCRIPT := tools/synth.tcl
PNR_HOOKS := tools/pnr_hooks.tcl
EQUIV_JOB := tools/eqcheck_job.yaml

export PNR_HOOKS

# synthesis: $(1) level, $(2) output folder
define run_synth
LEVEL=$(1) SYNTH_DIR=$(2) THREADS=$(THREADS) \
  $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }
endef

# layout: $(1) stage script, $(2) log file; the session runs the script and exits
define run_pnr
$(PNR_TOOL) -no_splash -threads $(THREADS) -log $(2) -exit $(1) > /dev/null \
  || { tail -20 $(2); exit 1; }
endef

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# equivalence of a layout netlist with the RTL: $(1) folder, $(2) top, $(3) clocks, $(4) RTL files,
# $(5) netlist, $(6) stages of synthesis, $(7) hardened blocks. Scan is held off, its outputs leave
# both designs and the blocks' scan inputs are tied as the RTL ties them. The checker refuses a
# path through a symbolic link, and the build folder is one.
define run_equiv
rm -rf $(1) && mkdir -p $(1)/inputs
$(SYNTH_TOOL) ref --top $(2) $(foreach lib,$(LIBS_SS),--lib $(lib)) $(foreach box,$(7),--blackbox $(box)) --remove-port scan_out \
  -o $(1)/inputs/reference.v --findings $(1)/inputs/reference.findings $(4) > $(1)/reference.log 2>&1 \
  || { tail -20 $(1)/reference.log; exit 1; }
$(PYTHON) flow/scripts/drop_ports.py $(5) --port scan_out $(foreach box,$(7),--tie $(box).scan_in) > $(1)/inputs/netlist.v
cp -r $(6) $(1)/inputs/stages
sed -e "s|@TOP@|$(2)|" -e "s|@LIBS@|$(call quoted_list,$(LIBS_SS))|" -e "s|@CLOCKS@|$(call quoted_list,$(3))|" \
  -e "s|@THREADS@|$(THREADS)|" $(EQUIV_JOB) > $(1)/job.yaml
$(if $(word 2,$(3)),echo "control_rule: off" >> $(1)/job.yaml)
cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
endef

# simulation: $(1) file list, $(2) bench module, $(3) log. Netlists run from X on the
# cells' functions alone, without their timing.
define run_sim
$(SIM_TOOL) sim -nospecify --threads $(THREADS) -f $(1) --top $(2) > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }
endef
