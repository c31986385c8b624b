# Top layout stages, included by the root Makefile after the tools include

# keeps the including Makefile's default goal
top_default_goal := $(.DEFAULT_GOAL)

include flow/top/config.mk

TOP_BUILD ?= build/demap_top
TOP_NETLIST ?= build/demap_top/synth/demap_top.v
TOP_SDC ?= constraints/demap_top.func.sdc
SLICE_SDC ?= constraints/demap_slice.func.sdc
THREADS ?= 4
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR THREADS

# The slice's views from its routed layout, written by the slice's flow
TOP_SLICE_VIEWS ?= $(SLICE_BUILD)/views
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/demap_slice.lef
TOP_SLICE_LIB ?= $(TOP_SLICE_VIEWS)/demap_slice_SS.lib
TOP_SLICE_LIB_FAST ?= $(TOP_SLICE_VIEWS)/demap_slice_FF.lib
SLICE_GDS ?= build/demap_slice/finish/demap_slice.gds
# stage folder whose routed layout the GDS and the picture are made from
TOP_FINAL_DIR ?= $(TOP_BUILD)/eco
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
           $(TOP_SLICE_LEF)
TOP_CELL_GDS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

.PHONY: top-floorplan top-pdn top-place top-picture top-layout FORCE \
        top-cts top-route top-eco top-gds top-route-picture top-finish
top-floorplan: $(TOP_BUILD)/floorplan/demap_top.odb
top-pdn: $(TOP_BUILD)/pdn/demap_top.odb
top-place: $(TOP_BUILD)/place/demap_top.odb
top-picture: $(TOP_BUILD)/place/demap_top.png
top-layout: top-place top-picture
top-cts: $(TOP_BUILD)/cts/demap_top.odb
top-route: $(TOP_BUILD)/route/demap_top.odb
top-eco: $(TOP_BUILD)/eco/demap_top.odb
top-gds: $(TOP_BUILD)/finish/demap_top.gds
top-route-picture: $(TOP_BUILD)/finish/demap_top.png
top-finish: top-gds top-route-picture

FORCE:

# stamps
# A stage reruns when the hash of its inputs and settings changes. The stamp file is
# rewritten only then, so new file dates alone (a fresh checkout) redo nothing.
define top_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done
	@{ $(foreach name,$(2),echo '$(name)=$($(name))';) sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define top_stage
	$(if $(PNR),,$(error PNR is not set: the tools include gives the place-and-route command))
	@rm -f $(@D)/demap_top.odb $(@D)/demap_top.def
	@echo "top $(1): log in $(@D)/$(1).log"
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) DESIGN=demap_top NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) INPUT_DB=$(2) \
	SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST) \
	PNR_SETTINGS=$(PNR_SETTINGS) $(3) \
	  $(PNR) flow/top/$(1).tcl > $(@D)/$(1).log 2>&1 || { tail -30 $(@D)/$(1).log; exit 1; }; \
	echo "$(1)_seconds $$(( $$(date +%s) - start ))" > $(@D)/runtime.txt
endef

# floorplan
top_floorplan_files = $(TOP_NETLIST) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) flow/top/floorplan.tcl \
                      flow/common/platform.tcl flow/common/scan_insert.tcl $(TOP_PIN_TABLE)
top_floorplan_settings = TOP_PIN_TABLE PLATFORM_DIR TOP_ASPECT TOP_CORE_MARGIN TOP_SLICE_CHANNEL TOP_CHANNEL_LIMIT \
                         TOP_SLICE_HALO_Y TOP_SOUTH_STRIP TOP_TAP_DISTANCE TOP_CORRIDOR_TRACKS_PER_UM \
                         TOP_WEST_UNITS TOP_EAST_UNITS TOP_IO_H TOP_IO_V TOP_PIN_SPARE_PCT \
                         TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLK_ROUTING_LAYER

$(TOP_BUILD)/floorplan/inputs.sha256: $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) FORCE
	$(call top_stamp,$(top_floorplan_files),$(top_floorplan_settings))

