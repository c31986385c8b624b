# Hand-off views of both levels for chip integration, collected from the layout stages

HANDOFF_DIR ?= build/handoff
HANDOFF_MODES = func shift

# Constraints for integration
# Each level's SDC is read as sign-off reads it, on the routed netlist with its extraction
# at the slow and the fast corner, and written out by the timer. The port budgets then stand
# as numbers against their reference pins, and the file needs no helper library. The written
# file is read alone in a session of its own and must give the same worst slacks.

# $(call constraints_session,design,netlist,spef,block lef,block libs,sdc,slack report,sdc out,log)
constraints_session = DESIGN=$(strip $(1)) NETLIST=$(strip $(2)) SPEF=$(strip $(3)) BLOCK_LEF=$(strip $(4)) \
    BLOCK_LIBS='$(strip $(5))' SDC=$(strip $(6)) SLACK_OUT=$(strip $(7)) SDC_OUT=$(strip $(8)) \
    $(TIMER) flow/common/constraints_out.tcl > $(9) 2>&1 \
    || { tail -5 $(9); echo "constraints: the session on $(strip $(6)) failed, log in $(9)"; exit 1; }

# $(call constraints_check,design,netlist,spef,block lef,block libs,written sdc,source slacks,slack report,log)
constraints_check = if grep -n -E '^\s*source\b|mean_arrival|mean_clock_arrival' $(strip $(6)); then \
    echo "constraints: $(strip $(6)) still calls the helper library"; exit 1; fi; \
    $(call constraints_session,$(1),$(2),$(3),$(4),$(5),$(strip $(6)),$(strip $(8)),,$(9)); \
    if ! cmp -s $(strip $(7)) $(strip $(8)); then \
    echo "constraints: $(strip $(6)) gives other worst slacks than the project's SDC (corner, check, ps)"; \
    diff $(strip $(7)) $(strip $(8)); exit 1; fi

# $(call constraints_rules,folder,design,netlist,spef,block lef,block libs)
define constraints_rules
$(1)/sdc/inputs.sha256: FORCE
	$$(call content_stamp,$(3) $(4) $(5) $(filter-out slow fast,$(6)) $(SIGNOFF_HELPER_DIR)/sdc.tcl \
	    flow/common/constraints_out.tcl $(foreach mode,$(HANDOFF_MODES),constraints/$(2).$(mode).sdc),TIMER PLATFORM_DIR)

$(1)/sdc/$(2).%.sdc: $(1)/sdc/inputs.sha256
	@rm -f $$@ $(1)/sdc/$(2).$$*.check
	@echo "$(2) $$* constraints: log in $(1)/sdc/write_$$*.log"
	@start=$$$$(date +%s); \
	$$(call constraints_session,$(2),$(3),$(4),$(5),$(6),constraints/$(2).$$*.sdc,$(1)/sdc/slack_source_$$*.txt,$$@,$(1)/sdc/write_$$*.log); \
	echo "write_$$*_seconds $$$$(( $$$$(date +%s) - start ))" > $(1)/sdc/runtime_write_$$*.txt
	@test -s $$@

$(1)/sdc/$(2).%.check: $(1)/sdc/$(2).%.sdc
	@echo "$(2) $$* constraints read alone: log in $(1)/sdc/read_$$*.log"
	@start=$$$$(date +%s); \
	$$(call constraints_check,$(2),$(3),$(4),$(5),$(6),$$<,$(1)/sdc/slack_source_$$*.txt,$(1)/sdc/slack_written_$$*.txt,$(1)/sdc/read_$$*.log); \
	echo "read_$$*_seconds $$$$(( $$$$(date +%s) - start ))" > $(1)/sdc/runtime_read_$$*.txt
	@{ echo "corner check source_ps written_ps"; \
	    paste -d ' ' $(1)/sdc/slack_source_$$*.txt $(1)/sdc/slack_written_$$*.txt | cut -d ' ' -f 1,2,3,6; } > $$@
	@echo "$(2) $$*: the written SDC gives the same worst slacks"
endef

