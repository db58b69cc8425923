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

# ----------------------------------------------------------------------------
# Power on the final layout
# ----------------------------------------------------------------------------
# Netlists with the layout's delays: $(1) SDF, $(2) scope of the netlist
sim_delay_options = -sdf max:$(2)=$(1)

# Every timing check violation of a simulation, one a row: $(1) report
sim_check_report = -tchk_report $(1)

# Delay annotation and timing checks of a simulation as plain figures:
# $(1) log, $(2) figures
define sim_delay_figures
	sed -nE -e 's/^\[sdf\] .* cells ([0-9]+)\/([0-9]+) matched.* IOPATH ([0-9]+) \(([0-9]+) applied\).* INTERCONNECT\/PORT ([0-9]+) \(([0-9]+) applied.* parse errors ([0-9]+).*/sdf_cells \1 \2\nsdf_paths \3 \4\nsdf_wires \5 \6\nsdf_errors \7/p' \
	    -e 's/^\[tchk\] .*: ([0-9]+) violation.*/timing_violations \1/p' $(1) > $(2)
endef

# SDF and mean register clock latency of a layout: $(1) DEF, $(2) SPEF, $(3) SDF,
# $(4) latency file, $(5) log
define run_power_delays
	FLOW_DIR=$(abspath $(FLOW_SCRIPTS)) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(abspath $(SDC_FILE)) \
	POWER_DEF=$(abspath $(1)) POWER_SPEF=$(abspath $(2)) POWER_SDF=$(abspath $(3)) POWER_LATENCY=$(abspath $(4)) \
	$(POWER_TOOL) -no_init -exit -threads $(CHECK_THREADS) checks/power_delays.tcl > $(5) 2>&1 || (tail -20 $(5); exit 1)
endef

# Power of one case: $(1) case, $(2) DEF, $(3) SPEF, $(4) pin activity, $(5) scope,
# $(6) figures, $(7) power report, $(8) log
define run_power_measure
	FLOW_DIR=$(abspath $(FLOW_SCRIPTS)) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(abspath $(SDC_FILE)) \
	POWER_CASE=$(1) POWER_DEF=$(2) POWER_SPEF=$(3) POWER_SAIF=$(4) POWER_SCOPE=$(5) \
	POWER_FIGURES=$(6) POWER_REPORT=$(7) \
	$(POWER_TOOL) -no_init -exit -threads $(CHECK_THREADS) checks/power_measure.tcl > $(8) 2>&1 \
	    || (grep '^FAIL' $(8) || tail -20 $(8); exit 1)
endef

# Power of every cell of one case, SPEF or the flow's wire estimate:
# $(1) DEF, $(2) SPEF or empty, $(3) pin activity, $(4) scope, $(5) cell table,
# $(6) design groups, $(7) log
define run_power_breakdown
	FLOW_DIR=$(abspath $(FLOW_SCRIPTS)) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(abspath $(SDC_FILE)) \
	POWER_DEF=$(1) $(if $(strip $(2)),POWER_SPEF=$(strip $(2))) POWER_SAIF=$(3) POWER_SCOPE=$(4) \
	BREAKDOWN_CELLS=$(strip $(5)) BREAKDOWN_GROUPS=$(6) \
	$(POWER_TOOL) -no_init -exit -threads $(CHECK_THREADS) checks/power_breakdown.tcl > $(7) 2>&1 \
	    || (grep '^FAIL' $(7) || tail -20 $(7); exit 1)
endef
