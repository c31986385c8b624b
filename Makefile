# Shumen-PSDM demapper build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

THREADS ?= 4
EQUIV_WALL_S ?= 3600
SLVT_LIMIT_PCT ?= 35

# Kit
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(KIT_DIR)/lib/NLDM
SIGNOFF_HELPER_DIR ?= /opt/signoff

# Threshold flavours, the first of which gives the flip-flops
# SLVT is left out until timing needs it, since LVT and RVT alone meet the clock in synthesis.
SYNTH_VT ?= LVT RVT
vt_tag = $(patsubst %VT,%,$(1))
kit_libs = $(foreach vt,$(2),\
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(foreach group,AO OA SIMPLE,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz))
KIT_SLOW_LIBS = $(call kit_libs,SS,$(SYNTH_VT))
KIT_ALL_SLOW_LIBS = $(call kit_libs,SS,LVT RVT SLVT)
KIT_SRAM_LIB = $(KIT_LIB_DIR)/fakeram_256x64.lib
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(SYNTH_VT),$(KIT_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
    $(KIT_DIR)/lef/fakeram_256x64.lef
KIT_CELL_LEFS = $(foreach tag,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
    $(KIT_DIR)/lef/fakeram_256x64.lef
KIT_RC = $(KIT_DIR)/setRC.tcl

# Cells that synthesis must not pick
# The platform's narrow cells crowd the routing. Flip-flops are DFFHQNx1 in the first flavour,
# which has a scan twin. Scan flops and clock gates come only from the layout and the RTL.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* \
    DFFASRHQN* DHL* DLL* $(foreach vt,$(wordlist 2,9,$(SYNTH_VT)),DFFHQNx1_ASAP7_75t_$(call vt_tag,$(vt)))

# RTL
SLICE_CODEBOOK_PKG ?= rtl/demap_codebook_pkg.sv
SLICE_RTL = $(SLICE_CODEBOOK_PKG) rtl/demap_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) \
    $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL = rtl/demap_codebook_pkg.sv rtl/demap_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) \
    $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# Stage folders and results
SLICE_SYNTH_DIR ?= build/demap_slice/synth
TOP_SYNTH_DIR ?= build/demap_top/synth
SLICE_NETLIST = $(SLICE_SYNTH_DIR)/demap_slice.v
TOP_NETLIST = $(TOP_SYNTH_DIR)/demap_top.v
SLICE_SDC = constraints/demap_slice.func.sdc
TOP_SDC = constraints/demap_top.func.sdc

# Layout results of the physical flow
# The latest layout netlist is the one of the last stage that has been run.
SLICE_LAYOUT_STAGES ?= final route cts place
SLICE_PLACED_DEF ?= build/demap_slice/place/demap_slice.def
TOP_PLACED_DEF ?= build/demap_top/place/demap_top.def
SLICE_LAYOUT_NETLIST ?= $(firstword $(wildcard $(foreach stage,$(SLICE_LAYOUT_STAGES),build/demap_slice/$(stage)/demap_slice.v)) build/demap_slice/place/demap_slice.v)
SLICE_EQUIV_NETLIST ?= $(SLICE_LAYOUT_NETLIST)
SLICE_EQUIV_DIR ?= build/demap_slice/equiv

# The slice's slow timing view for the top, once the slice is laid out
SLICE_TIMING_VIEW ?=

include tools/tools.mk
-include flow/flow.mk
-include flow/top.mk
-include flow/eco.mk
-include flow/metal.mk
-include flow/handoff.mk
include checks/checks.mk
include checks/survivors/survivors.mk
include signoff/signoff.mk

SYNTH_SETTINGS = $(synthesis_version) | $(SYNTH_VT) | $(SYNTH_DONT_USE)

.PHONY: all ci check-codebook-package synth-slice synth-top count-cells count-cells-fail own-checks-fail equiv-slice early-slice early-top \
    clean-synth FORCE
FORCE:

all: synth-slice synth-top count-cells

# Content stamps
# A stage is redone when the hash of its inputs changes, not when a checkout renews dates.
# $(call stamp,file,inputs,settings)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(1)"; fi
endef

# Synthesis
synth-slice: $(SLICE_NETLIST)
synth-top: $(TOP_NETLIST)

$(SLICE_SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl $(KIT_SLOW_LIBS) $(KIT_SRAM_LIB),$(SYNTH_SETTINGS))
	@printf '%s\n' $(SLICE_RTL) > $(SLICE_SYNTH_DIR)/files.f

