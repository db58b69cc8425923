# ============================================================================
# equiv.mk  Equivalence check recipes
# ============================================================================

EQUIV_TEMPLATE := tools/equiv_job.yaml
EQUIV_THREADS  ?= 4
EQUIV_BUDGET_S ?= 1200

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_join   = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))

# Reference from the RTL: $(1) run folder, $(2) libraries, $(3) outputs
# that the netlist lacks
define equiv_reference
	mkdir -p $(1)/inputs
	$(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) \
	    -o $(1)/inputs/reference.v --findings $(1)/inputs/reference.findings \
	    $(abspath $(RTL_FILES)) > $(1)/reference.log 2>&1 || (tail -20 $(1)/reference.log; exit 1)
endef

# Check of $(1)/inputs/netlist.v against the reference: $(1) run folder,
# $(2) libraries, $(3) clocks, $(4) held inputs as NAME=VALUE
#
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the resolved run folder with the inputs one level
# below. Every exit but 0 fails the recipe, 2 (no answer) included.
define run_equiv
	@test $(words $(realpath $(2))) -eq $(words $(2)) || (echo "equivalence: missing library among $(2)"; exit 1)
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/inputs/reference.findings \
	    && echo dont_care || echo free); \
	sed -e "s|@TOP@|$(DESIGN_TOP)|g" \
	    -e "s|@LIBRARIES@|$(call equiv_join,$(foreach lib,$(realpath $(2)),'$(lib)'))|" \
	    -e "s|@CLOCKS@|$(call equiv_join,$(foreach clock,$(3),'$(clock)'))|" \
	    -e "s|@CONSTANTS@|$(subst =,: ,$(call equiv_join,$(4)))|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@BUDGET_S@|$(EQUIV_BUDGET_S)|" \
	    $(EQUIV_TEMPLATE) > $(1)/job.yaml
	@cd -P $(1) && start=$$(date +%s) && status=0; \
	$(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h 'Verdict' run.log | tail -1; \
	echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s in $$(pwd)"; \
	exit $$status
endef
