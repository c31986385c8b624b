# Late change of the slice, as an ECO on the signed-off layout, included by the root Makefile
#
# The frozen sources stay as they are. The patches in eco/ are applied, in the order of
# their names, to a copy of the sources under build/eco/src, whose model cases are
# generated again and whose RTL is synthesized again.
# The change is then made on the routed slice database, and the top is closed again on
# the changed slice.

ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCE_DIRS = rtl tb model tests doc
ECO_SOURCES = $(shell git ls-files $(ECO_SOURCE_DIRS) 2>/dev/null || find $(ECO_SOURCE_DIRS) -type f)
ECO_SLICE_BUILD = $(ECO_BUILD)/demap_slice
# the signed-off slice, whatever SLICE_BUILD a sub-make is given
ECO_FROZEN_SLICE = build/demap_slice
ECO_SLICE_RTL = $(patsubst %,$(ECO_SRC)/%,$(SLICE_RTL))

.PHONY: eco-src eco-synth-slice

# patched copy of the sources
eco-src: $(ECO_SRC)/applied.sha256

$(ECO_BUILD)/src.sha256: FORCE
	$(call stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_SOURCE_DIRS))

$(ECO_SRC)/applied.sha256: $(ECO_BUILD)/src.sha256
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; done
	@echo "eco: model cases of the changed design"
	@$(PYTHON) $(ECO_SRC)/model/gen_cases.py > $(ECO_BUILD)/gen_cases.log 2>&1 || { tail -20 $(ECO_BUILD)/gen_cases.log; exit 1; }
	@cp $< $@

# synthesis of the changed slice
eco-synth-slice: $(ECO_SRC)/applied.sha256
	+@$(MAKE) --no-print-directory synth-slice SLICE_RTL='$(ECO_SLICE_RTL)' \
	    SLICE_SYNTH_DIR=$(ECO_SLICE_BUILD)/synth SLICE_NETLIST=$(ECO_SLICE_BUILD)/synth/demap_slice.v

# fan-in cones of the changed registers
# The change rewrites the next state of the error state alone. The arming register and the
# restart request's port register have no load in the changed RTL and are removed, as is
# every register of the frozen netlist that the changed one lacks. Spare cells stay.
ECO_REGISTERS = u_datapath.u_carry.error_state$$_SDFF_PP0_
ECO_FROZEN_NETLIST = $(ECO_FROZEN_SLICE)/synth/demap_slice.v
ECO_SLICE_STAGE ?= $(ECO_SLICE_BUILD)/eco

# The routed database that the change starts from. A trial may point these at a copy, with
# ECO_SLICE_STAGE at a folder of its own.
ECO_START_DB ?= $(ECO_FROZEN_SLICE)/route/demap_slice.odb
ECO_START_SPEF ?= $(ECO_FROZEN_SLICE)/route/demap_slice.spef
ECO_START_CHAINS ?= $(ECO_FROZEN_SLICE)/place/scan_chains.tsv

.PHONY: eco-slice eco-slice-finish
eco-slice: $(ECO_SLICE_STAGE)/demap_slice.odb

$(ECO_SLICE_STAGE)/cones.tcl: eco-synth-slice flow/eco/extract_cones.py $(ECO_FROZEN_NETLIST)
	@mkdir -p $(@D)
	$(PYTHON) flow/eco/extract_cones.py --netlist $(ECO_SLICE_BUILD)/synth/demap_slice.v \
	    --frozen-netlist $(ECO_FROZEN_NETLIST) \
	    $(foreach lef,$(SLICE_LEFS),--lef $(lef)) $(foreach register,$(ECO_REGISTERS),--register '$(register)') \
	    --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the change on the routed slice
# Besides its database, the stage writes its edits (edits.tsv), and from them the [frozen]
# exceptions that the change's sign-off configuration includes (frozen_except.toml).
eco_slice_files = $(ECO_FROZEN_SLICE)/route/inputs.sha256 $(ECO_SLICE_STAGE)/cones.tcl $(SLICE_SDC) \
                  flow/eco/slice_eco.tcl flow/eco/frozen_except.py flow/common/corners.tcl \
                  flow/common/clock_tree.tcl flow/common/route.tcl flow/common/corner_report.tcl
