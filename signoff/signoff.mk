# Sign-off of both levels, included by the root Makefile

SIGNOFF_JOBS ?= 4
# --release for a release: the release bars on every configuration
SIGNOFF_RUN_ARGS ?=
SIGNOFF_LOG_DIR ?= build/make-signoff
SIGNOFF_SLICE_STAGES ?= synth-slice slice-floorplan slice-pdn slice-place slice-cts slice-route slice-finish
SIGNOFF_TOP_STAGES ?= synth-top top-floorplan top-pdn top-place top-cts top-route top-eco top-finish
# The late change is an ECO on the slice's routed layout, rebuilt after the frozen design.
SIGNOFF_ECO_STAGES ?= eco
# The metal-only change is made on the top's routed layout, on the late-changed slice.
SIGNOFF_METAL_STAGES ?= metal
SIGNOFF_GDS ?= build/demap_slice/finish/demap_slice.gds build/demap_top/finish/demap_top.gds \
    build/eco/demap_slice/finish/demap_slice.gds build/eco/demap_top/finish/demap_top.gds \
    build/metal/demap_top/finish/demap_top.gds
SIGNOFF_LEVELS = demap_slice demap_top
SIGNOFF_ECO_LEVELS = demap_slice demap_top
SIGNOFF_METAL_LEVELS = demap_top_metal
SIGNOFF_LEVEL_CHECKS = check-scan check-reset check-power
SIGNOFF_OWN_CHECKS = $(foreach level,$(SIGNOFF_LEVELS),$(foreach check,$(SIGNOFF_LEVEL_CHECKS),$(check)-$(level))) \
    check-flat slice-check-floorplan count-cells \
    $(foreach level,$(SIGNOFF_ECO_LEVELS),$(foreach check,$(SIGNOFF_LEVEL_CHECKS),$(check)-$(level)_eco)) check-flat-eco \
    check-revision-demap_top check-spares-demap_slice_eco \
    $(foreach check,$(SIGNOFF_LEVEL_CHECKS) check-revision check-spares,$(check)-demap_top_metal) check-flat-metal
signoff_items = $(foreach level,$(SIGNOFF_LEVELS) $(SIGNOFF_ECO_LEVELS:%=%_eco) $(SIGNOFF_METAL_LEVELS),signoff-$(level)) \
    $(SIGNOFF_OWN_CHECKS)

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
# The verdict line goes on with the level's name and counts.
# $(call signoff_run,level)
define signoff_run
	-@start=$$(date +%s); echo "signoff: signoff run signoff/$(1).toml $(SIGNOFF_RUN_ARGS), log in $(SIGNOFF_LOG_DIR)/signoff-$(1).log"; \
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_ARGS) > $(SIGNOFF_LOG_DIR)/signoff-$(1).log 2>&1; \
	verdict=$$(tail -n 1 $(SIGNOFF_LOG_DIR)/signoff-$(1).log); echo "signoff: $(1) $$verdict"; \
	$(call signoff_record,signoff-$(1),echo "$$verdict" | grep -q -E '^SIGNOFF PASS( |$$)')

endef

# $(call signoff_check,item,make target and settings)
define signoff_check
	-+@$(if $(signoff_dry),$(signoff_make) $(2),start=$$(date +%s); echo "signoff: make $(2)"; \
	$(signoff_make) -j 1 $(2) > $(SIGNOFF_LOG_DIR)/$(1).log 2>&1; status=$$?; \
	$(call signoff_record,$(1),[ $$status -eq 0 ]))

endef

