# The project's own checks: scan flush, four-state reset and idle power on one level, and
# flat timing across both levels

SHELL := bash
THREADS ?= 4
PYTHON ?= python3

# The failure runs call make on this file alone, so it brings the tool commands itself.
ifndef PNR
include tools/tools.mk
endif
include tools/checks_tools.mk
check_make = $(MAKE) --no-print-directory -f checks/checks.mk

CHECK_LEVEL ?= demap_slice
CHECK_DIR ?= build/checks/$(CHECK_LEVEL)
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7

# Liberty of every flavour at one corner, since repair may bring any of them. The SRAM's one
# view serves every corner.
# $(call kit_liberty,corner)
kit_liberty_views = SEQ_%_nldm_220123.lib AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz \
    OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz
kit_liberty = $(foreach flavor,LVT RVT SLVT,$(foreach view,$(kit_liberty_views),\
    $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(flavor)_$(1),$(view)))) $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib

# Limits of the specification
CHECK_CHAIN_LIMIT = 300
CHECK_IDLE_LIMIT_PCT = 15
CHECK_ANNOTATION_PCT = 95

# Simulation models
# The kit has models for its RVT cells only, and the clock gate, the tie cells and the SRAM have
# models of our own.
CHECK_KIT_MODELS ?= $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
    SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,$(KIT_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)
CHECK_OWN_MODELS = tb/models/ICGx2_ASAP7_75t_L.sv tb/models/TIEHIx1_ASAP7_75t_L.sv \
    tb/models/TIELOx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv

# $(call check_cell_models,netlists,output)
define check_cell_models
	$(PYTHON) checks/cell_models.py $(foreach netlist,$(1),--netlist $(netlist)) \
	    $(foreach model,$(CHECK_KIT_MODELS),--kit-model $(model)) \
	    $(foreach model,$(CHECK_OWN_MODELS),--own-model $(model)) --out $(2)
endef

# $(call check_inputs,target,files)
define check_inputs
	@for file in $(2); do test -f $$file || { echo "$(1): $$file is missing"; exit 1; }; done
endef

# Levels
# The top's netlists leave the slice as a black box, so the slice's netlist of the same
# stage comes with them. The layout netlist is the last layout stage's (the slice's route,
# the top's hold ECO), without fill or tap cells.
check_design = $(if $(filter demap_top,$(1)),design.json,designs/$(1).json)
check_blocks = $(if $(filter demap_top,$(1)),demap_slice)
check_layout_stage = $(if $(filter demap_top,$(1)),eco,route)
check_layout_netlist = build/$(1)/$(call check_layout_stage,$(1))/$(1).v
check_synth_netlist = build/$(1)/synth/$(1).v
check_sdc = constraints/$(1).func.sdc

CHECK_DESIGN ?= $(call check_design,$(CHECK_LEVEL))
CHECK_NETLIST ?= $(call check_layout_netlist,$(CHECK_LEVEL))
CHECK_BLOCK_NETLISTS ?= $(foreach block,$(call check_blocks,$(CHECK_LEVEL)),$(call check_layout_netlist,$(block)))
CHECK_SYNTH_NETLIST ?= $(call check_synth_netlist,$(CHECK_LEVEL))
CHECK_SYNTH_BLOCK_NETLISTS ?= $(foreach block,$(call check_blocks,$(CHECK_LEVEL)),$(call check_synth_netlist,$(block)))

.PHONY: checks checks-fail check-scan check-scan-fail check-reset check-reset-fail check-power check-power-fail

checks: check-scan check-reset check-power

checks-fail: check-scan-fail check-reset-fail check-power-fail

# Scan flush
# The chains of the layout netlist are shifted with a pattern from the chain lists, which
# must cover every scan port and every scan flop. A block's chain list names the block's
# own ports, and its chains are traced to the level's ports in the level's netlist, through
# the cells that the Liberty describes as buffers or inverters.
CHECK_CHAINS ?= build/$(CHECK_LEVEL)/place/scan_chains.tsv
CHECK_SCAN_LIBERTY ?= $(call kit_liberty,SS)
CHECK_BLOCK_CHAINS ?= $(foreach block,$(call check_blocks,$(CHECK_LEVEL)),$(block)=build/$(block)/place/scan_chains.tsv)
CHECK_SCAN_DIR ?= $(CHECK_DIR)/scan
check_block_chain_files = $(foreach spec,$(CHECK_BLOCK_CHAINS),$(lastword $(subst =, ,$(spec))))

