# Hand-off views of both levels for chip integration, collected from the layout stages

HANDOFF_DIR ?= build/handoff
handoff_slice = build/demap_slice/finish/demap_slice.gds build/demap_slice/views/demap_slice.lef \
    $(foreach corner,SS TT FF,build/demap_slice/views/demap_slice_$(corner).lib) \
    build/demap_slice/route/demap_slice.v build/demap_slice/route/demap_slice.spef \
    constraints/demap_slice.func.sdc constraints/demap_slice.shift.sdc
handoff_top = build/demap_top/finish/demap_top.gds build/demap_top/eco/demap_top.v \
    build/demap_top/eco/demap_top.spef constraints/demap_top.func.sdc constraints/demap_top.shift.sdc
# the late change: the slice's ECO database and its views, and the top's GDS with the
# changed slice merged in (the top's netlist and SPEF do not change)
handoff_eco_slice = build/eco/demap_slice/eco/demap_slice.odb build/eco/demap_slice/eco/reports/summary.txt \
    build/eco/demap_slice/eco/reports/eco_edits.txt build/eco/demap_slice/eco/scan_chains.tsv \
    build/eco/demap_slice/finish/demap_slice.gds build/eco/demap_slice/views/demap_slice.lef \
    $(foreach corner,SS TT FF,build/eco/demap_slice/views/demap_slice_$(corner).lib) \
    build/eco/demap_slice/eco/demap_slice.v build/eco/demap_slice/eco/demap_slice.spef
handoff_eco_top = build/eco/demap_top/finish/demap_top.gds

.PHONY: handoff

# The top's GDS holds the slices' layout, and its netlist instantiates demap_slice.
handoff: slice-finish top-finish eco-top-finish
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/demap_slice $(HANDOFF_DIR)/demap_top $(HANDOFF_DIR)/eco/demap_slice $(HANDOFF_DIR)/eco/demap_top
	@for file in $(handoff_slice); do test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	    cp $$file $(HANDOFF_DIR)/demap_slice/; done
	@for file in $(handoff_top); do test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	    cp $$file $(HANDOFF_DIR)/demap_top/; done
	@for file in $(handoff_eco_slice); do test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	    cp $$file $(HANDOFF_DIR)/eco/demap_slice/; done
	@for file in $(handoff_eco_top); do test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	    cp $$file $(HANDOFF_DIR)/eco/demap_top/; done
	@cd $(HANDOFF_DIR) && sha256sum demap_slice/* demap_top/* eco/demap_slice/* eco/demap_top/* > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/SHA256SUMS) files in $(HANDOFF_DIR), from commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ' with local changes')"
