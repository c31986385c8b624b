# Simulator recipe of the project's own checks, included by checks/checks.mk

CHECK_SIM_SECONDS ?= 600
CHECK_SEED ?= 1

# Netlists run on the kit's cell models with their specify blocks off, so zero delay.
# A run that passes its time limit ends with status 124 and fails.
# $(call simulate_check,file list,bench top,plusargs,log)
define simulate_check
	@mkdir -p $(dir $(4))
	@start=$$(date +%s); \
	timeout $(CHECK_SIM_SECONDS) $(POPPY) sim -f $(1) --top $(2) -nospecify --seed $(CHECK_SEED) $(3) > $(4) 2>&1; \
	status=$$?; \
	echo "simulation of $(2): $$(( $$(date +%s) - start )) s, status $$status, log in $(4)"; \
	if [ $$status -eq 124 ]; then echo "$(4): stopped after $(CHECK_SIM_SECONDS) s"; fi; \
	if [ $$status -ne 0 ]; then grep -m 10 -E 'ERROR|error' $(4); tail -n 8 $(4); fi; \
	exit $$status
endef
