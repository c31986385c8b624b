# Surviving mutants of the changed design, included by the root Makefile

include tools/survivors_tools.mk

SURVIVOR_DIR ?= build/survivors
SURVIVOR_CLAIMS ?= checks/survivors/claims.tsv
SURVIVORS ?= $(shell awk 'NR > 1 { print $$1 }' $(SURVIVOR_CLAIMS))
SURVIVOR_SEEDS ?= 1 2 3
SURVIVOR_CYCLES ?= 20000
SURVIVOR_WALL_S ?= 900
SURVIVOR_THREADS ?= 2
SURVIVOR_SRC = $(ECO_SRC)
SURVIVOR_SUMMARY ?= $(SURVIVOR_DIR)/summary.txt

survivor_slice_rtl = $(foreach file,$(SLICE_RTL),$(1)/$(file))
survivor_top_rtl = $(foreach file,$(TOP_RTL),$(1)/$(file))
survivor_models = $(SURVIVOR_SRC)/tb/models/ICGx2_ASAP7_75t_L.sv $(SURVIVOR_SRC)/tb/models/fakeram_256x64.sv

.PHONY: survivors survivors-proofs survivors-power

# Steps of a mutant that later runs reuse
.PRECIOUS: $(SURVIVOR_DIR)/%/src/applied $(SURVIVOR_DIR)/%/files.f $(SURVIVOR_DIR)/%/trace.f \
    $(SURVIVOR_DIR)/%/synth/demap_slice.v $(SURVIVOR_DIR)/%/synth_top/demap_top.v \
    $(SURVIVOR_DIR)/%/database/demap_slice.odb $(SURVIVOR_DIR)/%/database/demap_top.odb

survivors: survivors-proofs survivors-power survivors-power-layout

# Patched copies
# A mutant is a patch on the changed design's sources, named after its level and its
# number in the sign-off draw.
$(SURVIVOR_DIR)/%/src/applied: checks/survivors/%.patch $(SURVIVOR_SRC)/applied.sha256
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r $(SURVIVOR_SRC)/rtl $(@D)/
	@patch -p1 --no-backup-if-mismatch -s -d $(@D) < $< || { echo "survivors: $< does not apply"; exit 1; }
	@touch $@

# The unchanged design, as the control of every comparison
$(SURVIVOR_DIR)/design/src/applied: $(SURVIVOR_SRC)/applied.sha256
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r $(SURVIVOR_SRC)/rtl $(@D)/
	@touch $@

$(SURVIVOR_DIR)/%/files.f: $(SURVIVOR_DIR)/%/src/applied
	@printf '%s\n' $(call survivor_slice_rtl,$(@D)/src) > $@

$(SURVIVOR_DIR)/%/trace.f: $(SURVIVOR_DIR)/%/src/applied checks/survivors/port_trace_tb.sv
	@printf '%s\n' $(call survivor_slice_rtl,$(@D)/src) $(survivor_models) checks/survivors/port_trace_tb.sv > $@

# Equivalence of each copy with the design
# The candidate is the copy's netlist from the project's synthesis (below), which keeps
# every register under its own name and polarity. The design's own netlist is the
# control, which the judge needs proved.
$(SURVIVOR_DIR)/%/equivalence/status.txt: $(SURVIVOR_DIR)/%/synth/demap_slice.v $(SURVIVOR_DIR)/design/files.f \
    tools/survivors_tools.mk
	$(call survivor_equivalence,$(SURVIVOR_DIR)/design/files.f,$<,$(@D),$(SURVIVOR_WALL_S))

# Port traces, one a seed
$(SURVIVOR_DIR)/%/traces.done: $(SURVIVOR_DIR)/%/trace.f
	$(foreach seed,$(SURVIVOR_SEEDS),$(call survivor_trace,$<,$(seed),$(SURVIVOR_CYCLES),$(@D)/trace_$(seed).txt)$(newline))
	@touch $@