eco_slice_settings = CTS_WIRE_LAYER SETUP_MARGIN ECO_HOLD_MARGIN HOLD_CELLS FILL_CELLS \
                     ECO_START_DB ECO_START_SPEF ECO_START_CHAINS
# in ps, just under zero so that hold repair fixes what the change breaks and pads nothing else
export ECO_HOLD_MARGIN = -0.01

$(ECO_SLICE_STAGE)/inputs.sha256: $(ECO_SLICE_STAGE)/cones.tcl FORCE
	$(call content_stamp,$(eco_slice_files),$(eco_slice_settings))

$(ECO_SLICE_STAGE)/demap_slice.odb: $(ECO_SLICE_STAGE)/inputs.sha256 $(ECO_START_DB)
	@rm -f $@ $(@D)/demap_slice.def $(@D)/edits.tsv $(@D)/frozen_except.toml
	@echo "slice eco: log in $(@D)/eco.log"
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) DESIGN=demap_slice SDC=$(SLICE_SDC) INPUT_DB=$(ECO_START_DB) \
	INPUT_SPEF=$(ECO_START_SPEF) INPUT_CHAINS=$(ECO_START_CHAINS) \
	ECO_CONES=$(@D)/cones.tcl \
	  $(PNR) flow/eco/slice_eco.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; rm -f $@; exit 1; }; \
	echo "eco_seconds $$(( $$(date +%s) - start ))" > $(@D)/runtime.txt
	$(PYTHON) flow/eco/frozen_except.py --edits $(@D)/edits.tsv --out $(@D)/frozen_except.toml || { rm -f $@; exit 1; }
	@cat $(@D)/reports/summary.txt

# GDS, picture and views of the changed slice, by the frozen flow's own rules
eco-slice-finish: eco-slice
	+@$(MAKE) --no-print-directory slice-finish SLICE_BUILD=$(ECO_SLICE_BUILD) SLICE_FINAL_DIR=$(ECO_SLICE_STAGE)

# design descriptions of the changed levels for sign-off: the frozen ones, with the
# sources taken from the patched copy
ECO_DESIGNS = $(ECO_BUILD)/designs/demap_slice.json $(ECO_BUILD)/designs/demap_top.json

.PHONY: eco-designs
eco-designs: $(ECO_DESIGNS)

# The bench runs from the project's root, so the run that replays the model's cases is
# pointed to the copy's cases.
eco_design_copy = $(PYTHON) flow/eco/design_copy.py --design $< --src $(ECO_SRC) \
    $(foreach dir,$(ECO_SOURCE_DIRS),--dir $(dir)) --plusarg '+test=model_case +cases=$(ECO_SRC)/tests/cases/' --out $@

$(ECO_BUILD)/designs/demap_slice.json: designs/demap_slice.json flow/eco/design_copy.py $(ECO_SRC)/applied.sha256
	@mkdir -p $(@D)
	$(eco_design_copy)

$(ECO_BUILD)/designs/demap_top.json: design.json flow/eco/design_copy.py $(ECO_SRC)/applied.sha256
	@mkdir -p $(@D)
	$(eco_design_copy)

# the top on the changed slice
# The top's own layout is the signed-off one: the change keeps the slice's pins and
# abstract, and the top is timed again on the changed slice's views by sign-off. Its GDS
# is merged again with the changed slice's.
ECO_TOP_BUILD = $(ECO_BUILD)/demap_top
ECO_FROZEN_TOP = build/demap_top

.PHONY: eco-top-finish eco
eco-top-finish: eco-slice-finish
	+@$(MAKE) --no-print-directory top-finish TOP_BUILD=$(ECO_TOP_BUILD) TOP_FINAL_DIR=$(ECO_FROZEN_TOP)/eco \
	    SLICE_GDS=$(ECO_SLICE_BUILD)/finish/demap_slice.gds TOP_SLICE_VIEWS=$(ECO_SLICE_BUILD)/views