top_block_libs = slow $(TOP_SLICE_VIEWS)/demap_slice_SS.lib fast $(TOP_SLICE_VIEWS)/demap_slice_FF.lib
eco_top_block_libs = slow $(ECO_SLICE_BUILD)/views/demap_slice_SS.lib fast $(ECO_SLICE_BUILD)/views/demap_slice_FF.lib

# The late change's sub-makes name its folders as the frozen ones, which then have rules already.
$(eval $(call constraints_rules,$(SLICE_BUILD),demap_slice,$(SLICE_FINAL_DIR)/demap_slice.v,\
    $(SLICE_FINAL_DIR)/demap_slice.spef,,))
$(eval $(call constraints_rules,$(TOP_BUILD),demap_top,$(TOP_FINAL_DIR)/demap_top.v,\
    $(TOP_FINAL_DIR)/demap_top.spef,$(TOP_SLICE_LEF),$(top_block_libs)))
$(if $(filter-out $(SLICE_BUILD),$(ECO_SLICE_BUILD)),\
    $(eval $(call constraints_rules,$(ECO_SLICE_BUILD),demap_slice,$(ECO_SLICE_STAGE)/demap_slice.v,\
    $(ECO_SLICE_STAGE)/demap_slice.spef,,)))
$(if $(filter-out $(TOP_BUILD),$(METAL_TOP_BUILD)),\
    $(eval $(call constraints_rules,$(METAL_TOP_BUILD),demap_top,$(METAL_STAGE)/demap_top.v,\
    $(METAL_STAGE)/demap_top.spef,$(ECO_SLICE_BUILD)/views/demap_slice.lef,$(eco_top_block_libs))))
$(if $(filter-out $(TOP_BUILD),$(ECO_TOP_BUILD)),\
    $(eval $(call constraints_rules,$(ECO_TOP_BUILD),demap_top,$(ECO_FROZEN_TOP)/eco/demap_top.v,\
    $(ECO_FROZEN_TOP)/eco/demap_top.spef,$(ECO_SLICE_BUILD)/views/demap_slice.lef,$(eco_top_block_libs))))

# $(call level_sdc,folder,design)
level_sdc = $(foreach mode,$(HANDOFF_MODES),$(1)/sdc/$(2).$(mode).sdc)
level_sdc_checks = $(foreach mode,$(HANDOFF_MODES),$(1)/sdc/$(2).$(mode).check)

# Views of both designs and their checks
# The changed slice's files come from the late change's own make calls, so the targets
# that read them are made in a second call once those have run.
.PHONY: handoff-views handoff-views-frozen handoff-views-eco
handoff-views: handoff-views-frozen handoff-views-eco handoff-views-metal

# The written SDC files are named as goals too, or make would take them for intermediate
# files and delete them.
level_goals = $(call level_sdc,$(1),$(2)) $(call level_sdc_checks,$(1),$(2))

handoff-views-frozen: slice-finish top-finish slice-views-check top-views
	+@$(MAKE) --no-print-directory $(call level_goals,$(SLICE_BUILD),demap_slice) \
	    $(call level_goals,$(TOP_BUILD),demap_top)

handoff-views-eco: eco-top-finish eco-slice-views-check eco-top-views
	+@$(MAKE) --no-print-directory $(call level_goals,$(ECO_SLICE_BUILD),demap_slice) \
	    $(call level_goals,$(ECO_TOP_BUILD),demap_top)

handoff-views-metal: metal-finish
	+@$(MAKE) --no-print-directory top-views TOP_BUILD=$(METAL_TOP_BUILD) TOP_FINAL_DIR=$(METAL_STAGE) \
	    TOP_SLICE_VIEWS=$(ECO_SLICE_BUILD)/views
	+@$(MAKE) --no-print-directory $(call level_goals,$(METAL_TOP_BUILD),demap_top)