$(TOP_BUILD)/floorplan/demap_top.odb: $(TOP_BUILD)/floorplan/inputs.sha256
	$(call top_stage,floorplan,)

# power grid
top_pdn_files = $(TOP_BUILD)/floorplan/inputs.sha256 flow/top/pdn.tcl flow/common/platform.tcl
top_pdn_settings = TOP_STRAP_PITCH TOP_M5_PITCH TOP_M6_PITCH TOP_MESH_WIDTH TOP_MESH_PITCH TOP_BUMP_PITCH TOP_BUMP_SIZE TOP_PIN_EDGE_GAP

$(TOP_BUILD)/pdn/inputs.sha256: $(TOP_BUILD)/floorplan/inputs.sha256 FORCE
	$(call top_stamp,$(top_pdn_files),$(top_pdn_settings))

# The sign-off configuration reads a committed copy of the bump list, which must match the grid
# below its first line, a note that it is generated.
TOP_BUMPS ?= signoff/demap_top.bumps.toml

$(TOP_BUILD)/pdn/demap_top.odb: $(TOP_BUILD)/pdn/inputs.sha256 $(TOP_BUILD)/floorplan/demap_top.odb
	$(call top_stage,pdn,$(TOP_BUILD)/floorplan/demap_top.odb)
	@tail -n +2 $(TOP_BUMPS) | cmp -s $(@D)/power_sources.toml - || { rm -f $@; \
	    echo "top pdn: $(@D)/power_sources.toml differs from $(TOP_BUMPS); copy it there and commit it"; exit 1; }

# placement
top_place_files = $(TOP_BUILD)/pdn/inputs.sha256 $(TOP_SDC) $(TOP_SLICE_LIB) flow/top/place.tcl \
                  flow/top/scan_chains.tcl flow/common/platform.tcl flow/common/scan_stitch.tcl \
                  flow/common/spares.tcl flow/common/report.tcl flow/common/path_summary.py $(TOP_SCAN_PINS)
top_place_settings = TOP_PLACE_DENSITY TOP_SCAN_MAX_LENGTH TOP_SCAN_PINS TOP_STRIP_UNITS TOP_SPARE_ISLANDS \
                     $(foreach island,$(TOP_SPARE_ISLANDS),TOP_SPARE_CELLS_$(island) TOP_SPARE_CLOCK_$(island) \
                       TOP_SPARE_UNITS_$(island) TOP_SPARE_SHIFT_$(island))

$(TOP_BUILD)/place/inputs.sha256: $(TOP_BUILD)/pdn/inputs.sha256 $(TOP_SLICE_LIB) FORCE
	$(call top_stamp,$(top_place_files),$(top_place_settings))

$(TOP_BUILD)/place/demap_top.odb: $(TOP_BUILD)/place/inputs.sha256 $(TOP_BUILD)/pdn/demap_top.odb
	$(call top_stage,place,$(TOP_BUILD)/pdn/demap_top.odb)
	$(PYTHON) flow/common/path_summary.py $(@D)/reports/setup_paths.json --out $(@D)/reports/setup_paths.tsv
	@cat $(@D)/reports/summary.txt

# picture
$(TOP_BUILD)/place/demap_top.png: $(TOP_BUILD)/place/demap_top.odb
	$(if $(LAYOUT_VIEWER),,$(error LAYOUT_VIEWER is not set: the tools include gives the picture command))
	PICTURE_DEF=$(@D)/demap_top.def PICTURE_PNG=$@ PICTURE_WIDTH=3000 SLICE_LEF=$(TOP_SLICE_LEF) \
	QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) flow/top/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $@

# clock tree, with setup and hold repair at the slow and the fast corner
top_cts_files = $(TOP_BUILD)/place/inputs.sha256 $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_SLICE_LIB_FAST) \
                $(PNR_SETTINGS) flow/top/cts.tcl flow/top/slice_clocks.tcl flow/top/constraints.tcl \
                flow/common/corners.tcl flow/common/clock_tree.tcl flow/common/corner_report.tcl