# views for the chip of the top on the changed slice, and the checks of both levels' views
.PHONY: eco-slice-views-check eco-top-views
eco-slice-views-check: eco-slice-finish
	+@$(MAKE) --no-print-directory slice-views-check SLICE_BUILD=$(ECO_SLICE_BUILD) SLICE_FINAL_DIR=$(ECO_SLICE_STAGE)

eco-top-views: eco-slice-finish
	+@$(MAKE) --no-print-directory top-views TOP_BUILD=$(ECO_TOP_BUILD) TOP_FINAL_DIR=$(ECO_FROZEN_TOP)/eco \
	    TOP_SLICE_VIEWS=$(ECO_SLICE_BUILD)/views

eco: eco-top-finish eco-designs

# the project's own checks on the changed design
# The same checks as on the frozen design, given the changed slice's netlists, chains and
# layout, and the patched sources' descriptions.
eco_check_common = CHECK_BENCH_DESIGN=$(ECO_BUILD)/designs/demap_top.json CHECK_LAYOUT_DIR_demap_slice=$(ECO_SLICE_STAGE)
eco_check_demap_slice = CHECK_LEVEL=demap_slice CHECK_DIR=$(ECO_BUILD)/checks/demap_slice \
    CHECK_DESIGN=$(ECO_BUILD)/designs/demap_slice.json CHECK_NETLIST=$(ECO_SLICE_STAGE)/demap_slice.v \
    CHECK_SYNTH_NETLIST=$(ECO_SLICE_BUILD)/synth/demap_slice.v CHECK_CHAINS=$(ECO_SLICE_STAGE)/scan_chains.tsv \
    $(eco_check_common)
eco_check_demap_top = CHECK_LEVEL=demap_top CHECK_DIR=$(ECO_BUILD)/checks/demap_top \
    CHECK_DESIGN=$(ECO_BUILD)/designs/demap_top.json CHECK_BLOCK_NETLISTS=$(ECO_SLICE_STAGE)/demap_slice.v \
    CHECK_SYNTH_BLOCK_NETLISTS=$(ECO_SLICE_BUILD)/synth/demap_slice.v \
    CHECK_BLOCK_CHAINS=demap_slice=$(ECO_SLICE_STAGE)/scan_chains.tsv $(eco_check_common)
eco_check_flat = FLAT_DIR=$(ECO_BUILD)/flat FLAT_TOP_RUN=build/signoff/demap_top_eco \
    FLAT_BLOCK_RUN=build/signoff/demap_slice_eco

# $(call eco_check,check,level)
eco_check = +$(MAKE) --no-print-directory $(1) $(eco_check_$(2))

.PHONY: eco-check-scan eco-check-reset eco-check-power eco-check-flat eco-checks
eco-check-scan eco-check-reset eco-check-power: eco-%:
	$(call eco_check,$*,$(or $(ECO_CHECK_LEVEL),$(CHECK_LEVEL)))

eco-check-flat:
	+$(MAKE) --no-print-directory check-flat $(eco_check_flat)

eco-checks:
	$(foreach level,demap_slice demap_top,$(foreach check,check-scan check-reset check-power,\
	    $(call eco_check,$(check),$(level))$(newline)))
	+$(MAKE) --no-print-directory check-flat $(eco_check_flat)

define newline


endef

# Spare census
# The changed slice must hold the frozen slice's spares, island by island and kind by kind,
# and each spare flop on its clock net. A layout without spares fails.
ECO_SPARES_DIR ?= $(ECO_BUILD)/spares
ECO_SPARES_FROZEN ?= $(ECO_FROZEN_SLICE)/route/demap_slice
ECO_SPARES_CHANGED ?= $(ECO_SLICE_STAGE)/demap_slice