# Items after the layout stages
# They run in four lanes: the frozen design's sign-off runs, the late change's, the metal-only
# change's, and the own checks one after another. At most two tops run at a time. A top's run waits for its slice's, whose report its levels
# check reads. Every item runs whatever the earlier ones gave.
SIGNOFF_LANES ?= 4
signoff_own_targets = \
    $(foreach level,$(SIGNOFF_LEVELS),$(foreach check,$(SIGNOFF_LEVEL_CHECKS),\
        $(check)-$(level)^$(check)@CHECK_LEVEL=$(level))) \
    $(foreach level,$(SIGNOFF_ECO_LEVELS),$(foreach check,$(SIGNOFF_LEVEL_CHECKS),\
        $(check)-$(level)_eco^eco-$(check)@ECO_CHECK_LEVEL=$(level))) \
    slice-check-floorplan^slice-check-floorplan count-cells^count-cells \
    check-flat^check-flat check-flat-eco^eco-check-flat \
    check-revision-demap_top^check-revision@REVISION_NETLIST=build/demap_top/eco/demap_top.v@REVISION_DIR=build/checks/layout_revision \
    check-spares-demap_slice_eco^eco-check-spares \
    $(foreach check,$(SIGNOFF_LEVEL_CHECKS),$(check)-demap_top_metal^metal-$(check)) \
    check-revision-demap_top_metal^metal-check-layout-revision check-spares-demap_top_metal^metal-check-spares \
    check-flat-metal^metal-check-flat
signoff_own_items = $(foreach spec,$(signoff_own_targets),$(firstword $(subst ^, ,$(spec))))
signoff_own_command = $(subst @, ,$(lastword $(subst ^, ,$(filter $(1)^%,$(signoff_own_targets)))))

.PHONY: signoff-items $(signoff_items:%=signoff-item-%)
signoff-items: $(signoff_items:%=signoff-item-%)

$(foreach level,$(SIGNOFF_LEVELS) $(SIGNOFF_ECO_LEVELS:%=%_eco) $(SIGNOFF_METAL_LEVELS),signoff-item-signoff-$(level)): signoff-item-signoff-%:
	$(call signoff_run,$*)
signoff-item-signoff-demap_top: signoff-item-signoff-demap_slice
signoff-item-signoff-demap_top_eco: signoff-item-signoff-demap_slice_eco
# A top's run takes up to 15 GB, and three side by side ran out of memory on a 47 GB
# machine, so the metal-only change's run waits for the late change's top.
signoff-item-signoff-demap_top_metal: signoff-item-signoff-demap_top_eco

$(signoff_own_items:%=signoff-item-%): signoff-item-%:
	$(call signoff_check,$*,$(call signoff_own_command,$*))

# The own checks run in a row, and flat timing reads the top's sign-off extraction.
$(foreach pair,$(join $(wordlist 2,99,$(signoff_own_items)),\
        $(addprefix ^,$(wordlist 1,$(words $(wordlist 2,99,$(signoff_own_items))),$(signoff_own_items)))),\
    $(eval signoff-item-$(firstword $(subst ^, ,$(pair))): signoff-item-$(lastword $(subst ^, ,$(pair)))))
signoff-item-check-flat: signoff-item-signoff-demap_top
signoff-item-check-flat-eco: signoff-item-signoff-demap_top_eco
signoff-item-check-flat-metal: signoff-item-signoff-demap_top_metal

# Each level is rebuilt to GDS first, the late change included, and a stage that fails or
# has no target yet stops the run there. The slice is signed off before the top, and the
# frozen design beside the changed one.
.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_LOG_DIR)
	@mkdir -p $(SIGNOFF_LOG_DIR)
	$(foreach stage,$(SIGNOFF_SLICE_STAGES) $(SIGNOFF_TOP_STAGES) $(SIGNOFF_ECO_STAGES) $(SIGNOFF_METAL_STAGES),$(call signoff_stage,$(stage)))
	@for file in $(SIGNOFF_GDS); do \
	    test -s $$file || { echo "signoff: $$file is missing after the layout stages"; exit 1; }; done
	+@$(signoff_make) -j $(SIGNOFF_LANES) signoff-items
	@echo "signoff: summary"
	@cat $(SIGNOFF_LOG_DIR)/summary.txt
	@failed=0; for item in $(signoff_items); do \
	    grep -q "^$$item  *PASS " $(SIGNOFF_LOG_DIR)/summary.txt || failed=$$(( failed + 1 )); done; \
	echo "signoff: $(words $(signoff_items)) items, $$failed failed"; \
	[ $$failed -eq 0 ]
