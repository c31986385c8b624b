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
SLICE_CELL_GDS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
SLICE_VIEW_CORNERS ?= SS TT FF
# stage folder whose routed layout the GDS, the picture and the views are made from
SLICE_FINAL_DIR ?= $(SLICE_BUILD)/route

.PHONY: slice-floorplan slice-pdn slice-place slice-picture slice-check-floorplan slice-check-floorplan-fail slice-layout \
        slice-cts slice-route slice-gds slice-route-picture slice-views slice-finish
slice-floorplan: $(SLICE_BUILD)/floorplan/demap_slice.odb
slice-pdn: $(SLICE_BUILD)/pdn/demap_slice.odb
slice-place: $(SLICE_BUILD)/place/demap_slice.odb
slice-picture: $(SLICE_BUILD)/place/demap_slice.png
slice-layout: slice-place slice-picture slice-check-floorplan
slice-cts: $(SLICE_BUILD)/cts/demap_slice.odb
slice-route: $(SLICE_BUILD)/route/demap_slice.odb
slice-gds: $(SLICE_BUILD)/finish/demap_slice.gds
slice-route-picture: $(SLICE_BUILD)/finish/demap_slice.png
slice-views: $(SLICE_BUILD)/views/demap_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_BUILD)/views/demap_slice_$(corner).lib)
slice-finish: slice-gds slice-route-picture slice-views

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
                    flow/common/platform.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl \
                    flow/common/report.tcl flow/common/path_summary.py
slice_place_settings = PLACE_DENSITY SCAN_MAX_LENGTH SPARE_ISLANDS \
                       $(foreach island,$(SPARE_ISLANDS),SPARE_CELLS_$(island) SPARE_CLOCK_$(island) SPARE_UNITS_$(island) SPARE_SHIFT_$(island))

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

# The floorplan check on two broken copies of the placed DEF: the first SRAM in the other
# orientation, and one scan flop swapped for a flop without scan.
SLICE_FLOORPLAN_BAD ?= $(SLICE_BUILD)/bad/floorplan
comma := ,

# $(call floorplan_expect,copy,message pattern,fault)
define floorplan_expect
	@$(PYTHON) flow/check_floorplan.py --settings flow/slice/config.mk \
	  --floorplan $(SLICE_BUILD)/floorplan/demap_slice.def --placed $(SLICE_FLOORPLAN_BAD)/$(1).def \
	  $(foreach lef,$(SLICE_LEFS),--lef $(lef)) > $(SLICE_FLOORPLAN_BAD)/$(1).log 2>&1; status=$$?; \
	grep -m 1 -e '$(2)' $(SLICE_FLOORPLAN_BAD)/$(1).log || tail -n 3 $(SLICE_FLOORPLAN_BAD)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "slice-check-floorplan-fail: the check passed $(3)"; exit 1; fi; \
	if ! grep -q -e '$(2)' $(SLICE_FLOORPLAN_BAD)/$(1).log; then \
	    echo "slice-check-floorplan-fail: the check failed on $(3), but for another reason"; exit 1; fi
endef

slice-check-floorplan-fail: $(SLICE_BUILD)/place/demap_slice.odb
	@rm -rf $(SLICE_FLOORPLAN_BAD)
	@mkdir -p $(SLICE_FLOORPLAN_BAD)
	@sed -E '0,/( fakeram_256x64 \+ FIXED \( [0-9]+ [0-9]+ \) )FN ;/s//\1N ;/' \
	  $(SLICE_BUILD)/place/demap_slice.def > $(SLICE_FLOORPLAN_BAD)/sram_turned.def
	$(call floorplan_expect,sram_turned,is N$(comma) the floorplan wants FN,an SRAM in the other orientation)
	@sed -E '0,/ SDFHx1_ASAP7_75t_L \+ PLACED/s// DFFHQNx1_ASAP7_75t_L + PLACED/' \
	  $(SLICE_BUILD)/place/demap_slice.def > $(SLICE_FLOORPLAN_BAD)/plain_flop.def
	$(call floorplan_expect,plain_flop,1 flops without scan,a flop without scan)
	@echo "slice-check-floorplan-fail: the floorplan check failed on both broken copies, as it must"

# clock tree, with setup and hold repair at the slow and the fast corner
slice_cts_files = $(SLICE_BUILD)/place/inputs.sha256 $(SLICE_SDC) flow/slice/cts.tcl \
                  flow/common/corners.tcl flow/common/clock_tree.tcl flow/common/corner_report.tcl
slice_cts_settings = CTS_WIRE_LAYER CTS_BUFFER_SIZES CTS_ROOT_SIZE CTS_CLUSTER_SIZE \
                     CTS_CLUSTER_DIAMETER CTS_MAX_SKEW SETUP_MARGIN HOLD_MARGIN HOLD_CELLS

$(SLICE_BUILD)/cts/inputs.sha256: $(SLICE_BUILD)/place/inputs.sha256 FORCE
	$(call content_stamp,$(slice_cts_files),$(slice_cts_settings))

$(SLICE_BUILD)/cts/demap_slice.odb: $(SLICE_BUILD)/cts/inputs.sha256 $(SLICE_BUILD)/place/demap_slice.odb
	$(call run_stage,cts,$(SLICE_BUILD)/place/demap_slice.odb)
	@cat $(@D)/reports/summary.txt

