# Sign-off of both levels, included by the root Makefile

SIGNOFF_JOBS ?= 4
SIGNOFF_LOG_DIR ?= build/make-signoff
SIGNOFF_SLICE_STAGES ?= synth-slice slice-floorplan slice-pdn slice-place slice-cts slice-route slice-finish
SIGNOFF_TOP_STAGES ?= synth-top top-floorplan top-pdn top-place top-cts top-route top-eco top-finish
# The late change is an ECO on the slice's routed layout, rebuilt after the frozen design.
SIGNOFF_ECO_STAGES ?= eco
SIGNOFF_GDS ?= build/demap_slice/finish/demap_slice.gds build/demap_top/finish/demap_top.gds \
    build/eco/demap_slice/finish/demap_slice.gds build/eco/demap_top/finish/demap_top.gds
SIGNOFF_LEVELS = demap_slice demap_top
SIGNOFF_ECO_LEVELS = demap_slice demap_top
SIGNOFF_LEVEL_CHECKS = check-scan check-reset check-power
SIGNOFF_OWN_CHECKS = $(foreach level,$(SIGNOFF_LEVELS),$(foreach check,$(SIGNOFF_LEVEL_CHECKS),$(check)-$(level))) \
    check-flat slice-check-floorplan count-cells \
    $(foreach level,$(SIGNOFF_ECO_LEVELS),$(foreach check,$(SIGNOFF_LEVEL_CHECKS),$(check)-$(level)_eco)) check-flat-eco
signoff_items = $(foreach level,$(SIGNOFF_LEVELS) $(SIGNOFF_ECO_LEVELS:%=%_eco),signoff-$(level)) $(SIGNOFF_OWN_CHECKS)

# Under make -n the stages and the own checks show their commands through make -n, and
# nothing is recorded.
signoff_dry = $(findstring n,$(firstword -$(MAKEFLAGS)))
signoff_make = $(MAKE) --no-print-directory

# $(call signoff_stage,target)
define signoff_stage
	+@echo "signoff: stage $(1)"; $(signoff_make) $(1) || { echo "signoff: stage $(1) failed or has no target yet, so the levels can't be rebuilt to GDS and nothing is signed off"; exit 1; }

endef

# $(call signoff_record,item,status test)
signoff_record = if $(2); then result=PASS; else result=FAIL; fi; \
    printf '%-28s %s in %d s, log in %s\n' $(1) "$$result" $$(( $$(date +%s) - start )) $(SIGNOFF_LOG_DIR)/$(1).log \
    | tee -a $(SIGNOFF_LOG_DIR)/summary.txt

# Only SIGNOFF PASS counts, since an open item leaves the level unsigned although the command exits 0.
# $(call signoff_run,level)
define signoff_run
	-@start=$$(date +%s); echo "signoff: signoff run signoff/$(1).toml, log in $(SIGNOFF_LOG_DIR)/signoff-$(1).log"; \
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOG_DIR)/signoff-$(1).log 2>&1; \
	verdict=$$(tail -n 1 $(SIGNOFF_LOG_DIR)/signoff-$(1).log); echo "signoff: $(1) $$verdict"; \
	$(call signoff_record,signoff-$(1),[ "$$verdict" = "SIGNOFF PASS" ])

endef

# $(call signoff_check,item,make target and settings)
define signoff_check
	-+@$(if $(signoff_dry),$(signoff_make) $(2),start=$$(date +%s); echo "signoff: make $(2)"; \
	$(signoff_make) $(2) > $(SIGNOFF_LOG_DIR)/$(1).log 2>&1; status=$$?; \
	$(call signoff_record,$(1),[ $$status -eq 0 ]))

endef

# Each level is rebuilt to GDS first, the late change included, and a stage that fails or
# has no target yet stops the run there. The slice is signed off before the top, whose
# levels check reads the slice's run, and the frozen design before the changed one.
# The other items all run whatever the earlier ones gave.
.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_LOG_DIR)
	@mkdir -p $(SIGNOFF_LOG_DIR)
	$(foreach stage,$(SIGNOFF_SLICE_STAGES) $(SIGNOFF_TOP_STAGES) $(SIGNOFF_ECO_STAGES),$(call signoff_stage,$(stage)))
	@for file in $(SIGNOFF_GDS); do \
	    test -s $$file || { echo "signoff: $$file is missing after the layout stages"; exit 1; }; done
	$(foreach level,$(SIGNOFF_LEVELS) $(SIGNOFF_ECO_LEVELS:%=%_eco),$(call signoff_run,$(level)))
	$(foreach level,$(SIGNOFF_LEVELS),$(foreach check,$(SIGNOFF_LEVEL_CHECKS),\
	    $(call signoff_check,$(check)-$(level),$(check) CHECK_LEVEL=$(level))))
	$(call signoff_check,check-flat,check-flat)
	$(foreach level,$(SIGNOFF_ECO_LEVELS),$(foreach check,$(SIGNOFF_LEVEL_CHECKS),\
	    $(call signoff_check,$(check)-$(level)_eco,eco-$(check) ECO_CHECK_LEVEL=$(level))))
	$(call signoff_check,check-flat-eco,eco-check-flat)
	$(call signoff_check,slice-check-floorplan,slice-check-floorplan)
	$(call signoff_check,count-cells,count-cells)
	@echo "signoff: summary"
	@cat $(SIGNOFF_LOG_DIR)/summary.txt
	@failed=0; for item in $(signoff_items); do \
	    grep -q "^$$item  *PASS " $(SIGNOFF_LOG_DIR)/summary.txt || failed=$$(( failed + 1 )); done; \
	echo "signoff: $(words $(signoff_items)) items, $$failed failed"; \
	[ $$failed -eq 0 ]