.PHONY: eco-check-spares eco-check-spares-fail
eco-check-spares:
	$(call check_inputs,$@,$(ECO_SPARES_FROZEN).def $(ECO_SPARES_FROZEN).v $(ECO_SPARES_CHANGED).def $(ECO_SPARES_CHANGED).v)
	@mkdir -p $(ECO_SPARES_DIR)
	$(PYTHON) checks/spare_census.py compare $(ECO_SPARES_FROZEN).def $(ECO_SPARES_CHANGED).def \
	    --frozen-netlist $(ECO_SPARES_FROZEN).v --changed-netlist $(ECO_SPARES_CHANGED).v --out $(ECO_SPARES_DIR)/census.tsv

# Broken copies of the changed DEF, each of which must fail with its own message: one spare
# flop taken out, one NAND2 spare renamed as a NOR2, a spare flop's clock pin on a net of its
# own, an island's tie-low cell taken out, and every spare taken out. Where the layouts hold no spares yet, both DEFs first get
# the same small island of them, and the census must pass on that pair.
eco_spares_bad = $(ECO_SPARES_DIR)/bad

# $(call eco_spares_expect,copy,message pattern,fault)
define eco_spares_expect
	@$(PYTHON) checks/spare_census.py compare $(eco_spares_bad)/frozen.def $(eco_spares_bad)/$(1).def \
	    > $(eco_spares_bad)/$(1).log 2>&1; status=$$?; \
	grep -m 1 -e '$(2)' $(eco_spares_bad)/$(1).log || tail -n 3 $(eco_spares_bad)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "eco-check-spares-fail: the census passed $(3)"; exit 1; fi; \
	if ! grep -q -e '$(2)' $(eco_spares_bad)/$(1).log; then \
	    echo "eco-check-spares-fail: the census failed on $(3), but for another reason"; exit 1; fi
endef

eco-check-spares-fail:
	$(call check_inputs,$@,$(ECO_SPARES_FROZEN).def $(ECO_SPARES_CHANGED).def)
	@rm -rf $(eco_spares_bad)
	@mkdir -p $(eco_spares_bad)
	@for side in frozen changed; do \
	    source=$$([ $$side = frozen ] && echo $(ECO_SPARES_FROZEN).def || echo $(ECO_SPARES_CHANGED).def); \
	    if grep -q -E '^\s*-\s+spare_' $$source; then cp $$source $(eco_spares_bad)/$$side.def; \
	    else echo "eco-check-spares-fail: $$source holds no spares, so a trial island is added"; \
	        $(PYTHON) checks/break_copy.py add-spares $$source $(eco_spares_bad)/$$side.def || exit 1; fi; done
	@$(PYTHON) checks/spare_census.py compare $(eco_spares_bad)/frozen.def $(eco_spares_bad)/changed.def \
	    > $(eco_spares_bad)/control.log 2>&1 || { cat $(eco_spares_bad)/control.log; \
	    echo "eco-check-spares-fail: the census fails on the unbroken pair, so the broken copies prove nothing"; exit 1; }
	@for mode in drop-spare-flop change-spare-kind move-spare-clock drop-spare-tie drop-spares swap-spare-master; do \
	    $(PYTHON) checks/break_copy.py $$mode $(eco_spares_bad)/changed.def $(eco_spares_bad)/$$mode.def || exit 1; done
	$(call eco_spares_expect,drop-spare-flop,kind flop: [0-9]* in the frozen layout,a changed DEF with one spare flop taken out)
	$(call eco_spares_expect,change-spare-kind,kind nand2: [0-9]* in the frozen layout$(comma) [0-9]* in the changed one,a changed DEF with a NAND2 spare renamed as a NOR2)
	$(call eco_spares_expect,move-spare-clock,spare flop .* was clocked by .* and is by,a changed DEF with a spare flop on another clock net)
	$(call eco_spares_expect,drop-spare-tie,changed: island .* has no spare_.*_tielo_0,a changed DEF without an island's tie-low cell)
	$(call eco_spares_expect,drop-spares,changed: .* holds no spare cells,a changed DEF with no spares)
	$(call eco_spares_expect,swap-spare-master,spare .*_nand2_[0-9]* is of kind nand2 but is a NOR2,a changed DEF with a NAND2 spare's cell swapped for a NOR2)
	@echo "eco-check-spares-fail: the census failed on all six broken copies, as it must"
