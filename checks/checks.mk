# ============================================================================
# checks.mk  Scan, reset, clock gating, power, latency and wells checks
# ============================================================================

include tools/checks_run.mk

# ----------------------------------------------------------------------------
# Design under check
# ----------------------------------------------------------------------------
# Each database gets a folder of its own, so that the placed and the final
# layout can be checked side by side.
CHECK_DB      ?= $(BUILD)/8_detail_place.odb
CHECK_DIR     ?= build/checks/$(basename $(notdir $(CHECK_DB)))
CHECK_NETLIST ?= $(CHECK_DIR)/netlist.v
CHECK_DEF     ?= $(CHECK_DIR)/layout.def

KIT_LIBS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TYPICAL_LIBS  := --liberty $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 --liberty $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
CELL_MODELS   := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS   := +define+FUNCTIONAL \
                 $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                 $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
RTL_MODELS    := $(RTL_FILES) tb/models/sg13g2_slgcp_1.sv $(SRAM_MODELS)

POWER_CASES   := idle partial workload
LATENCY_CASES ?= workload partial zero_limits edges
LATENCY_DIR   := build/checks/latency

CHECK_NAMES   := gating scan reset power latency wells

.PHONY: checks $(addprefix check-,$(CHECK_NAMES))

# The result of a check is the PASS or FAIL line of its log: $(1) log, $(2) check
define verdict
	@grep -E '^(chain|unknown|PASS|FAIL)' $(1) || tail -n 20 $(1)
	@grep -q '^PASS $(2)' $(1) || (grep -q '^FAIL $(2)' $(1) || echo "FAIL $(2): no result, see $(1)"; exit 1)
endef

# Every check runs, and the summary fails if any of them did
checks:
	@failed=""; \
	for name in $(CHECK_NAMES); do \
	    $(MAKE) --no-print-directory check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# ----------------------------------------------------------------------------
# Netlist from the database
# ----------------------------------------------------------------------------
# The database is named by its absolute path, which no rule of the layout
# flow matches, so that a check compares dates and never reruns the flow.
$(CHECK_DIR)/netlist.v $(CHECK_DIR)/layout.def &: $(abspath $(CHECK_DB)) checks/write_netlist.tcl
	mkdir -p $(CHECK_DIR)
	$(call run_netlist_export,$(CHECK_DB),$(CHECK_DIR)/netlist.v,$(CHECK_DIR)/layout.def,$(CHECK_DIR)/write_netlist.log)

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------
check-gating: $(CHECK_NETLIST)
	@python3 checks/clock_gating.py $(CHECK_NETLIST) $(TYPICAL_LIBS) > $(CHECK_DIR)/gating.txt 2>&1; \
	status=$$?; cat $(CHECK_DIR)/gating.txt; exit $$status

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
$(CHECK_DIR)/scan_chains.txt: $(CHECK_NETLIST) checks/scan_chains.py checks/netlist.py
	@python3 checks/scan_chains.py $(CHECK_NETLIST) $(TYPICAL_LIBS) --output $@ > $(CHECK_DIR)/scan_trace.txt 2>&1 \
	    || (cat $(CHECK_DIR)/scan_trace.txt; rm -f $@; echo "FAIL check-scan: chains cannot be traced"; exit 1)

check-scan: $(CHECK_DIR)/scan_chains.txt
	$(call run_simulation,scan_shift_tb,checks/scan_shift_tb.sv $(CHECK_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) +chains=$<,$(CHECK_DIR)/scan.log,$(sim_netlist_options))
	$(call verdict,$(CHECK_DIR)/scan.log,check-scan)

# ----------------------------------------------------------------------------
# Outputs after reset
# ----------------------------------------------------------------------------
check-reset: $(CHECK_NETLIST)
	$(call run_simulation,reset_tb,checks/reset_tb.sv $(RTL_MODELS) +view=rtl,$(CHECK_DIR)/reset_rtl.log,)
	$(call run_simulation,reset_tb,checks/reset_tb.sv $(CHECK_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) +view=netlist,$(CHECK_DIR)/reset_netlist.log,$(sim_netlist_options))
	@status=0; \
	for view in rtl netlist; do \
	    $(MAKE) --no-print-directory -s check-reset-log LOG=$(CHECK_DIR)/reset_$$view.log || status=1; \
	done; exit $$status

.PHONY: check-reset-log
check-reset-log:
	$(call verdict,$(LOG),check-reset)

# ----------------------------------------------------------------------------
# Power at idle, partial and full load
# ----------------------------------------------------------------------------
# The top-level testbench runs each case on the netlist, and the simulator
# writes the activity of the design's nets.
$(CHECK_DIR)/power/%.nets.saif: $(CHECK_NETLIST) tb/d2d_tb.sv tests/cases/%/stimulus.hex
	mkdir -p $(@D)
	$(call run_simulation,d2d_tb,tb/d2d_tb.sv $(CHECK_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) +test=$*,$(@D)/$*.log,$(sim_netlist_options) $(call sim_activity,$@,d2d_tb.dut))
	@grep -q '^BENCH PASS' $(@D)/$*.log || (tail -n 5 $(@D)/$*.log; rm -f $@; echo "FAIL check-power: case $* fails on the netlist"; exit 1)

.PRECIOUS: $(CHECK_DIR)/power/%.nets.saif

$(CHECK_DIR)/power/%.saif: $(CHECK_DIR)/power/%.nets.saif checks/saif_pins.py
	python3 checks/saif_pins.py $< $(CHECK_NETLIST) $(TYPICAL_LIBS) --scope d2d_tb/dut --output $@

check-power: $(foreach case,$(POWER_CASES),$(CHECK_DIR)/power/$(case).saif) $(CHECK_DEF)
	$(call run_power_report,$(CHECK_DEF),$(CHECK_DIR)/power,$(POWER_CASES)) > $(CHECK_DIR)/power/power.log 2>&1; \
	status=$$?; grep -E '^([a-z_]+ +(total|[0-9. ]+$$)|unit|PASS|FAIL)' $(CHECK_DIR)/power/power.log || tail -n 20 $(CHECK_DIR)/power/power.log; \
	grep -q '^FAIL' $(CHECK_DIR)/power/power.log && exit 1; exit $$status

# ----------------------------------------------------------------------------
# Latency bounds
# ----------------------------------------------------------------------------
# The bounds are measured by the benches themselves, on the RTL
check-latency:
	@mkdir -p $(LATENCY_DIR)
	$(foreach case,$(LATENCY_CASES),$(call run_simulation,d2d_tb,tb/d2d_tb.sv $(RTL_MODELS) +test=$(case),$(LATENCY_DIR)/$(case).log,)$(newline))
	$(call run_simulation,peak_fitter_tb,tb/units/peak_fitter_tb.sv $(RTL_MODELS),$(LATENCY_DIR)/peak_fitter.log,)
	@python3 checks/latency_figures.py $(LATENCY_DIR) $(LATENCY_CASES)

# ----------------------------------------------------------------------------
# Wells of the back-to-back SRAMs
# ----------------------------------------------------------------------------
# Two of the kit's SRAM layouts at the back-to-back gap of the layout under
# check, under the kit's wells deck with the options of sign-off
check-wells: $(CHECK_DEF)
	tests/wells/run.sh $(CHECK_DEF) MX/R0

define newline


endef