survivors-proofs: $(SURVIVOR_DIR)/design/equivalence/status.txt $(SURVIVOR_DIR)/design/traces.done \
    $(foreach mutant,$(SURVIVORS),$(SURVIVOR_DIR)/$(mutant)/equivalence/status.txt $(SURVIVOR_DIR)/$(mutant)/traces.done)
	@$(PYTHON) checks/survivors/judge.py --claims $(SURVIVOR_CLAIMS) --dir $(SURVIVOR_DIR) \
	    $(foreach mutant,$(SURVIVORS),--mutant $(mutant)) $(foreach seed,$(SURVIVOR_SEEDS),--seed $(seed)) \
	    --summary $(SURVIVOR_SUMMARY)

# Idle power of the clock-gate mutants
# Each mutant and the design are synthesized by the project's synthesis rules and taken
# unplaced, with no clock tree and no wire parasitics, so the figures compare with one
# another and not with the layout's. The idle check's own limit decides whether a mutant
# is caught. A level's slices other than the mutated one stay the design's.
SURVIVOR_GATE_MUTANTS ?= $(shell awk 'NR > 1 { print $$1 }' checks/survivors/gates.tsv)
SURVIVOR_SLICE_LEF ?= $(ECO_SLICE_BUILD)/views/demap_slice.lef
SURVIVOR_TOP_DESIGN = $(ECO_BUILD)/designs/demap_top.json
SURVIVOR_SLICE_DESIGN = $(ECO_BUILD)/designs/demap_slice.json
survivor_gates_column = $(shell awk -v mutant=$(1) '$$1 == mutant { print $$$(2) }' checks/survivors/gates.tsv)
survivor_placement = $(call survivor_gates_column,$(1),5)
survivor_measure = $(SURVIVOR_DIR)/$(1)/power_$(call survivor_gates_column,$(1),4)/status.txt

# synthesis of a copy, slice and top
$(SURVIVOR_DIR)/%/synth/demap_slice.v: $(SURVIVOR_DIR)/%/src/applied
	+@$(MAKE) --no-print-directory synth-slice SLICE_SYNTH_DIR=$(@D) SLICE_RTL='$(call survivor_slice_rtl,$(SURVIVOR_DIR)/$*/src)'

$(SURVIVOR_DIR)/%/synth_top/demap_top.v: $(SURVIVOR_DIR)/%/src/applied
	+@$(MAKE) --no-print-directory synth-top TOP_SYNTH_DIR=$(@D) TOP_RTL='$(call survivor_top_rtl,$(SURVIVOR_DIR)/$*/src)'

# Unplaced database and a parasitics file that holds no wire
# $(call survivor_database,netlist,top,block LEFs,database)
define survivor_database
	@mkdir -p $(dir $(4))
	@PLATFORM_DIR=$(KIT_DIR) DB_NETLIST=$(1) DB_TOP=$(2) DB_BLOCK_LEFS='$(3)' DB_OUT=$(4) \
	    $(PNR) checks/survivors/netlist_db.tcl > $(basename $(4)).log 2>&1 || { tail -20 $(basename $(4)).log; exit 1; }
	@printf '%s\n' '*SPEF "IEEE 1481-1998"' '*DESIGN "$(2)"' '*DATE "-"' '*VENDOR "-"' '*PROGRAM "-"' \
	    '*VERSION "-"' '*DESIGN_FLOW "NAME_SCOPE LOCAL"' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER [ ]' \
	    '*T_UNIT 1 PS' '*C_UNIT 1 FF' '*R_UNIT 1 KOHM' '*L_UNIT 1 HENRY' '' \
	    '*D_NET clk 0' '*CONN' '*P clk I' '*END' > $(basename $(4)).spef
endef