top_cts_settings = PNR_SETTINGS TOP_CELL_PADDING TOP_CTS_WIRE_LAYER TOP_CTS_BUFFER_SIZES TOP_CTS_ROOT_SIZE \
                   TOP_CTS_CLUSTER_SIZE TOP_CTS_CLUSTER_DIAMETER TOP_CTS_MAX_SKEW TOP_CTS_NDR \
                   TOP_AXI_DELAY_SIZE TOP_AXI_DELAY_LIMIT TOP_SCAN_ENABLE_CYCLES TOP_SETUP_MARGIN \
                   TOP_HOLD_MARGIN TOP_HOLD_CELLS

$(TOP_BUILD)/cts/inputs.sha256: $(TOP_BUILD)/place/inputs.sha256 $(TOP_SLICE_LIB_FAST) FORCE
	$(call top_stamp,$(top_cts_files),$(top_cts_settings))

$(TOP_BUILD)/cts/demap_top.odb: $(TOP_BUILD)/cts/inputs.sha256 $(TOP_BUILD)/place/demap_top.odb
	$(call top_stage,cts,$(TOP_BUILD)/place/demap_top.odb)
	@cat $(@D)/reports/summary.txt $(@D)/reports/slice_clocks.txt

# routing, fill and extraction
top_route_files = $(TOP_BUILD)/cts/inputs.sha256 $(TOP_SDC) $(PNR_SETTINGS) flow/top/route.tcl \
                  flow/top/slice_clocks.tcl flow/top/constraints.tcl flow/common/corners.tcl \
                  flow/common/clock_tree.tcl flow/common/route.tcl flow/common/corner_report.tcl
top_route_settings = PNR_SETTINGS TOP_CELL_PADDING TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER \
                     TOP_MIN_CLK_ROUTING_LAYER TOP_ROUTING_ADJUSTMENTS TOP_CONGESTION_ITERATIONS \
                     TOP_CTS_WIRE_LAYER TOP_SCAN_ENABLE_CYCLES TOP_SETUP_MARGIN \
                     TOP_HOLD_MARGIN TOP_HOLD_CELLS TOP_FILL_CELLS TOP_ROUTE_THREADS

$(TOP_BUILD)/route/inputs.sha256: $(TOP_BUILD)/cts/inputs.sha256 FORCE
	$(call top_stamp,$(top_route_files),$(top_route_settings))

$(TOP_BUILD)/route/demap_top.odb: $(TOP_BUILD)/route/inputs.sha256 $(TOP_BUILD)/cts/demap_top.odb
	$(call top_stage,route,$(TOP_BUILD)/cts/demap_top.odb)
	@cat $(@D)/reports/summary.txt

# hold ECO on the routed layout
top_eco_files = $(TOP_BUILD)/route/inputs.sha256 $(TOP_SDC) $(PNR_SETTINGS) flow/top/eco.tcl \
                flow/top/slice_clocks.tcl flow/top/constraints.tcl flow/common/corners.tcl \
                flow/common/clock_tree.tcl flow/common/route.tcl flow/common/corner_report.tcl
top_eco_settings = $(top_route_settings) TOP_ECO_HOLD_MARGIN TOP_ECO_PORT_HOLD_OFFSET

$(TOP_BUILD)/eco/inputs.sha256: $(TOP_BUILD)/route/inputs.sha256 FORCE
	$(call top_stamp,$(top_eco_files),$(top_eco_settings))

$(TOP_BUILD)/eco/demap_top.odb: $(TOP_BUILD)/eco/inputs.sha256 $(TOP_BUILD)/route/demap_top.odb
	$(call top_stage,eco,$(TOP_BUILD)/route/demap_top.odb,INPUT_SPEF=$(TOP_BUILD)/route/demap_top.spef)
	@cat $(@D)/reports/summary.txt

# GDS with the kit's cells and the slice's own layout as instances
top_gds_files = $(TOP_FINAL_DIR)/inputs.sha256 flow/top/merge_gds.py \
                $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_LEFS) $(TOP_CELL_GDS) $(SLICE_GDS)

$(TOP_BUILD)/finish/inputs.sha256: $(TOP_FINAL_DIR)/inputs.sha256 $(SLICE_GDS) FORCE
	$(call top_stamp,$(top_gds_files),PLATFORM_DIR)

