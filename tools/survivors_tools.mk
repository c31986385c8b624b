# Equivalence and trace recipes of the survivor checks, included by checks/survivors/survivors.mk

# the libraries that synthesis maps the copies to
SURVIVOR_LIBS ?= $(KIT_SLOW_LIBS) $(KIT_SRAM_LIB)

# Mutant against design, sequential from reset
# The reference is written from the design's RTL by gatesyn ref, and the mutant comes as
# its netlist from gatesyn (tools/synth.tcl), since eqcheck takes only a netlist as
# candidate and refuses the reference's word cells there. Registers are free, the
# run starts with rst_n low for two clocks, scan_en is held low, and the SRAMs are boxes
# compared at their pins, both sides from the reset. The exit status, its time and the
# report's one-line reason are kept for the judge, because 1 and 2 are results.
# $(call survivor_equivalence,design file list,candidate netlist,work folder,wall seconds)
define survivor_equivalence
	@rm -rf $(3)
	@mkdir -p $(3)/in
	@$(GATESYN) ref --top demap_slice $(foreach lib,$(SURVIVOR_LIBS),--lib $(lib)) --ignore-assertions \
	    --findings $(3)/in/findings.txt -o $(3)/in/design.v $$(cat $(1)) > $(3)/reference.log 2>&1 \
	    || { tail -20 $(3)/reference.log; exit 1; }
	@cp $(2) $(3)/in/mutant.v
	@{ echo "input_paths:"; \
	  echo "  - ['in/design.v', 'in/design.v.boxes']"; \
	  echo "  - ['in/mutant.v', 'in/design.v.boxes']"; \
	  echo "verilog_design1_top: 'demap_slice'"; \
	  echo "verilog_design2_top: 'demap_slice'"; \
	  echo "liberty_files: $(call yaml_list,$(SURVIVOR_LIBS))"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "fine_cells: both"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(SURVIVOR_THREADS)"; \
	  echo "budget_wall_s: $(4)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(3)/job.yaml
	@work=$$(realpath $(3)); cd $$work && start=$$(date +%s); \
	$(EQCHECK) --config job.yaml > verdict.txt 2>&1; status=$$?; \
	echo "$$status $$(( $$(date +%s) - start ))" > status.txt; \
	$(PYTHON) -c "import json; print(json.load(open('report.json')).get('why', ''))" > why.txt 2>/dev/null \
	    || echo "no report.json" > why.txt; \
	echo "equivalence in $(3): exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -h 'Verdict' verdict.txt | sed 's/.*Verdict/Verdict/' | cut -c1-200
endef

# Port trace of one copy under one seed
# $(call survivor_trace,file list,seed,cycles,trace)
define survivor_trace
	@mkdir -p $(dir $(4))
	@timeout 600 $(POPPY) sim -f $(1) --top port_trace_tb --seed $(2) +seed=$(2) +cycles=$(3) > $(4).log 2>&1 \
	    || { echo "trace $(4): simulation failed"; tail -5 $(4).log; exit 1; }
	@grep '^TRACE' $(4).log > $(4)
	@grep -q '^TRACE END $(3)$$' $(4) || { echo "trace $(4): no end line"; exit 1; }
endef
