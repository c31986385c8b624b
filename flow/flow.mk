# Slice layout stages, included by the root Makefile
#
# The tools include gives the commands: PNR runs a Tcl script in the place-and-route tool
# and exits, LAYOUT_VIEWER does the same in the open tool that draws pictures.

# keeps the including Makefile's default goal
flow_default_goal := $(.DEFAULT_GOAL)

include flow/slice/config.mk

SLICE_BUILD ?= build/demap_slice
SLICE_NETLIST ?= $(SLICE_BUILD)/synth/demap_slice.v
SLICE_SDC ?= constraints/demap_slice.func.sdc
THREADS ?= 4
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR THREADS

SLICE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.PHONY: slice-floorplan slice-pdn slice-place slice-picture slice-check-floorplan slice-layout
slice-floorplan: $(SLICE_BUILD)/floorplan/demap_slice.odb
slice-pdn: $(SLICE_BUILD)/pdn/demap_slice.odb
slice-place: $(SLICE_BUILD)/place/demap_slice.odb
slice-picture: $(SLICE_BUILD)/place/demap_slice.png
slice-layout: slice-place slice-picture slice-check-floorplan

# stamps
# A stage reruns when the hash of its inputs and settings changes. The stamp file is
# rewritten only then, so new file dates alone (a fresh checkout) redo nothing.
define content_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done
	@{ $(foreach name,$(2),echo '$(name)=$($(name))';) sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	$(if $(PNR),,$(error PNR is not set: the tools include gives the place-and-route command))
	@rm -f $(@D)/demap_slice.odb $(@D)/demap_slice.def
	@echo "slice $(1): log in $(@D)/$(1).log"
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) DESIGN=demap_slice NETLIST=$(SLICE_NETLIST) SDC=$(SLICE_SDC) INPUT_DB=$(2) \
	  $(PNR) flow/slice/$(1).tcl > $(@D)/$(1).log 2>&1 || { tail -30 $(@D)/$(1).log; exit 1; }; \
	echo "$(1)_seconds $$(( $$(date +%s) - start ))" > $(@D)/runtime.txt
endef

.PHONY: FORCE
FORCE:

# floorplan
slice_floorplan_files = $(SLICE_NETLIST) $(SLICE_SDC) flow/slice/floorplan.tcl \
                        flow/common/platform.tcl flow/common/scan_insert.tcl
slice_floorplan_settings = PNR PLATFORM_DIR CORE_UTILIZATION SRAM_HALO SRAM_CHANNEL CORE_MARGIN \
                           CLOCK_PIN_GAP TAP_DISTANCE IO_PLACER_H IO_PLACER_V \
                           MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER

$(SLICE_BUILD)/floorplan/inputs.sha256: $(SLICE_NETLIST) FORCE
	$(call content_stamp,$(slice_floorplan_files),$(slice_floorplan_settings))

$(SLICE_BUILD)/floorplan/demap_slice.odb: $(SLICE_BUILD)/floorplan/inputs.sha256
	$(call run_stage,floorplan,)

# power grid
slice_pdn_files = $(SLICE_BUILD)/floorplan/inputs.sha256 flow/slice/pdn.tcl flow/common/platform.tcl
slice_pdn_settings = SRAM_HALO

$(SLICE_BUILD)/pdn/inputs.sha256: $(SLICE_BUILD)/floorplan/inputs.sha256 FORCE
	$(call content_stamp,$(slice_pdn_files),$(slice_pdn_settings))

$(SLICE_BUILD)/pdn/demap_slice.odb: $(SLICE_BUILD)/pdn/inputs.sha256 $(SLICE_BUILD)/floorplan/demap_slice.odb
	$(call run_stage,pdn,$(SLICE_BUILD)/floorplan/demap_slice.odb)

# placement
slice_place_files = $(SLICE_BUILD)/pdn/inputs.sha256 $(SLICE_SDC) flow/slice/place.tcl \
                    flow/common/platform.tcl flow/common/scan_insert.tcl flow/common/report.tcl \
                    flow/common/path_summary.py
slice_place_settings = PLACE_DENSITY SCAN_MAX_LENGTH

$(SLICE_BUILD)/place/inputs.sha256: $(SLICE_BUILD)/pdn/inputs.sha256 FORCE
	$(call content_stamp,$(slice_place_files),$(slice_place_settings))

$(SLICE_BUILD)/place/demap_slice.odb: $(SLICE_BUILD)/place/inputs.sha256 $(SLICE_BUILD)/pdn/demap_slice.odb
	$(call run_stage,place,$(SLICE_BUILD)/pdn/demap_slice.odb)
	$(PYTHON) flow/common/path_summary.py $(@D)/reports/setup_paths.json --out $(@D)/reports/setup_paths.tsv
	@cat $(@D)/reports/summary.txt

# picture
$(SLICE_BUILD)/place/demap_slice.png: $(SLICE_BUILD)/place/demap_slice.odb
	$(if $(LAYOUT_VIEWER),,$(error LAYOUT_VIEWER is not set: the tools include gives the picture command))
	PICTURE_DEF=$(@D)/demap_slice.def PICTURE_PNG=$@ PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) flow/common/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $@

# floorplan and scan check
slice-check-floorplan: $(SLICE_BUILD)/place/demap_slice.odb
	$(PYTHON) flow/check_floorplan.py --settings flow/slice/config.mk \
	  --floorplan $(SLICE_BUILD)/floorplan/demap_slice.def \
	  --placed $(SLICE_BUILD)/place/demap_slice.def \
	  $(foreach lef,$(SLICE_LEFS),--lef $(lef))

.DEFAULT_GOAL := $(flow_default_goal)