# Files by hand-off folder
# The top's LEFs have variables of their own, so that the failure run can point one elsewhere.
HANDOFF_TOP_LEF ?= $(TOP_BUILD)/views/demap_top.lef
HANDOFF_ECO_TOP_LEF ?= $(ECO_TOP_BUILD)/views/demap_top.lef
handoff_slice = $(SLICE_BUILD)/finish/demap_slice.gds $(SLICE_BUILD)/views/demap_slice.lef \
    $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_BUILD)/views/demap_slice_$(corner).lib) \
    $(SLICE_FINAL_DIR)/demap_slice.v $(SLICE_FINAL_DIR)/demap_slice.spef \
    $(call level_sdc,$(SLICE_BUILD),demap_slice)
handoff_top = $(TOP_BUILD)/finish/demap_top.gds $(HANDOFF_TOP_LEF) \
    $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_BUILD)/views/demap_top_$(corner).lib) \
    $(TOP_FINAL_DIR)/demap_top.v $(TOP_FINAL_DIR)/demap_top.spef \
    $(call level_sdc,$(TOP_BUILD),demap_top)
# the late change: the slice's ECO database with its edits, and the top on the changed
# slice, whose own netlist and SPEF are the frozen ones
handoff_eco_slice = $(ECO_SLICE_STAGE)/demap_slice.odb $(ECO_SLICE_STAGE)/reports/summary.txt \
    $(ECO_SLICE_STAGE)/reports/eco_edits.txt $(ECO_SLICE_STAGE)/scan_chains.tsv \
    $(ECO_SLICE_BUILD)/finish/demap_slice.gds $(ECO_SLICE_BUILD)/views/demap_slice.lef \
    $(foreach corner,$(SLICE_VIEW_CORNERS),$(ECO_SLICE_BUILD)/views/demap_slice_$(corner).lib) \
    $(ECO_SLICE_STAGE)/demap_slice.v $(ECO_SLICE_STAGE)/demap_slice.spef \
    $(call level_sdc,$(ECO_SLICE_BUILD),demap_slice)
handoff_eco_top = $(ECO_TOP_BUILD)/finish/demap_top.gds $(HANDOFF_ECO_TOP_LEF) \
    $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO_TOP_BUILD)/views/demap_top_$(corner).lib) \
    $(ECO_FROZEN_TOP)/eco/demap_top.v $(ECO_FROZEN_TOP)/eco/demap_top.spef \
    $(call level_sdc,$(ECO_TOP_BUILD),demap_top)

# the metal-only change: the top's changed database with its edits, on the late-changed slice
HANDOFF_METAL_TOP_LEF ?= $(METAL_TOP_BUILD)/views/demap_top.lef
handoff_metal_top = $(METAL_STAGE)/demap_top.odb $(METAL_STAGE)/edits.tsv $(METAL_STAGE)/reports/summary.txt \
    $(METAL_TOP_BUILD)/finish/demap_top.gds $(HANDOFF_METAL_TOP_LEF) \
    $(foreach corner,$(TOP_VIEW_CORNERS),$(METAL_TOP_BUILD)/views/demap_top_$(corner).lib) \
    $(METAL_STAGE)/demap_top.v $(METAL_STAGE)/demap_top.spef \
    $(call level_sdc,$(METAL_TOP_BUILD),demap_top)

# $(call handoff_copy,files,folder)
define handoff_copy
	@for file in $(1); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	    cp $$file $(HANDOFF_DIR)/$(2)/; done

endef

.PHONY: handoff handoff-fail