$(TOP_BUILD)/finish/demap_top.gds: $(TOP_BUILD)/finish/inputs.sha256 $(TOP_FINAL_DIR)/demap_top.odb
	@rm -f $@
	@start=$$(date +%s); \
	$(PYTHON) flow/top/merge_gds.py --def $(TOP_FINAL_DIR)/demap_top.def --top demap_top \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(TOP_LEFS),--lef $(lef)) \
	  $(foreach gds,$(TOP_CELL_GDS),--gds $(gds)) --block-gds $(SLICE_GDS) --out $@ \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }; \
	echo "gds_seconds $$(( $$(date +%s) - start ))" > $(@D)/runtime.txt
	@test -s $@

$(TOP_BUILD)/finish/demap_top.png: $(TOP_FINAL_DIR)/demap_top.odb
	$(if $(LAYOUT_VIEWER),,$(error LAYOUT_VIEWER is not set: the tools include gives the picture command))
	@mkdir -p $(@D)
	PICTURE_DEF=$(TOP_FINAL_DIR)/demap_top.def PICTURE_PNG=$@ PICTURE_WIDTH=3000 SLICE_LEF=$(TOP_SLICE_LEF) \
	QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) flow/top/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $@

# views for the chip
# Each corner's timing model is written in a session of its own, with the slice's view of
# the same corner, and the LEF with the slow one.
TOP_VIEW_CORNERS ?= SS TT FF
top_view_libs = $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_BUILD)/views/demap_top_$(corner).lib)
top_slice_view_libs = $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_SLICE_VIEWS)/demap_slice_$(corner).lib)
top_views_files = $(TOP_FINAL_DIR)/inputs.sha256 $(TOP_SDC) $(top_slice_view_libs) \
                  flow/top/views.tcl flow/common/corners.tcl

.PHONY: top-views
top-views: $(TOP_BUILD)/views/check.txt

$(TOP_BUILD)/views/inputs.sha256: $(TOP_FINAL_DIR)/inputs.sha256 $(top_slice_view_libs) FORCE
	$(call top_stamp,$(top_views_files),PNR PLATFORM_DIR)

$(TOP_BUILD)/views/demap_top_%.lib: $(TOP_BUILD)/views/inputs.sha256 $(TOP_FINAL_DIR)/demap_top.odb
	$(if $(PNR),,$(error PNR is not set: the tools include gives the place-and-route command))
	@rm -f $@ $(if $(filter SS,$*),$(@D)/demap_top.lef)
	@echo "top view $*: log in $(@D)/views_$*.log"
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) DESIGN=demap_top CORNER=$* SDC=$(TOP_SDC) INPUT_DB=$(TOP_FINAL_DIR)/demap_top.odb \
	SPEF=$(TOP_FINAL_DIR)/demap_top.spef SLICE_LIB=$(TOP_SLICE_VIEWS)/demap_slice_$*.lib \
	LEF_OUT=$(if $(filter SS,$*),$(@D)/demap_top.lef) \
	  $(PNR) flow/top/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -30 $(@D)/views_$*.log; exit 1; }; \
	echo "views_$*_seconds $$(( $$(date +%s) - start ))" > $(@D)/runtime_$*.txt
	@test -s $@

$(TOP_BUILD)/views/demap_top.lef: $(TOP_BUILD)/views/demap_top_SS.lib
	@test -s $@

# The views against the routed layout and netlist: pins, supply pins, obstructions and arcs
$(TOP_BUILD)/views/check.txt: $(top_view_libs) $(TOP_BUILD)/views/demap_top.lef flow/common/check_views.py
	$(PYTHON) flow/common/check_views.py --design demap_top --def $(TOP_FINAL_DIR)/demap_top.def \
	  --netlist $(TOP_FINAL_DIR)/demap_top.v --lef $(TOP_BUILD)/views/demap_top.lef \
	  $(foreach lib,$(top_view_libs),--liberty $(lib)) --clock clk --clock axi_aclk --supply-layer M9 --out $@

.DEFAULT_GOAL := $(top_default_goal)