# Idle runs and analysis, as the idle check makes them
# $(call survivor_power,level,level description,netlist,block netlists,NAME=DB pairs,folder)
define survivor_power
	@rm -rf $(6)
	@mkdir -p $(6)
	@$(call check_cell_models,$(3) $(4),$(6)/cells.v)
	@$(PYTHON) checks/idle_power.py prepare --level $(1) --design $(SURVIVOR_TOP_DESIGN) --level-design $(2) \
	    --netlist $(3) $(foreach netlist,$(4),--block-netlist $(netlist)) \
	    $(foreach pair,$(5),--layout $(pair),$(basename $(lastword $(subst =, ,$(pair)))).spef,$(call check_sdc,$(patsubst %_mutant,%,$(firstword $(subst =, ,$(pair)))))) \
	    --model $(6)/cells.v $(foreach model,$(CHECK_OWN_MODELS),--model $(model)) --out $(6)
	$(call simulate_check,$(6)/files.f,activity_dump,+test=idle +period_ns=$(CHECK_PERIOD_NS) \
	    +activity_file=$(6)/idle.vcd,$(6)/idle.log)
	$(call simulate_check,$(6)/files.f,activity_dump,+test=workload +period_ns=$(CHECK_PERIOD_NS) \
	    +activity_file=$(6)/workload.vcd,$(6)/workload.log)
	@PLATFORM_DIR=$(KIT_DIR) THREADS=$(THREADS) $(PYTHON) checks/idle_power.py analyse \
	    --prepared $(6) --runs $(6) --out $(6)/reports --layout-command '$(PNR)' --threads $(THREADS) \
	    --jobs $(CHECK_POWER_JOBS) --limit-pct $(CHECK_IDLE_LIMIT_PCT) --annotation-pct $(CHECK_ANNOTATION_PCT) \
	    > $(6)/analyse.log 2>&1; echo $$? > $(6)/status.txt; grep -E '^Idle against|idle power: [0-9]' $(6)/analyse.log
endef

survivor_db = $(SURVIVOR_DIR)/$(1)/database/$(2).odb

$(SURVIVOR_DIR)/%/database/demap_slice.odb: $(SURVIVOR_DIR)/%/synth/demap_slice.v
	$(call survivor_database,$<,demap_slice,,$@)

$(SURVIVOR_DIR)/%/database/demap_top.odb: $(SURVIVOR_DIR)/%/synth_top/demap_top.v $(SURVIVOR_SLICE_LEF)
	$(call survivor_database,$<,demap_top,$(SURVIVOR_SLICE_LEF),$@)

# The slice mutant takes u_slice_0, the slice that the slice-level check measures.
$(SURVIVOR_DIR)/%/power_slice/status.txt: $(SURVIVOR_DIR)/%/database/demap_slice.odb $(SURVIVOR_SLICE_DESIGN)
	$(call survivor_power,demap_slice,$(SURVIVOR_SLICE_DESIGN),$(SURVIVOR_DIR)/$*/synth/demap_slice.v,,\
	    demap_slice=$<,$(@D))

# A mutated top takes the design's slices.
$(SURVIVOR_DIR)/%/power_top/status.txt: $(SURVIVOR_DIR)/%/database/demap_top.odb \
    $(call survivor_db,design,demap_slice) $(SURVIVOR_TOP_DESIGN)
	$(call survivor_power,demap_top,$(SURVIVOR_TOP_DESIGN),$(SURVIVOR_DIR)/$*/synth_top/demap_top.v,\
	    $(SURVIVOR_DIR)/design/synth/demap_slice.v,demap_top=$< demap_slice=$(call survivor_db,design,demap_slice),$(@D))