# routing, fill and extraction
slice_route_files = $(SLICE_BUILD)/cts/inputs.sha256 $(SLICE_SDC) flow/slice/route.tcl \
                    flow/common/corners.tcl flow/common/clock_tree.tcl flow/common/route.tcl \
                    flow/common/corner_report.tcl
slice_route_settings = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTING_ADJUSTMENT \
                       CTS_WIRE_LAYER SETUP_MARGIN HOLD_MARGIN HOLD_CELLS FILL_CELLS

$(SLICE_BUILD)/route/inputs.sha256: $(SLICE_BUILD)/cts/inputs.sha256 FORCE
	$(call content_stamp,$(slice_route_files),$(slice_route_settings))

$(SLICE_BUILD)/route/demap_slice.odb: $(SLICE_BUILD)/route/inputs.sha256 $(SLICE_BUILD)/cts/demap_slice.odb
	$(call run_stage,route,$(SLICE_BUILD)/cts/demap_slice.odb)
	@cat $(@D)/reports/summary.txt

# GDS with the kit's cells as instances, and the SRAM as an empty cell since the kit has no layout for it
slice_gds_files = $(SLICE_FINAL_DIR)/inputs.sha256 flow/common/stream_gds.py \
                  $(PLATFORM_DIR)/KLayout/asap7.lyt $(SLICE_LEFS) $(SLICE_CELL_GDS)

$(SLICE_BUILD)/finish/inputs.sha256: $(SLICE_FINAL_DIR)/inputs.sha256 FORCE
	$(call content_stamp,$(slice_gds_files),PLATFORM_DIR)

$(SLICE_BUILD)/finish/demap_slice.gds: $(SLICE_BUILD)/finish/inputs.sha256 $(SLICE_FINAL_DIR)/demap_slice.odb
	@rm -f $@
	@start=$$(date +%s); \
	$(PYTHON) flow/common/stream_gds.py --def $(SLICE_FINAL_DIR)/demap_slice.def --top demap_slice \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(SLICE_LEFS),--lef $(lef)) \
	  $(foreach gds,$(SLICE_CELL_GDS),--gds $(gds)) --allow-empty 'fakeram_256x64' --out $@ \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }; \
	echo "gds_seconds $$(( $$(date +%s) - start ))" > $(@D)/runtime.txt
	@test -s $@

$(SLICE_BUILD)/finish/demap_slice.png: $(SLICE_FINAL_DIR)/demap_slice.odb
	$(if $(LAYOUT_VIEWER),,$(error LAYOUT_VIEWER is not set: the tools include gives the picture command))
	@mkdir -p $(@D)
	PICTURE_DEF=$(SLICE_FINAL_DIR)/demap_slice.def PICTURE_PNG=$@ PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) flow/common/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $@

# views for the top
# Each corner's timing model is written in a session of its own, and the LEF with the slow one.
slice_views_files = $(SLICE_FINAL_DIR)/inputs.sha256 $(SLICE_SDC) flow/slice/finish.tcl flow/common/corners.tcl

$(SLICE_BUILD)/views/inputs.sha256: $(SLICE_FINAL_DIR)/inputs.sha256 FORCE
	$(call content_stamp,$(slice_views_files),PLATFORM_DIR)

$(SLICE_BUILD)/views/demap_slice_%.lib: $(SLICE_BUILD)/views/inputs.sha256 $(SLICE_FINAL_DIR)/demap_slice.odb
	$(if $(PNR),,$(error PNR is not set: the tools include gives the place-and-route command))
	@rm -f $@ $(if $(filter SS,$*),$(@D)/demap_slice.lef)
	@echo "slice view $*: log in $(@D)/finish_$*.log"
	@STAGE_DIR=$(@D) DESIGN=demap_slice CORNER=$* SDC=$(SLICE_SDC) INPUT_DB=$(SLICE_FINAL_DIR)/demap_slice.odb \
	SPEF=$(SLICE_FINAL_DIR)/demap_slice.spef LEF_OUT=$(if $(filter SS,$*),$(@D)/demap_slice.lef) \
	  $(PNR) flow/slice/finish.tcl > $(@D)/finish_$*.log 2>&1 || { tail -30 $(@D)/finish_$*.log; exit 1; }
	@test -s $@

$(SLICE_BUILD)/views/demap_slice.lef: $(SLICE_BUILD)/views/demap_slice_SS.lib
	@test -s $@

# The views against the routed layout and netlist: pins, supply pins, obstructions and arcs
slice_view_libs = $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_BUILD)/views/demap_slice_$(corner).lib)

.PHONY: slice-views-check
slice-views-check: $(SLICE_BUILD)/views/check.txt

$(SLICE_BUILD)/views/check.txt: $(slice_view_libs) $(SLICE_BUILD)/views/demap_slice.lef flow/common/check_views.py
	$(PYTHON) flow/common/check_views.py --design demap_slice --def $(SLICE_FINAL_DIR)/demap_slice.def \
	  --netlist $(SLICE_FINAL_DIR)/demap_slice.v --lef $(SLICE_BUILD)/views/demap_slice.lef \
	  $(foreach lib,$(slice_view_libs),--liberty $(lib)) --clock clk --supply-layer M6 --out $@

.DEFAULT_GOAL := $(flow_default_goal)