$(SLICE_NETLIST): $(SLICE_SYNTH_DIR)/inputs.sha256
	$(call synthesize,demap_slice,$(SLICE_SYNTH_DIR)/files.f,$(SLICE_SDC),$(SLICE_SYNTH_DIR),,$(KIT_SLOW_LIBS) $(KIT_SRAM_LIB))

$(TOP_SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(KIT_SLOW_LIBS) $(KIT_SRAM_LIB) $(SLICE_TIMING_VIEW),$(SYNTH_SETTINGS))
	@printf '%s\n' $(TOP_RTL) > $(TOP_SYNTH_DIR)/files.f

$(TOP_NETLIST): $(TOP_SYNTH_DIR)/inputs.sha256
	$(call synthesize,demap_top,$(TOP_SYNTH_DIR)/files.f,$(TOP_SDC),$(TOP_SYNTH_DIR),demap_slice,$(KIT_SLOW_LIBS) $(KIT_SRAM_LIB) $(SLICE_TIMING_VIEW))

# Cell counts
# Every cell must have a layout in the kit, hardened blocks aside, and SLVT stays within
# its share of the standard cells.
# $(call count_cells,level,netlist,hardened blocks)
define count_cells
	awk -v level=$(1) -v netlist=$(2) -v blocks=' $(3) ' -v limit=$(SLVT_LIMIT_PCT) ' \
	    FILENAME != netlist { if ($$1 == "MACRO") laid[$$2] = 1; next } \
	    $$0 !~ /^ *[A-Za-z_][A-Za-z0-9_]* +[^ (]+ *\(/ { next } \
	    $$1 ~ /^(module|macromodule|input|output|inout|wire|reg|assign|supply0|supply1)$$/ { next } \
	    { cell = $$1; total++ } \
	    index(blocks, " " cell " ") { hardened++; next } \
	    !(cell in laid) { missing[cell]++ } \
	    cell ~ /^fakeram/ { srams++; next } \
	    { standard++ } \
	    cell ~ /^(DFF|SDF)/ { flops++ } \
	    cell ~ /^(DHL|DLL)/ { latches++ } \
	    cell ~ /^ICG/ { gates++ } \
	    cell ~ /_SL$$/ { slvt++; next } \
	    cell ~ /_L$$/ { lvt++; next } \
	    cell ~ /_R$$/ { rvt++ } \
	    END { \
	        share = standard ? 100 * slvt / standard : 0; \
	        printf "%-12s cells %6d  standard %6d  flops %5d  latches %d  clock gates %d  SRAMs %d  blocks %d  LVT %d  RVT %d  SLVT %d (%.1f%%)\n", \
	            level, total, standard, flops, latches, gates, srams, hardened, lvt, rvt, slvt, share; \
	        bad = 0; \
	        for (cell in missing) { printf "%s: %d of %s, which has no layout in the kit\n", level, missing[cell], cell; bad = 1 } \
	        if (share > limit) { printf "%s: SLVT is %.1f%% of the standard cells, over %d%%\n", level, share, limit; bad = 1 } \
	        if (total == 0) { printf "%s: no cells found in %s\n", level, netlist; bad = 1 } \
	        exit bad }' \
	    $(KIT_CELL_LEFS) $(2)
endef

count-cells: $(SLICE_NETLIST) $(TOP_NETLIST)
	@$(call count_cells,demap_slice,$(SLICE_NETLIST),)
	@$(call count_cells,demap_top,$(TOP_NETLIST),demap_slice)

# The count on two broken copies of the slice's netlist: every LVT and RVT cell made SLVT,
# and one cell renamed to a master that has no layout.
COUNT_BAD_DIR ?= build/bad/cells

# $(call count_cells_expect,copy,message pattern,fault)
define count_cells_expect
	@$(call count_cells,demap_slice,$(COUNT_BAD_DIR)/$(1).v,) > $(COUNT_BAD_DIR)/$(1).log 2>&1; status=$$?; \
	grep -m 1 -e '$(2)' $(COUNT_BAD_DIR)/$(1).log || tail -n 3 $(COUNT_BAD_DIR)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "count-cells-fail: the count passed $(3)"; exit 1; fi; \
	if ! grep -q -e '$(2)' $(COUNT_BAD_DIR)/$(1).log; then \
	    echo "count-cells-fail: the count failed on $(3), but for another reason"; exit 1; fi
endef

