# Metal-only change of the top (release 1.1), included by the root Makefile
#
# The changed design is the top on the late-changed slice. The late change's patches in
# eco/ are applied first, then those in eco/metal/, each in the order of their names, to a
# copy of the sources under build/metal/src, whose top is synthesized again. The layout
# change itself is made on the late-changed top's routed database by flow/metal/metal_eco.tcl.

METAL_BUILD ?= build/metal
METAL_SRC = $(METAL_BUILD)/src
METAL_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/metal/*.patch))
METAL_SOURCE_DIRS = rtl tb model tests doc
# Files not yet committed count too, so that the copy matches the working tree.
METAL_SOURCES = $(shell git ls-files --cached --others --exclude-standard $(METAL_SOURCE_DIRS) 2>/dev/null \
    || find $(METAL_SOURCE_DIRS) -type f)
METAL_TOP_BUILD = $(METAL_BUILD)/demap_top
METAL_TOP_RTL = $(patsubst %,$(METAL_SRC)/%,$(TOP_RTL))

.PHONY: metal-src metal-synth-top metal-designs metal-check-revision

# patched copy of the sources
metal-src: $(METAL_SRC)/applied.sha256

$(METAL_BUILD)/src.sha256: FORCE
	$(call stamp,$@,$(METAL_SOURCES) $(METAL_PATCHES),$(METAL_SOURCE_DIRS))

$(METAL_SRC)/applied.sha256: $(METAL_BUILD)/src.sha256
	@rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	@tar cf - $(METAL_SOURCES) | tar xf - -C $(METAL_SRC)
	@for patch in $(METAL_PATCHES); do \
	    echo "metal: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(METAL_SRC) < $$patch || { echo "metal: $$patch does not apply"; exit 1; }; done
	@echo "metal: model cases of the changed design"
	@$(PYTHON) $(METAL_SRC)/model/gen_cases.py > $(METAL_BUILD)/gen_cases.log 2>&1 || { tail -20 $(METAL_BUILD)/gen_cases.log; exit 1; }
	@cp $< $@

# synthesis of the changed top
metal-synth-top: $(METAL_SRC)/applied.sha256
	+@$(MAKE) --no-print-directory synth-top TOP_RTL='$(METAL_TOP_RTL)' \
	    TOP_SYNTH_DIR=$(METAL_TOP_BUILD)/synth TOP_NETLIST=$(METAL_TOP_BUILD)/synth/demap_top.v

# design description of the changed top for sign-off, with the sources of the patched copy
METAL_DESIGN = $(METAL_BUILD)/designs/demap_top.json

metal-designs: $(METAL_DESIGN)

$(METAL_DESIGN): design.json flow/eco/design_copy.py $(METAL_SRC)/applied.sha256
	@mkdir -p $(@D)
	$(PYTHON) flow/eco/design_copy.py --design $< --src $(METAL_SRC) \
	    $(foreach dir,$(METAL_SOURCE_DIRS),--dir $(dir)) --plusarg '+test=model_case +cases=$(METAL_SRC)/tests/cases/' --out $@

# ID of the changed top from its opposite ties
metal-check-revision: metal-synth-top
	+@$(MAKE) --no-print-directory check-revision REVISION_NETLIST=$(METAL_TOP_BUILD)/synth/demap_top.v \
	    REVISION_EXPECT=0x02 REVISION_DIR=$(METAL_BUILD)/checks/revision

# the change on the late-changed top's routed layout
# The top's own layout is unchanged by the late change, so its routed database is the start.
# The slice's views are the late-changed ones.
METAL_START = build/demap_top/eco
METAL_STAGE = $(METAL_TOP_BUILD)/eco
METAL_SLICE_VIEWS = build/eco/demap_slice/views
export METAL_ISLAND ?= regs
# Spare hold cells for the STATUS.SHORT term, by kind (hold2, hold3), where the layout's FF
# hold on that path needs them. The worked netlist in the plan needs none.
export METAL_SHORT_HOLD ?=

metal_eco_files = $(METAL_START)/demap_top.odb $(TOP_SDC) $(PNR_SETTINGS) flow/metal/metal_eco.tcl \
                  flow/top/slice_clocks.tcl flow/top/constraints.tcl flow/common/corners.tcl \
                  flow/common/route.tcl flow/common/corner_report.tcl \
                  $(METAL_SLICE_VIEWS)/demap_slice_SS.lib $(METAL_SLICE_VIEWS)/demap_slice_FF.lib
metal_eco_settings = PNR_SETTINGS TOP_SCAN_ENABLE_CYCLES TOP_FILL_CELLS TOP_ROUTE_THREADS METAL_ISLAND \
                     METAL_SHORT_HOLD

.PHONY: metal-eco metal-finish metal
metal-eco: $(METAL_STAGE)/demap_top.odb

$(METAL_STAGE)/inputs.sha256: FORCE
	$(call content_stamp,$(metal_eco_files),$(metal_eco_settings))

$(METAL_STAGE)/demap_top.odb: $(METAL_STAGE)/inputs.sha256
	@rm -f $@ $(@D)/demap_top.def
	@echo "top metal: log in $(@D)/metal.log"
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) DESIGN=demap_top SDC=$(TOP_SDC) INPUT_DB=$(METAL_START)/demap_top.odb \
	SLICE_LIB=$(METAL_SLICE_VIEWS)/demap_slice_SS.lib SLICE_LIB_FAST=$(METAL_SLICE_VIEWS)/demap_slice_FF.lib \
	PNR_SETTINGS=$(PNR_SETTINGS) \
	  $(PNR) flow/metal/metal_eco.tcl > $(@D)/metal.log 2>&1 || { rm -f $@; tail -30 $(@D)/metal.log; exit 1; }; \
	echo "metal_seconds $$(( $$(date +%s) - start ))" > $(@D)/runtime.txt
	@cat $(@D)/reports/summary.txt

# GDS and picture of the changed top, merged with the late-changed slice
metal-finish: metal-eco
	+@$(MAKE) --no-print-directory top-finish TOP_BUILD=$(METAL_TOP_BUILD) TOP_FINAL_DIR=$(METAL_STAGE) \
	    SLICE_GDS=build/eco/demap_slice/finish/demap_slice.gds TOP_SLICE_VIEWS=$(METAL_SLICE_VIEWS)

metal: metal-synth-top metal-designs metal-finish

# the project's own checks on the changed top
# The same checks as on the late-changed top, given the changed top's netlists and sources.
# Its chains are the frozen top's, since the change moves no scan connection.
metal_check_demap_top = CHECK_LEVEL=demap_top CHECK_DIR=$(METAL_BUILD)/checks/demap_top \
    CHECK_DESIGN=$(METAL_DESIGN) CHECK_BENCH_DESIGN=$(METAL_DESIGN) \
    CHECK_NETLIST=$(METAL_STAGE)/demap_top.v CHECK_SYNTH_NETLIST=$(METAL_TOP_BUILD)/synth/demap_top.v \
    CHECK_BLOCK_NETLISTS=$(ECO_SLICE_STAGE)/demap_slice.v CHECK_SYNTH_BLOCK_NETLISTS=$(ECO_SLICE_BUILD)/synth/demap_slice.v \
    CHECK_BLOCK_CHAINS=demap_slice=$(ECO_SLICE_STAGE)/scan_chains.tsv CHECK_LAYOUT_DIR_demap_slice=$(ECO_SLICE_STAGE) \
    CHECK_LAYOUT_DIR_demap_top=$(METAL_STAGE)
metal_check_flat = FLAT_DIR=$(METAL_BUILD)/flat FLAT_TOP_RUN=build/signoff/demap_top_metal \
    FLAT_BLOCK_RUN=build/signoff/demap_slice_eco

.PHONY: metal-check-scan metal-check-reset metal-check-power metal-check-flat metal-check-layout-revision \
        metal-check-spares metal-checks
metal-check-scan metal-check-reset metal-check-power: metal-%:
	+$(MAKE) --no-print-directory $* $(metal_check_demap_top)

metal-check-flat:
	+$(MAKE) --no-print-directory check-flat $(metal_check_flat)

# ID of the changed layout netlist
metal-check-layout-revision:
	+@$(MAKE) --no-print-directory check-revision REVISION_NETLIST=$(METAL_STAGE)/demap_top.v \
	    REVISION_EXPECT=0x02 REVISION_DIR=$(METAL_BUILD)/checks/layout_revision

# The change keeps every spare by kind, island and clock: a used spare keeps its name, and
# no flop is clocked anew in metal.
metal-check-spares:
	+$(MAKE) --no-print-directory eco-check-spares ECO_SPARES_FROZEN=$(METAL_START)/demap_top \
	    ECO_SPARES_CHANGED=$(METAL_STAGE)/demap_top ECO_SPARES_DIR=$(METAL_BUILD)/checks/spares

metal-checks: metal-check-scan metal-check-reset metal-check-power metal-check-layout-revision metal-check-spares