# A mutated slice at the top takes one placement, under a module name of its own, beside
# the design's other slices.
$(SURVIVOR_DIR)/%/power_placed/status.txt: $(SURVIVOR_DIR)/%/database/demap_slice.odb \
    $(call survivor_db,design,demap_top) $(call survivor_db,design,demap_slice) $(SURVIVOR_TOP_DESIGN)
	@mkdir -p $(SURVIVOR_DIR)/$*/placed
	@sed 's/^\(\s*\)demap_slice \($(call survivor_placement,$*) (\)/\1demap_slice_mutant \2/' \
	    $(SURVIVOR_DIR)/design/synth_top/demap_top.v > $(SURVIVOR_DIR)/$*/placed/demap_top.v
	@test $$(grep -c '^\s*demap_slice_mutant $(call survivor_placement,$*) (' $(SURVIVOR_DIR)/$*/placed/demap_top.v) -eq 1 \
	    || { echo "survivors: $(call survivor_placement,$*) is not one instance of demap_slice"; exit 1; }
	@sed 's/^module demap_slice(/module demap_slice_mutant(/' $(SURVIVOR_DIR)/$*/synth/demap_slice.v \
	    > $(SURVIVOR_DIR)/$*/placed/demap_slice_mutant.v
	@cp $(SURVIVOR_DIR)/$*/database/demap_slice.odb $(SURVIVOR_DIR)/$*/placed/demap_slice_mutant.odb
	@cp $(SURVIVOR_DIR)/$*/database/demap_slice.spef $(SURVIVOR_DIR)/$*/placed/demap_slice_mutant.spef
	$(call survivor_power,demap_top,$(SURVIVOR_TOP_DESIGN),$(SURVIVOR_DIR)/$*/placed/demap_top.v,\
	    $(SURVIVOR_DIR)/design/synth/demap_slice.v $(SURVIVOR_DIR)/$*/placed/demap_slice_mutant.v,\
	    demap_top=$(call survivor_db,design,demap_top) demap_slice=$(call survivor_db,design,demap_slice) \
	    demap_slice_mutant=$(SURVIVOR_DIR)/$*/placed/demap_slice_mutant.odb,$(@D))

survivors-power: $(SURVIVOR_DIR)/design/power_slice/status.txt $(SURVIVOR_DIR)/design/power_top/status.txt \
    $(foreach mutant,$(SURVIVOR_GATE_MUTANTS),$(call survivor_measure,$(mutant)))
	@$(PYTHON) checks/survivors/power_table.py --gates checks/survivors/gates.tsv --dir $(SURVIVOR_DIR) \
	    $(foreach mutant,$(SURVIVOR_GATE_MUTANTS),--mutant $(mutant))

# Failure run: slice mutant 90, which the bench catches, claimed equivalent. The check
# must fail on it and name the mutant.
survivor_bad = $(SURVIVOR_DIR)/bad

.PHONY: survivors-fail
survivors-fail:
	@mkdir -p $(survivor_bad)
	@printf 'mutant\tconfiguration\tnumber\tclaim\nslice_90\tdemap_slice_eco\t90\tequivalent\n' > $(survivor_bad)/claims.tsv
	@$(MAKE) --no-print-directory survivors-proofs SURVIVORS=slice_90 SURVIVOR_CLAIMS=$(survivor_bad)/claims.tsv \
	    SURVIVOR_SUMMARY=$(survivor_bad)/summary.txt \
	    > $(survivor_bad)/run.log 2>&1; status=$$?; grep -E '^\| slice_90|^survivors: slice_90' $(survivor_bad)/run.log; \
	if [ $$status -eq 0 ]; then echo "survivors-fail: a caught mutant passed as equivalent"; exit 1; fi; \
	if ! grep -q '^survivors: slice_90 .*claimed equivalent: claim not met' $(survivor_bad)/run.log; then \
	    echo "survivors-fail: the check failed on a caught mutant, but for another reason"; exit 1; fi
	@echo "survivors-fail: the check failed on a caught mutant claimed equivalent, as it must"

# Idle power on the signed-off layout of the changed design
# The synthesized netlists above have no clock tree and no wires. Here each mutant's idle
# behaviour goes into a copy of the layout netlists instead. Synthesis ties the D pin of
# the slice's gate_hold flop high for slice 102 and 108 alike, and top 101 loads the same
# flop of u_slice_3 with 1 whenever no start is pending. Top 106 holds the core gate's
# enable high. The layouts' own databases and parasitics are kept, since no edit adds a
# cell.
SURVIVOR_LAYOUT_BUILD ?= build
survivor_top_layout = $(SURVIVOR_LAYOUT_BUILD)/demap_top/eco/demap_top
survivor_slice_layout = $(SURVIVOR_LAYOUT_BUILD)/eco/demap_slice/eco/demap_slice
survivor_layout_parts = demap_top=$(survivor_top_layout).odb demap_slice=$(survivor_slice_layout).odb