check-scan:
	$(call check_inputs,$@,$(CHECK_DESIGN) $(CHECK_NETLIST) $(CHECK_BLOCK_NETLISTS) $(CHECK_CHAINS) $(check_block_chain_files) \
	    $(CHECK_SCAN_LIBERTY))
	@rm -rf $(CHECK_SCAN_DIR)
	@mkdir -p $(CHECK_SCAN_DIR)
	@$(call check_cell_models,$(CHECK_NETLIST) $(CHECK_BLOCK_NETLISTS),$(CHECK_SCAN_DIR)/cells.v)
	@$(PYTHON) checks/scan_flush.py prepare --level $(CHECK_LEVEL) --design $(CHECK_DESIGN) \
	    $(foreach netlist,$(CHECK_NETLIST),--netlist $(netlist)) \
	    $(foreach netlist,$(CHECK_BLOCK_NETLISTS),--block-netlist $(netlist)) \
	    --chains $(CHECK_CHAINS) $(foreach spec,$(CHECK_BLOCK_CHAINS),--block-chains $(spec)) \
	    --max-length $(CHECK_CHAIN_LIMIT) $(foreach file,$(CHECK_SCAN_LIBERTY),--liberty $(file)) \
	    --model $(CHECK_SCAN_DIR)/cells.v $(foreach model,$(CHECK_OWN_MODELS),--model $(model)) \
	    --bench checks/scan_flush_tb.sv --out $(CHECK_SCAN_DIR)
	@$(check_make) check-scan-simulation CHECK_SCAN_DIR=$(CHECK_SCAN_DIR); \
	$(PYTHON) checks/scan_flush.py judge --out $(CHECK_SCAN_DIR) --log $(CHECK_SCAN_DIR)/sim.log --status $$?

# The verdict is also given after a failed simulation, so that it names the failing chains.
.PHONY: check-scan-simulation
check-scan-simulation:
	$(call simulate_check,$(CHECK_SCAN_DIR)/files.f,scan_flush_tb,,$(CHECK_SCAN_DIR)/sim.log)

# Broken copies, each of which must fail with its own message. Every level takes netlists
# with one scan input tied low, the first scan flop without its SI or QN pin, or scan_out one
# bit narrower than scan_in. It also takes chain lists with one chain too long, the first chain
# one flop short, a header column renamed, the header alone, or a first chain whose flop
# count is not a number or is 0, whose scan_in bit cannot be read, which has the number of
# the second chain, which ends on scan_en, or which starts on scan_in[0] as another chain does.
# A level with blocks also takes a block netlist with one scan input tied low, block chain
# lists with one flop moved from the second chain to the first or taken off the first, and
# level netlists without any block instance or whose last block instance has bit 0 of
# scan_in tied low, crossed with bit 1, shorted to bit 1, on the scan_en net, behind an
# inverter or behind an AND gate with its other input tied high, its scan_out left open, or
# bit 0 of scan_out on a net of its own or shorted to bit 1. The cell that drives that bit 0
# of scan_in is also changed in a copy of its Liberty file: its function is taken out or
# inverted, its cell is taken out, or the file is cut short inside it.
# Four more runs of a level with blocks take no copy. A block chain list given without its
# module name must fail on the option, and so must a level given no Liberty or one file
# twice. With no block chain list at all the blocks' chains are not traced, so the port check
# fails on the bits that the blocks serve.
check_scan_bad = $(CHECK_DIR)/bad/scan
check_scan_block = $(firstword $(call check_blocks,$(CHECK_LEVEL)))
check_scan_block_netlist = $(firstword $(CHECK_BLOCK_NETLISTS))
check_scan_block_chains = $(lastword $(subst =, ,$(firstword $(CHECK_BLOCK_CHAINS))))
check_scan_bad_netlist = $(check_scan_bad)/$(1)_$(notdir $(CHECK_NETLIST))

