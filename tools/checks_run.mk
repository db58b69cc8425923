# ============================================================================
# checks_run.mk  Tool commands behind the design checks
# ============================================================================

CHECK_THREADS ?= 4
POWER_TOOL    := openroad

# Netlists run on the kit's cell models without their timing
sim_netlist_options := -nospecify

# Activity of one scope as SAIF: $(1) file, $(2) scope
sim_activity = --activity $(1) --activity-scope $(2)

# Four-state simulation: $(1) top, $(2) sources and plusargs, $(3) log, $(4) options
define run_simulation
	$(SIM_TOOL) sim --top $(1) --threads $(CHECK_THREADS) $(4) $(2) > $(3) 2>&1 || true
endef

# Netlist and DEF of a database: $(1) database, $(2) netlist, $(3) DEF, $(4) log
define run_netlist_export
	CHECK_DB=$(abspath $(1)) CHECK_NETLIST=$(abspath $(2)) CHECK_DEF=$(abspath $(3)) \
	$(PNR_TOOL) -exit checks/write_netlist.tcl > $(4) 2>&1 || (tail -20 $(4); exit 1)
endef

# Power of the cases from their activity: $(1) DEF, $(2) activity folder, $(3) cases
define run_power_report
	FLOW_DIR=$(abspath $(FLOW_SCRIPTS)) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(abspath $(SDC_FILE)) \
	CHECK_DEF=$(abspath $(1)) ACTIVITY_DIR=$(abspath $(2)) REPORT_DIR=$(abspath $(2)) \
	ACTIVITY_SCOPE=d2d_tb/dut POWER_CASES="$(3)" \
	$(POWER_TOOL) -no_init -exit -threads $(CHECK_THREADS) checks/power_check.tcl
endef