count-cells-fail: $(SLICE_NETLIST)
	@rm -rf $(COUNT_BAD_DIR)
	@mkdir -p $(COUNT_BAD_DIR)
	@sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(L|R) /\1SL /' $(SLICE_NETLIST) > $(COUNT_BAD_DIR)/slvt.v
	$(call count_cells_expect,slvt,SLVT is .* over $(SLVT_LIMIT_PCT)%,a netlist of SLVT cells)
	@sed -E '0,/^( *)([A-Za-z0-9]+)(_ASAP7_75t_[LR]) /s//\1\2x9\3 /' $(SLICE_NETLIST) > $(COUNT_BAD_DIR)/unknown.v
	$(call count_cells_expect,unknown,which has no layout in the kit,a netlist with a cell that has no layout)
	@echo "count-cells-fail: the count failed on both broken copies, as it must"

# Every own check on its broken inputs, at both levels
own-checks-fail:
	$(MAKE) --no-print-directory checks-fail CHECK_LEVEL=demap_slice
	$(MAKE) --no-print-directory checks-fail CHECK_LEVEL=demap_top
	$(MAKE) --no-print-directory check-flat-fail
	$(MAKE) --no-print-directory slice-check-floorplan-fail
	$(MAKE) --no-print-directory count-cells-fail
	$(MAKE) --no-print-directory check-revision-fail
	$(MAKE) --no-print-directory eco-check-spares-fail

# Equivalence of the slice's latest layout netlist with the RTL
equiv-slice: $(SLICE_EQUIV_DIR).passed

$(SLICE_EQUIV_DIR).sha256: $(SLICE_SYNTH_DIR)/inputs.sha256 FORCE
	$(call stamp,$@,$(SLICE_EQUIV_NETLIST) $(SLICE_RTL) $(KIT_ALL_SLOW_LIBS) $(KIT_SRAM_LIB) tools/tools.mk,$(equivalence_versions))

$(SLICE_EQUIV_DIR).passed: $(SLICE_EQUIV_DIR).sha256 $(SLICE_NETLIST)
	rm -f $@
	$(call check_equivalence,demap_slice,$(SLICE_SYNTH_DIR)/files.f,$(SLICE_EQUIV_NETLIST),$(SLICE_SYNTH_DIR)/stages,clk,,$(KIT_ALL_SLOW_LIBS) $(KIT_SRAM_LIB),$(SLICE_EQUIV_DIR))
	cp $< $@

# Early sign-off of constraints, on the placed DEF where there is one
SLICE_EARLY_INPUT = $(or $(wildcard $(SLICE_PLACED_DEF)),$(SLICE_NETLIST))
TOP_EARLY_INPUT = $(or $(wildcard $(TOP_PLACED_DEF)),$(TOP_NETLIST))

early-slice: $(SLICE_EARLY_INPUT)
	signoff run signoff/demap_slice.toml --early $(SLICE_EARLY_INPUT)

early-top: $(TOP_EARLY_INPUT)
	signoff run signoff/demap_top.toml --early $(TOP_EARLY_INPUT)

# Continuous integration
ci:
	bash scripts/ci_steps.sh

# Committed codebook package against its generator
CODEBOOK_PKG ?= rtl/demap_codebook_pkg.sv

check-codebook-package:
	@mkdir -p build/codebook
	python3 model/gen_codebook_pkg.py --out build/codebook/demap_codebook_pkg.sv
	cmp build/codebook/demap_codebook_pkg.sv $(CODEBOOK_PKG)

# Testbench runs in the simulator
SIM_DIR ?= build/sim
TEST ?= workload
SEED ?= 1
BENCH_FILES = $(shell python3 -c "import json; d=json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_TESTS = $(shell python3 -c "import json; d=json.load(open('design.json')); print(' '.join(a.split('=')[1] for a in d['bench']['plusargs']))")

.PHONY: sim sim-all
sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(BENCH_FILES) > $(SIM_DIR)/files.f
	$(call simulate,$(SIM_DIR)/files.f,demap_tb,$(TEST),$(SEED),$(SIM_DIR)/$(TEST).log)

sim-all:
	@for test in $(BENCH_TESTS); do $(MAKE) --no-print-directory sim TEST=$$test || exit 1; done

clean-synth:
	rm -rf $(SLICE_SYNTH_DIR) $(TOP_SYNTH_DIR) $(SLICE_EQUIV_DIR) $(SLICE_EQUIV_DIR).sha256 $(SLICE_EQUIV_DIR).passed