$(SURVIVOR_DIR)/design/power_layout/status.txt: $(SURVIVOR_TOP_DESIGN)
	$(call survivor_power,demap_top,$(SURVIVOR_TOP_DESIGN),$(survivor_top_layout).v,$(survivor_slice_layout).v,\
	    $(survivor_layout_parts),$(@D))

$(SURVIVOR_DIR)/design/power_slice_layout/status.txt: $(SURVIVOR_TOP_DESIGN) $(SURVIVOR_SLICE_DESIGN)
	$(call survivor_power,demap_slice,$(SURVIVOR_SLICE_DESIGN),$(survivor_slice_layout).v,,\
	    demap_slice=$(survivor_slice_layout).odb,$(@D))

$(SURVIVOR_DIR)/slice_102/power_slice_layout/status.txt $(SURVIVOR_DIR)/slice_108/power_slice_layout/status.txt: \
    $(SURVIVOR_TOP_DESIGN) $(SURVIVOR_SLICE_DESIGN)
	@mkdir -p $(@D)/../layout
	@$(PYTHON) checks/survivors/layout_edit.py $(survivor_slice_layout).v $(@D)/../layout/demap_slice.v \
	    --tie-high '\gate_hold$$_SDFF_PP1_.D'
	$(call survivor_power,demap_slice,$(SURVIVOR_SLICE_DESIGN),$(@D)/../layout/demap_slice.v,,\
	    demap_slice=$(survivor_slice_layout).odb,$(@D))

$(SURVIVOR_DIR)/top_106/power_layout/status.txt: $(SURVIVOR_TOP_DESIGN)
	@mkdir -p $(SURVIVOR_DIR)/top_106/layout
	@$(PYTHON) checks/survivors/layout_edit.py $(survivor_top_layout).v $(SURVIVOR_DIR)/top_106/layout/demap_top.v \
	    --tie-high '\u_core_gate.u_cell.ENA'
	$(call survivor_power,demap_top,$(SURVIVOR_TOP_DESIGN),$(SURVIVOR_DIR)/top_106/layout/demap_top.v,\
	    $(survivor_slice_layout).v,$(survivor_layout_parts),$(@D))

$(SURVIVOR_DIR)/top_101/power_layout/status.txt: $(SURVIVOR_TOP_DESIGN)
	@mkdir -p $(SURVIVOR_DIR)/top_101/layout
	@$(PYTHON) checks/survivors/layout_edit.py $(survivor_top_layout).v $(SURVIVOR_DIR)/top_101/layout/demap_top.v \
	    --place demap_slice u_slice_3 demap_slice_mutant
	@$(PYTHON) checks/survivors/layout_edit.py $(survivor_slice_layout).v \
	    $(SURVIVOR_DIR)/top_101/layout/demap_slice_mutant.v --tie-high '\gate_hold$$_SDFF_PP1_.D' \
	    --module demap_slice demap_slice_mutant
	$(call survivor_power,demap_top,$(SURVIVOR_TOP_DESIGN),$(SURVIVOR_DIR)/top_101/layout/demap_top.v,\
	    $(survivor_slice_layout).v $(SURVIVOR_DIR)/top_101/layout/demap_slice_mutant.v,\
	    $(survivor_layout_parts) demap_slice_mutant=$(survivor_slice_layout).odb,$(@D))

.PHONY: survivors-power-layout
survivors-power-layout: $(foreach run,design top_106 top_101,$(SURVIVOR_DIR)/$(run)/power_layout/status.txt) \
    $(foreach run,design slice_102 slice_108,$(SURVIVOR_DIR)/$(run)/power_slice_layout/status.txt)
	@$(PYTHON) checks/survivors/power_table.py --gates checks/survivors/gates.tsv --dir $(SURVIVOR_DIR) \
	    --layout $(foreach mutant,$(SURVIVOR_GATE_MUTANTS),--mutant $(mutant))
