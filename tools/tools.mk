# Tool commands and the recipes that name them

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy

# Commands that run one Tcl script and exit, for the physical flow
PNR ?= $(LAYPNR) -no_init -no_splash -exit
LAYOUT_VIEWER ?= openroad -no_init -no_splash -exit
# timer of the hand-off's written constraints
TIMER ?= openroad -no_init -no_splash -exit
# flat timing of the own checks: OpenSTA, the engine that sign-off times with (see README.rst)
FLAT_TIMER ?= sta -no_splash -exit

synthesis_version = $(shell $(GATESYN) --version)
equivalence_versions = $(shell $(GATESYN) --version; $(EQCHECK) --version)

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

# Synthesis
# $(call synthesize,top,file list,constraints,out folder,black boxes,libraries)
define synthesize
	@mkdir -p $(4)
	@rm -rf $(4)/$(1).v $(4)/stages
	@echo "synthesis of $(1): log in $(4)/synth.log"
	@SYNTHESIS_TOP=$(1) SYNTHESIS_FILES=$(2) SYNTHESIS_SDC=$(3) SYNTHESIS_OUT=$(4) \
	SYNTHESIS_BLACKBOXES='$(5)' SYNTHESIS_LIBS='$(strip $(6))' SYNTHESIS_LEFS='$(strip $(KIT_LEFS))' \
	SYNTHESIS_RC=$(KIT_RC) SYNTHESIS_DONT_USE='$(strip $(SYNTH_DONT_USE))' \
	SYNTHESIS_SDC_DIR=$(SIGNOFF_HELPER_DIR) SYNTHESIS_THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -30 $(4)/synth.log; exit 1; }
	@test -s $(4)/$(1).v
	@grep -h -E 'FLOW-04[0-2]|kept:' $(4)/synth.log || true
endef

# Equivalence of a netlist with the RTL
# The checker refuses inputs in its working folder and paths through links, so it runs in
# the real folder with its inputs one folder below. Scan outputs are taken off both sides,
# and scan_en is held low, so the netlist is compared in functional operation.
# $(call check_equivalence,top,file list,netlist,stages,clocks,black boxes,libraries,work folder)
define check_equivalence
	@echo "equivalence of $(3) with the RTL: job in $(8)"
	@rm -rf $(8)
	@mkdir -p $(8)/in
	@$(GATESYN) ref --top $(1) $(foreach lib,$(7),--lib $(lib)) $(foreach box,$(6),--blackbox $(box)) \
	    --ignore-assertions --remove-port scan_out --findings $(8)/in/findings.txt \
	    -o $(8)/in/reference.v $$(cat $(2)) > $(8)/reference.log 2>&1 || { tail -30 $(8)/reference.log; exit 1; }
	@perl -0777 -pe 's/(\bmodule\s+$(1)\s*\()(.*?)(\)\s*;)/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . $$3/se; s/^(\s*)output(\s+(?:\[[^\]]*\]\s*)?scan_out\s*;)/$$1wire$$2/m' \
	    $(3) > $(8)/in/netlist.v
	@if grep -q -E '^\s*output\s.*\bscan_out\b' $(8)/in/netlist.v; then echo "scan_out is still an output of $(8)/in/netlist.v"; exit 1; fi
	@if [ -d $(4) ]; then cp -r $(4) $(8)/in/stages; fi
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: $(call yaml_list,$(7))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(5))"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(word 2,$(5)),echo "control_rule: off";) \
	  if [ -d $(8)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(8)/job.yaml
	@work=$$(realpath $(8)); cd $$work && { $(EQCHECK) --config job.yaml > verdict.txt 2>&1; status=$$?; \
	    grep -h 'Verdict' verdict.txt || tail -5 verdict.txt; exit $$status; }
endef

# Simulation of the testbench
# $(call simulate,file list,bench top,run name,seed,log)
define simulate
	@mkdir -p $(dir $(5))
	@$(POPPY) sim -f $(1) --top $(2) +test=$(3) +period_ns=0.912 --seed $(4) > $(5) 2>&1; status=$$?; \
	    tail -n 3 $(5); exit $$status
endef

# Place-and-route settings that the layout stages source, where they hold tool commands of their own
PNR_SETTINGS ?= tools/pnr_settings.tcl