# The top's GDS holds the slices' layout, and its netlist instantiates demap_slice.
handoff: handoff-views
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/demap_slice $(HANDOFF_DIR)/demap_top $(HANDOFF_DIR)/eco/demap_slice $(HANDOFF_DIR)/eco/demap_top \
	    $(HANDOFF_DIR)/metal/demap_top
	$(call handoff_copy,$(handoff_slice),demap_slice)
	$(call handoff_copy,$(handoff_top),demap_top)
	$(call handoff_copy,$(handoff_eco_slice),eco/demap_slice)
	$(call handoff_copy,$(handoff_eco_top),eco/demap_top)
	$(call handoff_copy,$(handoff_metal_top),metal/demap_top)
	@cd $(HANDOFF_DIR) && sha256sum demap_slice/* demap_top/* eco/demap_slice/* eco/demap_top/* metal/demap_top/* > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/SHA256SUMS) files in $(HANDOFF_DIR), from commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ' with local changes')"

# The hand-off and its checks on broken inputs: the top's LEF missing, then empty, a slice
# LEF without one of its pins, and a written SDC with a shorter clock period.
HANDOFF_BAD ?= build/bad/handoff

# $(call handoff_expect,case,what,message pattern)
define handoff_expect
	@grep -m 1 -e '$(3)' $(HANDOFF_BAD)/$(1).log || tail -n 3 $(HANDOFF_BAD)/$(1).log
	@if [ "$$(cat $(HANDOFF_BAD)/$(1).status)" = 0 ]; then echo "handoff-fail: the check passed $(2)"; exit 1; fi
	@if ! grep -q -e '$(3)' $(HANDOFF_BAD)/$(1).log; then \
	    echo "handoff-fail: the check failed $(2), but for another reason"; exit 1; fi

endef

handoff-fail: handoff-views
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	@: > $(HANDOFF_BAD)/empty.lef
	@$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_BAD)/missing \
	    HANDOFF_TOP_LEF=$(HANDOFF_BAD)/demap_top.lef > $(HANDOFF_BAD)/missing.log 2>&1; echo $$? > $(HANDOFF_BAD)/missing.status
	$(call handoff_expect,missing,with the top's LEF missing,handoff: $(HANDOFF_BAD)/demap_top.lef is missing)
	@$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_BAD)/empty \
	    HANDOFF_ECO_TOP_LEF=$(HANDOFF_BAD)/empty.lef > $(HANDOFF_BAD)/empty.log 2>&1; echo $$? > $(HANDOFF_BAD)/empty.status
	$(call handoff_expect,empty,with the changed top's LEF empty,handoff: $(HANDOFF_BAD)/empty.lef is missing or empty)
	@awk '/^  PIN rd_valid$$/ { skip = 1 } !skip { print } skip && /^  END rd_valid$$/ { skip = 0 }' \
	    $(SLICE_BUILD)/views/demap_slice.lef > $(HANDOFF_BAD)/demap_slice.lef
	@$(PYTHON) flow/common/check_views.py --design demap_slice --def $(SLICE_FINAL_DIR)/demap_slice.def \
	    --netlist $(SLICE_FINAL_DIR)/demap_slice.v --lef $(HANDOFF_BAD)/demap_slice.lef --clock clk \
	    --supply-layer M6 --out $(HANDOFF_BAD)/views.txt > $(HANDOFF_BAD)/views.log 2>&1; echo $$? > $(HANDOFF_BAD)/views.status
	$(call handoff_expect,views,on a slice LEF without rd_valid,pin rd_valid of the DEF is missing in the LEF)
	@sed -E 's/^(create_clock -name clk -period) 912\.0+ /\1 900.000000 /' $(SLICE_BUILD)/sdc/demap_slice.func.sdc \
	    > $(HANDOFF_BAD)/demap_slice.func.sdc
	@if cmp -s $(HANDOFF_BAD)/demap_slice.func.sdc $(SLICE_BUILD)/sdc/demap_slice.func.sdc; then \
	    echo "handoff-fail: the clock period was not changed in the broken SDC"; exit 1; fi
	@( $(call constraints_check,demap_slice,$(SLICE_FINAL_DIR)/demap_slice.v,$(SLICE_FINAL_DIR)/demap_slice.spef,,,\
	    $(HANDOFF_BAD)/demap_slice.func.sdc,$(SLICE_BUILD)/sdc/slack_source_func.txt,$(HANDOFF_BAD)/slack_bad.txt,\
	    $(HANDOFF_BAD)/read_bad.log) ) > $(HANDOFF_BAD)/sdc.log 2>&1; echo $$? > $(HANDOFF_BAD)/sdc.status
	$(call handoff_expect,sdc,on a written SDC with a shorter period,gives other worst slacks than the project)
	@echo "handoff-fail: the hand-off and its checks failed on every broken input, as they must"