# Messages of the failures, as grep patterns
check_scan_level_chain = ($(CHECK_LEVEL) chain .* bits wrong
check_scan_block_chain = ($(check_scan_block) .* chain .* bits wrong
check_scan_two_outputs = scan_out\[0\] reaches scan_out\[[0-9]*\], scan_out\[[0-9]*\], not one bit
check_scan_short_list = the chain list of $(check_scan_block) holds [0-9]* flops and its netlist [0-9]* scan flops
check_scan_count = the chain lists hold [0-9]* flops and the netlists [0-9]* scan flops
check_scan_shared_bit = $(CHECK_LEVEL): scan_in bits [0-9]* start or end no chain, and scan_in bits 0 serve more than one chain
check_scan_block_ports = $(CHECK_LEVEL): scan_in bits 0 to [0-9]* start or end no chain
check_scan_inverting = 1 scan paths through the router.s repeaters invert, first scan_in\[[0-9]*\] to
check_scan_some_inverting = [0-9]* scan paths through the router.s repeaters invert, first
check_scan_not_repeater = which is neither a buffer nor an inverter in the Liberty
check_scan_and_gate = (AND2x2_ASAP7_75t_[A-Z]*), $(check_scan_not_repeater) (2 inputs and 1 output)
check_scan_unknown_cell = cells* of $(CHECK_LEVEL) are in no Liberty file given, first
check_scan_cut_liberty = the Liberty cannot be read: .* ends inside library
check_scan_twice = the Liberty cannot be read: cell .* is described in .* and in
check_scan_no_liberty = which needs the cells. Liberty (--liberty)

# $(call check_scan_expect,run,variables,message,fault)
define check_scan_expect
	@$(check_make) check-scan $(2) CHECK_SCAN_DIR=$(check_scan_bad)/$(1) > $(check_scan_bad)/$(1).log 2>&1; \
	status=$$?; grep -m 1 -e '$(3)' $(check_scan_bad)/$(1).log || tail -n 3 $(check_scan_bad)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "check-scan-fail: the flush passed $(4)"; exit 1; fi; \
	if ! grep -q -e '$(3)' $(check_scan_bad)/$(1).log; then \
	    echo "check-scan-fail: the flush failed on $(4), but for another reason"; exit 1; fi
endef

# $(call check_scan_pin_fault,run,break mode,message,fault)
define check_scan_pin_fault
	@$(PYTHON) checks/break_copy.py $(2) $(CHECK_NETLIST) $(call check_scan_bad_netlist,$(1)) --block $(check_scan_block)
	$(call check_scan_expect,$(1),CHECK_NETLIST=$(call check_scan_bad_netlist,$(1)),$(3),a $(check_scan_block) instance with $(4))
endef

# $(call check_scan_netlist_fault,run,break mode,message,fault)
define check_scan_netlist_fault
	@$(PYTHON) checks/break_copy.py $(2) $(CHECK_NETLIST) $(call check_scan_bad_netlist,$(1))
	$(call check_scan_expect,$(1),CHECK_NETLIST=$(call check_scan_bad_netlist,$(1)),$(3),a netlist with $(4))
endef

# $(call check_scan_list_fault,run,break mode,message,fault)
define check_scan_list_fault
	@$(PYTHON) checks/break_copy.py $(2) $(CHECK_CHAINS) $(check_scan_bad)/$(1).tsv
	$(call check_scan_expect,$(1),CHECK_CHAINS=$(check_scan_bad)/$(1).tsv,$(3),a chain list with $(4))
endef

# $(call check_scan_liberty_fault,run,change,message,fault)
define check_scan_liberty_fault
	@$(PYTHON) checks/break_copy.py break-liberty-of-block-scan-input $(CHECK_NETLIST) $(check_scan_bad)/$(1)_liberty \
	    --block $(check_scan_block) --change $(2) $(foreach file,$(CHECK_SCAN_LIBERTY),--liberty $(file))
	$(call check_scan_expect,$(1),CHECK_SCAN_LIBERTY="$$(cat $(check_scan_bad)/$(1)_liberty/liberty.txt)",$(3),a Liberty with $(4))
endef

define check_scan_fail_blocks
	$(call check_inputs,$@,$(check_scan_block_netlist) $(check_scan_block_chains))
	@$(PYTHON) checks/break_copy.py tie-scan-input $(check_scan_block_netlist) \
	    $(check_scan_bad)/block_$(notdir $(check_scan_block_netlist))
	$(call check_scan_expect,block_tied,CHECK_BLOCK_NETLISTS=$(check_scan_bad)/block_$(notdir $(check_scan_block_netlist)),$(check_scan_block_chain),a $(check_scan_block) netlist with a scan input tied low)
	@$(PYTHON) checks/break_copy.py move-flop $(check_scan_block_chains) $(check_scan_bad)/moved_flop.tsv
	$(call check_scan_expect,moved,CHECK_BLOCK_CHAINS=$(check_scan_block)=$(check_scan_bad)/moved_flop.tsv,$(check_scan_block_chain),a $(check_scan_block) chain list with one flop moved)
	@$(PYTHON) checks/break_copy.py shorten-chain $(check_scan_block_chains) $(check_scan_bad)/short_chain.tsv
	$(call check_scan_expect,short,CHECK_BLOCK_CHAINS=$(check_scan_block)=$(check_scan_bad)/short_chain.tsv,$(check_scan_short_list),a $(check_scan_block) chain list one flop short)
	$(call check_scan_pin_fault,pin_tied,tie-block-scan-input,scan_in\[0\] is tied or unconnected,scan_in[0] tied low)
	$(call check_scan_pin_fault,crossed,cross-block-scan-inputs,not on the port bits of the RTL,scan_in[0] and scan_in[1] crossed)
	$(call check_scan_pin_fault,in_shorted,short-block-scan-bits --pin scan_in,scan_in\[0\] is reached from scan_in\[[0-9]*\] and scan_in\[[0-9]*\],scan_in[0] shorted to scan_in[1])
	$(call check_scan_pin_fault,in_enable,enable-on-block-scan-input,scan_in\[0\] is reached from no scan_in bit of $(CHECK_LEVEL),scan_in[0] on the scan_en net)
	$(call check_scan_pin_fault,out_open,open-block-scan-output,scan_out\[0\] is not connected,scan_out left open)
	$(call check_scan_pin_fault,out_floating,float-block-scan-output,scan_out\[0\] reaches no port bit,scan_out[0] on a net of its own)
	$(call check_scan_pin_fault,out_shorted,short-block-scan-bits --pin scan_out,$(check_scan_two_outputs),scan_out[0] shorted to scan_out[1])
	$(call check_scan_pin_fault,inverted,invert-block-scan-input,$(check_scan_inverting),an inverter before scan_in[0])
	$(call check_scan_pin_fault,and_gate,and-block-scan-input,$(check_scan_and_gate),an AND gate for the buffer before scan_in[0])
	$(call check_scan_liberty_fault,lib_function,drop-function,$(check_scan_not_repeater) (no function),the function of the buffer before scan_in[0] taken out)
	$(call check_scan_liberty_fault,lib_inverted,invert-function,$(check_scan_some_inverting),the function of the buffer before scan_in[0] inverted)
	$(call check_scan_liberty_fault,lib_cell,drop-cell,$(check_scan_unknown_cell),the buffer before scan_in[0] taken out)
	$(call check_scan_liberty_fault,lib_cut,cut,$(check_scan_cut_liberty),its file cut short inside the buffer before scan_in[0])
	@$(PYTHON) checks/break_copy.py drop-block-instances $(CHECK_NETLIST) $(call check_scan_bad_netlist,no_block) \
	    --block $(check_scan_block)
	$(call check_scan_expect,no_block,CHECK_NETLIST=$(call check_scan_bad_netlist,no_block),$(CHECK_LEVEL) holds no instance of $(check_scan_block),a netlist without $(check_scan_block) instances)
	$(call check_scan_expect,unnamed_list,CHECK_BLOCK_CHAINS=$(check_scan_block_chains),is not MODULE=FILE,a $(check_scan_block) chain list without its module name)
	$(call check_scan_expect,no_block_list,CHECK_BLOCK_CHAINS=,$(check_scan_block_ports),no $(check_scan_block) chain list)
	$(call check_scan_expect,no_liberty,CHECK_SCAN_LIBERTY=,$(check_scan_no_liberty),no Liberty)
	$(call check_scan_expect,lib_twice,CHECK_SCAN_LIBERTY="$(CHECK_SCAN_LIBERTY) $(firstword $(CHECK_SCAN_LIBERTY))",$(check_scan_twice),one Liberty file given twice)
endef

check-scan-fail:
	$(call check_inputs,$@,$(CHECK_NETLIST) $(CHECK_CHAINS))
	@rm -rf $(check_scan_bad)
	@mkdir -p $(check_scan_bad)
	@$(PYTHON) checks/break_copy.py tie-scan-input $(CHECK_NETLIST) $(call check_scan_bad_netlist,tied)
	$(call check_scan_expect,tied,CHECK_NETLIST=$(call check_scan_bad_netlist,tied),$(check_scan_level_chain),a netlist with a scan input tied low)
	@$(PYTHON) checks/break_copy.py lengthen-chain $(CHECK_CHAINS) $(check_scan_bad)/long_chain.tsv \
	    --length $$(( $(CHECK_CHAIN_LIMIT) + 1 ))
	$(call check_scan_expect,long,CHECK_CHAINS=$(check_scan_bad)/long_chain.tsv,more than $(CHECK_CHAIN_LIMIT),a chain of $(CHECK_CHAIN_LIMIT) + 1 flops)
	$(call check_scan_netlist_fault,no_si,drop-flop-pin --pin SI,flip-flops or latches of $(CHECK_LEVEL) have no scan input,a scan flop without SI)
	$(call check_scan_netlist_fault,no_qn,drop-flop-pin --pin QN,scan flops have no QN output,a scan flop without QN)
	$(call check_scan_netlist_fault,narrow,narrow-scan-output,$(CHECK_LEVEL): scan_in has [0-9]* bits and scan_out [0-9]*,scan_out one bit narrow)
	$(call check_scan_list_fault,list_short,shorten-chain,$(check_scan_count),one flop short)
	$(call check_scan_list_fault,list_header,edit-chain --header --column flops --value length,does not start with the columns,a renamed column)
	$(call check_scan_list_fault,list_count,edit-chain --column flops --value many,line 2 cannot be read,a flop count that is not a number)
	$(call check_scan_list_fault,list_bit,edit-chain --column scan_in --value 'scan_in[]',scan_in\[\] is not a port bit,a port bit that cannot be read)
	$(call check_scan_list_fault,list_empty,edit-chain --column flops --value 0,chain 0 has 0 flops,a chain of no flops)
	$(call check_scan_list_fault,list_numbers,edit-chain --column chain --value 1,does not number its chains 0 to,two chains numbered 1)
	$(call check_scan_list_fault,list_none,empty-chain-list,lists no chain,no chain)
	$(call check_scan_list_fault,list_port,edit-chain --column scan_out --value scan_en,a chain of $(CHECK_LEVEL) starts or ends on a port other than scan_out,a chain ending on scan_en)
	$(call check_scan_list_fault,list_shared,edit-chain --column scan_in --value 'scan_in[0]',$(check_scan_shared_bit),two chains on scan_in[0])
	$(if $(check_scan_block),$(check_scan_fail_blocks))
	@echo "check-scan-fail: the scan flush failed on all $(if $(check_scan_block),31 broken copies and the four runs without a copy,14 broken copies), as it must"

# Four-state reset
# Each view runs from X through reset in functional operation, where scan_out must be
# known as well.
CHECK_RESET_VIEWS ?= rtl synth layout
CHECK_RESET_DIR ?= $(CHECK_DIR)/reset
# RTL files replaced by others, as FILE=REPLACEMENT
CHECK_RESET_RTL ?=
check_reset_bench = $(if $(filter demap_top,$(CHECK_LEVEL)),reset_x_top_tb,reset_x_slice_tb)

check-reset: $(foreach view,$(CHECK_RESET_VIEWS),check-reset-$(view))

.PHONY: check-reset-rtl check-reset-synth check-reset-layout
check-reset-rtl:
	@rm -rf $(CHECK_RESET_DIR)/rtl
	@$(PYTHON) checks/file_list.py --design $(CHECK_DESIGN) --rtl \
	    $(foreach file,$(CHECK_RESET_RTL),--without $(word 1,$(subst =, ,$(file))) --last $(word 2,$(subst =, ,$(file)))) \
	    $(foreach model,$(CHECK_OWN_MODELS),--last $(model)) --last checks/$(check_reset_bench).sv \
	    --out $(CHECK_RESET_DIR)/rtl/files.f
	$(call simulate_check,$(CHECK_RESET_DIR)/rtl/files.f,$(check_reset_bench),,$(CHECK_RESET_DIR)/rtl/sim.log)
	@grep -qx 'RESET PASS' $(CHECK_RESET_DIR)/rtl/sim.log || { echo "check-reset-rtl: no RESET PASS"; exit 1; }
	@grep '^RESET' $(CHECK_RESET_DIR)/rtl/sim.log

# $(call check_reset_netlist,view,netlists)
define check_reset_netlist
	$(call check_inputs,check-reset-$(1),$(2))
	@rm -rf $(CHECK_RESET_DIR)/$(1)
	@mkdir -p $(CHECK_RESET_DIR)/$(1)
	@$(call check_cell_models,$(2),$(CHECK_RESET_DIR)/$(1)/cells.v)
	@$(PYTHON) checks/file_list.py --design $(CHECK_DESIGN) --packages --last $(CHECK_RESET_DIR)/$(1)/cells.v \
	    $(foreach file,$(CHECK_OWN_MODELS) $(2),--last $(file)) --last checks/$(check_reset_bench).sv \
	    --out $(CHECK_RESET_DIR)/$(1)/files.f
	$(call simulate_check,$(CHECK_RESET_DIR)/$(1)/files.f,$(check_reset_bench),,$(CHECK_RESET_DIR)/$(1)/sim.log)
	@grep -qx 'RESET PASS' $(CHECK_RESET_DIR)/$(1)/sim.log || { echo "check-reset-$(1): no RESET PASS"; exit 1; }
	@grep '^RESET' $(CHECK_RESET_DIR)/$(1)/sim.log
endef

check-reset-synth:
	$(call check_reset_netlist,synth,$(CHECK_SYNTH_BLOCK_NETLISTS) $(CHECK_SYNTH_NETLIST))

check-reset-layout:
	$(call check_reset_netlist,layout,$(CHECK_BLOCK_NETLISTS) $(CHECK_NETLIST))

# A reset taken out of one control register in a copy of the RTL
check_reset_break_file = $(if $(filter demap_top,$(CHECK_LEVEL)),rtl/top/axi_lite_slave.sv,rtl/slice/slice_status.sv)
check_reset_break_line = $(if $(filter demap_top,$(CHECK_LEVEL)),s_axi_bvalid <= 1'b0;,lost_owed <= 1'b0;)
check_reset_bad = $(CHECK_DIR)/bad/reset

check-reset-fail:
	@rm -rf $(check_reset_bad)
	@mkdir -p $(check_reset_bad)
	@$(PYTHON) checks/break_copy.py drop-line $(check_reset_break_file) \
	    $(check_reset_bad)/$(notdir $(check_reset_break_file)) --text "$(check_reset_break_line)"
	@$(check_make) check-reset-rtl CHECK_RESET_DIR=$(check_reset_bad) \
	    CHECK_RESET_RTL=$(check_reset_break_file)=$(check_reset_bad)/$(notdir $(check_reset_break_file)) \
	    > $(check_reset_bad)/run.log 2>&1; \
	status=$$?; grep -m 3 'RESET ERROR' $(check_reset_bad)/rtl/sim.log; \
	if [ $$status -eq 0 ] || ! grep -q 'RESET FAIL' $(check_reset_bad)/rtl/sim.log; then \
	    echo "check-reset-fail: the reset check passed without the reset of $(check_reset_break_line)"; exit 1; fi
	@echo "check-reset-fail: the reset check failed without \"$(check_reset_break_line)\" in $(check_reset_break_file), as it must"

# Idle power
# The testbench's idle and workload runs dump the nets of the level's layout netlist,
# which stands in the design where the level's description places it. Power is taken at
# the typical corner over the windows that the runs print.
CHECK_POWER_DIR ?= $(CHECK_DIR)/power
CHECK_POWER_RUNS ?= $(CHECK_POWER_DIR)
CHECK_POWER_REPORTS ?= $(CHECK_POWER_DIR)/reports
CHECK_PERIOD_NS ?= $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
# A level's layout folder may be given as CHECK_LAYOUT_DIR_LEVEL.
check_layout_dir = $(or $(CHECK_LAYOUT_DIR_$(1)),build/$(1)/$(call check_layout_stage,$(1)))
check_layout = $(1)=$(call check_layout_dir,$(1))/$(1).odb,$(call check_layout_dir,$(1))/$(1).spef,$(call check_sdc,$(1))
check_layout_files = $(foreach level,$(1),$(call check_layout_dir,$(level))/$(level).odb $(call check_layout_dir,$(level))/$(level).spef \
    $(call check_sdc,$(level)))
check_power_levels = $(CHECK_LEVEL) $(call check_blocks,$(CHECK_LEVEL))

CHECK_POWER_JOBS ?= 2
# the description whose testbench makes the runs
CHECK_BENCH_DESIGN ?= design.json

check-power: check-power-runs
	@$(check_make) check-power-analyse

.PHONY: check-power-runs check-power-analyse
check-power-runs:
	$(call check_inputs,$@,$(CHECK_NETLIST) $(CHECK_BLOCK_NETLISTS) $(call check_layout_files,$(check_power_levels)))
	@rm -rf $(CHECK_POWER_DIR)
	@mkdir -p $(CHECK_POWER_DIR)
	@$(call check_cell_models,$(CHECK_NETLIST) $(CHECK_BLOCK_NETLISTS),$(CHECK_POWER_DIR)/cells.v)
	@$(PYTHON) checks/idle_power.py prepare --level $(CHECK_LEVEL) --design $(CHECK_BENCH_DESIGN) \
	    --level-design $(CHECK_DESIGN) --netlist $(CHECK_NETLIST) \
	    $(foreach netlist,$(CHECK_BLOCK_NETLISTS),--block-netlist $(netlist)) \
	    $(foreach level,$(check_power_levels),--layout $(call check_layout,$(level))) \
	    --model $(CHECK_POWER_DIR)/cells.v $(foreach model,$(CHECK_OWN_MODELS),--model $(model)) \
	    --out $(CHECK_POWER_DIR)
	$(call simulate_check,$(CHECK_POWER_DIR)/files.f,activity_dump,+test=idle +period_ns=$(CHECK_PERIOD_NS) \
	    +activity_file=$(CHECK_POWER_DIR)/idle.vcd,$(CHECK_POWER_DIR)/idle.log)
	$(call simulate_check,$(CHECK_POWER_DIR)/files.f,activity_dump,+test=workload +period_ns=$(CHECK_PERIOD_NS) \
	    +activity_file=$(CHECK_POWER_DIR)/workload.vcd,$(CHECK_POWER_DIR)/workload.log)

check-power-analyse:
	@rm -rf $(CHECK_POWER_REPORTS)
	@PLATFORM_DIR=$(KIT_DIR) THREADS=$(THREADS) $(PYTHON) checks/idle_power.py analyse \
	    --prepared $(CHECK_POWER_DIR) --runs $(CHECK_POWER_RUNS) --out $(CHECK_POWER_REPORTS) \
	    --layout-command '$(PNR)' --threads $(THREADS) --jobs $(CHECK_POWER_JOBS) \
	    --limit-pct $(CHECK_IDLE_LIMIT_PCT) --annotation-pct $(CHECK_ANNOTATION_PCT)

# The workload's window given as the idle window, dumps with most nets renamed, and an idle
# dump in which one clock gate opens for a clock.
# Both take the runs of check-power, which are made first where they are missing.
check_power_bad = $(CHECK_DIR)/bad/power

check-power-fail:
	@test -f $(CHECK_POWER_DIR)/workload.vcd && grep -q '"label"' $(CHECK_POWER_DIR)/parts.json \
	    || $(check_make) check-power-runs
	@rm -rf $(check_power_bad)
	@mkdir -p $(check_power_bad)
	@$(PYTHON) checks/break_copy.py idle-from-workload $(CHECK_POWER_DIR) $(check_power_bad)/busy_idle
	@$(check_make) check-power-analyse CHECK_POWER_RUNS=$(check_power_bad)/busy_idle \
	    CHECK_POWER_REPORTS=$(check_power_bad)/busy_idle/reports > $(check_power_bad)/busy_idle.log 2>&1; \
	status=$$?; grep 'idle power:' $(check_power_bad)/busy_idle.log | tail -2; \
	if [ $$status -eq 0 ]; then echo "check-power-fail: the power check passed an idle window under full load"; exit 1; fi; \
	if ! grep -q 'of full load, over' $(check_power_bad)/busy_idle.log; then \
	    echo "check-power-fail: the power check failed on an idle window under full load, but for another reason"; exit 1; fi
	@$(PYTHON) checks/break_copy.py hide-nets $(CHECK_POWER_DIR) $(check_power_bad)/hidden_nets
	@$(check_make) check-power-analyse CHECK_POWER_RUNS=$(check_power_bad)/hidden_nets \
	    CHECK_POWER_REPORTS=$(check_power_bad)/hidden_nets/reports > $(check_power_bad)/hidden_nets.log 2>&1; \
	status=$$?; grep 'idle power:' $(check_power_bad)/hidden_nets.log | tail -2; \
	if [ $$status -eq 0 ]; then echo "check-power-fail: the power check passed a dump that annotates few pins"; exit 1; fi; \
	if ! grep -q 'of the pins have activity' $(check_power_bad)/hidden_nets.log; then \
	    echo "check-power-fail: the power check failed on a dump that annotates few pins, but for another reason"; exit 1; fi
	@$(PYTHON) checks/break_copy.py open-gate $(CHECK_POWER_DIR) $(check_power_bad)/open_gate
	@$(check_make) check-power-analyse CHECK_POWER_RUNS=$(check_power_bad)/open_gate \
	    CHECK_POWER_REPORTS=$(check_power_bad)/open_gate/reports > $(check_power_bad)/open_gate.log 2>&1; \
	status=$$?; grep 'idle power:' $(check_power_bad)/open_gate.log | tail -2; \
	if [ $$status -eq 0 ]; then echo "check-power-fail: the power check passed a clock gate that opens in idle"; exit 1; fi; \
	if ! grep -q '^idle power: clock gate .* opens 1 times in window idle$$' $(check_power_bad)/open_gate.log \
	    || grep -q 'of full load, over' $(check_power_bad)/open_gate.log; then \
	    echo "check-power-fail: the power check failed on a clock gate that opens in idle, but for another reason"; exit 1; fi
	@echo "check-power-fail: the power check failed on all three broken copies, as it must"

# Flat timing
# The top's netlist and parasitics come from its sign-off run, and each slice placement takes
# the slice run's netlist and parasitics. Each corner is timed in sessions of its own, one a
# mode, so that no view of another corner is loaded. A missing input fails.
FLAT_DIR ?= build/flat
FLAT_TOP ?= demap_top
FLAT_BLOCK ?= demap_slice
FLAT_TOP_RUN ?= build/signoff/$(FLAT_TOP)
FLAT_BLOCK_RUN ?= build/signoff/$(FLAT_BLOCK)
FLAT_INSTANCES ?= $(foreach index,0 1 2 3 4 5 6 7,u_slice_$(index))
FLAT_SPEF_INSTANCES ?= $(FLAT_INSTANCES)
FLAT_SDC_func ?= constraints/$(FLAT_TOP).func.sdc
FLAT_SDC_shift ?= constraints/$(FLAT_TOP).shift.sdc
FLAT_SECONDS ?= 1800
flat_corners = SS FF
flat_modes = func shift

flat_liberty = $(call kit_liberty,$(1))
flat_netlists = $(FLAT_TOP_RUN)/layout/final.v $(if $(strip $(FLAT_INSTANCES)),$(FLAT_BLOCK_RUN)/layout/final.v)
flat_block_spef = $(if $(strip $(FLAT_SPEF_INSTANCES)),$(FLAT_BLOCK_RUN)/parasitics/$(1).spef)
flat_inputs = $(flat_netlists) $(foreach mode,$(flat_modes),$(FLAT_SDC_$(mode))) \
    $(foreach corner,$(flat_corners),$(FLAT_TOP_RUN)/parasitics/$(corner).spef \
        $(call flat_block_spef,$(corner)) $(call flat_liberty,$(corner)))

# $(call flat_session,corner,mode): one shell command, run in the background
# The two modes of a corner run side by side (about 4 GB each in the timer at 250,000 cells).
define flat_session
rm -rf $(FLAT_DIR)/$(1)/$(2) && mkdir -p $(FLAT_DIR)/$(1)/$(2) && \
	echo "check-flat: $(1) $(2), log in $(FLAT_DIR)/$(1)/$(2)/session.log" && \
	{ FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_OUT=$(FLAT_DIR)/$(1)/$(2) FLAT_TOP=$(FLAT_TOP) FLAT_BLOCK=$(FLAT_BLOCK) \
	FLAT_INSTANCES='$(strip $(FLAT_INSTANCES))' FLAT_SPEF_INSTANCES='$(strip $(FLAT_SPEF_INSTANCES))' \
	FLAT_NETLISTS='$(strip $(flat_netlists))' FLAT_LIBERTY='$(strip $(call flat_liberty,$(1)))' \
	FLAT_SPEF=$(FLAT_TOP_RUN)/parasitics/$(1).spef FLAT_BLOCK_SPEF=$(call flat_block_spef,$(1)) \
	FLAT_SDC=$(FLAT_SDC_$(2)) THREADS=$(THREADS) \
	timeout $(FLAT_SECONDS) $(FLAT_TIMER) checks/flat_timing.tcl > $(FLAT_DIR)/$(1)/$(2)/session.log 2>&1; \
	echo $$? > $(FLAT_DIR)/$(1)/$(2)/status; } &
endef

# $(call flat_corner,corner): the sessions of one corner side by side
define flat_corner
	@$(foreach mode,$(flat_modes),$(call flat_session,$(1),$(mode))) wait

endef

.PHONY: check-flat check-flat-fail

# A session passes only with exit status 0 and a PASS in its own result file.
check-flat:
	@missing=0; for file in $(flat_inputs); do \
	    test -f $$file || { echo "check-flat: $$file is missing"; missing=1; }; done; \
	if [ $$missing -ne 0 ]; then echo "check-flat: FAIL, inputs are missing"; exit 1; fi
	@rm -f $(FLAT_DIR)/summary.txt
	$(foreach corner,$(flat_corners),$(call flat_corner,$(corner)))
	@status=0; \
	for corner in $(flat_corners); do for mode in $(flat_modes); do \
	    out=$(FLAT_DIR)/$$corner/$$mode; code=$$(cat $$out/status 2>/dev/null); \
	    verdict=$$(awk -F'\t' '$$1 == "verdict" { print $$2 }' $$out/result.tsv 2>/dev/null); \
	    if [ "$$code" != 0 ] || [ "$$verdict" != PASS ]; then status=1; fi; \
	    if [ -f $$out/summary.txt ]; then cat $$out/summary.txt; \
	    else echo "$$corner $$mode no result, exit status $${code:-none} (session.log)"; fi; \
	    if [ "$$code" = 124 ]; then echo "    stopped after $(FLAT_SECONDS) s"; fi; \
	    awk -F'\t' '$$1 == "problem" { print "    " $$2 }' $$out/result.tsv 2>/dev/null; \
	done; done > $(FLAT_DIR)/summary.txt; \
	cat $(FLAT_DIR)/summary.txt; \
	if [ $$status -eq 0 ]; then echo "check-flat: PASS"; else echo "check-flat: FAIL"; fi; \
	exit $$status

# One slice placement left without its parasitics, and the functional constraints with the
# clock period cut by a fifth
flat_bad = $(FLAT_DIR)/bad
flat_bad_instance = $(lastword $(FLAT_INSTANCES))

check-flat-fail:
	@if [ -z "$(flat_bad_instance)" ]; then echo "check-flat-fail: no block instance to leave out"; exit 1; fi
	@rm -rf $(flat_bad)
	@mkdir -p $(flat_bad)
	@$(check_make) check-flat FLAT_DIR=$(flat_bad)/no_spef \
	    FLAT_SPEF_INSTANCES='$(filter-out $(flat_bad_instance),$(FLAT_INSTANCES))' > $(flat_bad)/no_spef.log 2>&1; \
	status=$$?; tail -4 $(flat_bad)/no_spef.log; \
	if [ $$status -eq 0 ] || ! grep -q 'drivers with loads have no parasitics' $(flat_bad)/no_spef.log; then \
	    echo "check-flat-fail: flat timing did not fail on the missing parasitics of $(flat_bad_instance)"; exit 1; fi
	@perl -pe 's/^(\s*create_clock\b.*-period\s+)([0-9.]+)/$$1 . $$2 * 0.8/e' $(FLAT_SDC_func) > $(flat_bad)/tight.func.sdc
	@if cmp -s $(FLAT_SDC_func) $(flat_bad)/tight.func.sdc; then \
	    echo "check-flat-fail: no clock period found in $(FLAT_SDC_func)"; exit 1; fi
	@$(check_make) check-flat FLAT_DIR=$(flat_bad)/tight FLAT_SDC_func=$(flat_bad)/tight.func.sdc \
	    > $(flat_bad)/tight.log 2>&1; \
	status=$$?; grep 'create_clock' $(flat_bad)/tight.func.sdc; tail -4 $(flat_bad)/tight.log; \
	if [ $$status -eq 0 ] || ! grep -q 'worst setup slack .* is negative' $(flat_bad)/tight.log; then \
	    echo "check-flat-fail: flat timing did not fail on the clock period cut by a fifth"; exit 1; fi
	@echo "check-flat-fail: flat timing failed on both bad inputs, as it must"

# Revision ties
# ID[7:0] of a top netlist must come from the tie pairs of the revision wrapper. The
# synthesized netlist is read by default, and a metal-only change passes its own netlist
# and value.
REVISION_NETLIST ?= build/demap_top/synth/demap_top.v
REVISION_EXPECT ?= 0x01
REVISION_DIR ?= build/checks/revision
REVISION_LIBERTY ?= $(call kit_liberty,SS)

.PHONY: check-revision check-revision-fail

check-revision:
	$(call check_inputs,$@,$(REVISION_NETLIST) $(REVISION_LIBERTY))
	@mkdir -p $(REVISION_DIR)
	@$(PYTHON) checks/revision_ties.py --netlist $(REVISION_NETLIST) --expect $(REVISION_EXPECT) \
	    $(foreach file,$(REVISION_LIBERTY),--liberty $(file)) > $(REVISION_DIR)/result.txt; \
	status=$$?; cat $(REVISION_DIR)/result.txt; exit $$status

# Bit 0 moved to its opposite tie, and bit 1's unloaded tie removed
revision_bad = $(REVISION_DIR)/bad

# $(call revision_expect_fail,name,message)
define revision_expect_fail
	@$(check_make) check-revision REVISION_NETLIST=$(revision_bad)/$(1).v REVISION_DIR=$(revision_bad)/$(1) \
	    > $(revision_bad)/$(1).log 2>&1; \
	status=$$?; grep -m 2 'revision ties:' $(revision_bad)/$(1).log; \
	if [ $$status -eq 0 ] || ! grep -q '$(2)' $(revision_bad)/$(1).log; then \
	    echo "check-revision-fail: the check did not fail on $(1) with '$(2)'"; exit 1; fi
endef

check-revision-fail:
	$(call check_inputs,$@,$(REVISION_NETLIST))
	@rm -rf $(revision_bad)
	@mkdir -p $(revision_bad)
	@$(PYTHON) checks/break_copy.py swap-revision-tie $(REVISION_NETLIST) $(revision_bad)/swapped.v
	$(call revision_expect_fail,swapped,the ties give 0x00)
	@$(PYTHON) checks/break_copy.py drop-revision-tie $(REVISION_NETLIST) $(revision_bad)/dropped.v
	$(call revision_expect_fail,dropped,bit 1: tie .* is missing)
	@echo "check-revision-fail: the check failed on both broken netlists, as it must"
