# ============================================================================
# power.mk  Power reports of the final layout
# ============================================================================

.PHONY: power

# The database may be a saved copy of the layout. Its SPEF is the views'
# when it is the views' database, and otherwise extracted by the views'
# script into the power folder.
POWER_DB      ?= $(BUILD)/final.odb
POWER_DIR     ?= build/power
POWER_CORNER  := typ_1p20V_25C
POWER_PERIOD  := 6.25

# layout: SDF of the layout in the simulations; none: zero delay
POWER_DELAYS  ?= layout

POWER_NETLIST := $(POWER_DIR)/netlist.v
POWER_DEF     := $(POWER_DIR)/layout.def
POWER_SDF     := $(POWER_DIR)/delays.sdf
POWER_LATENCY := $(POWER_DIR)/clock_latency.txt
POWER_SCOPE   := d2d_tb/dut/layout

# ----------------------------------------------------------------------------
# Netlist, DEF and parasitics
# ----------------------------------------------------------------------------
$(POWER_NETLIST) $(POWER_DEF) &: $(POWER_DB) checks/write_netlist.tcl
	mkdir -p $(POWER_DIR)
	$(call run_netlist_export,$(POWER_DB),$(POWER_NETLIST),$(POWER_DEF),$(POWER_DIR)/write_netlist.log)

# The simulations wrap the netlist, renamed, in power_clock_lead.sv
$(POWER_DIR)/layout_netlist.v: $(POWER_NETLIST)
	sed 's/^module $(DESIGN_TOP) (/module $(DESIGN_TOP)_layout (/' $< > $@
	grep -q '^module $(DESIGN_TOP)_layout (' $@

ifeq ($(abspath $(POWER_DB)),$(abspath $(VIEW_DB)))
POWER_SPEF := $(VIEW_STEM)_$(POWER_CORNER).spef
else
POWER_SPEF := $(POWER_DIR)/views/$(DESIGN_TOP)_$(POWER_CORNER).spef

$(POWER_SPEF): VIEW_DIR = $(POWER_DIR)/views
$(POWER_SPEF): $(POWER_DB) $(FLOW_SCRIPTS)/views_layout.tcl
	$(call view_session,views_layout,layout,$<)
endif

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# With delays, the SRAMs run on their timing model, whose clock to output
# delay the SDF sets, and the cells on their models with timing.
ifeq ($(POWER_DELAYS),layout)
POWER_SIM_INPUTS  := $(POWER_SDF) $(POWER_LATENCY)
POWER_SIM_OPTIONS  = $(call sim_delay_options,$(POWER_SDF),d2d_tb.dut.layout) +clock_latency_ns=$$(cat $(POWER_LATENCY))
POWER_SRAM_MODELS := $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                     $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
else ifeq ($(POWER_DELAYS),none)
POWER_SIM_INPUTS  :=
POWER_SIM_OPTIONS  = $(sim_netlist_options)
POWER_SRAM_MODELS := $(SRAM_MODELS)
else
$(error POWER_DELAYS must be layout or none, not $(POWER_DELAYS))
endif

$(POWER_SDF) $(POWER_LATENCY) &: $(POWER_DEF) $(POWER_SPEF) checks/power_delays.tcl $(SDC_FILE)
	$(call run_power_delays,$(POWER_DEF),$(POWER_SPEF),$(POWER_SDF),$(POWER_LATENCY),$(POWER_DIR)/delays.log)

$(POWER_DIR)/activity/%.nets.saif: $(POWER_DIR)/layout_netlist.v $(POWER_SIM_INPUTS) checks/power_clock_lead.sv \
    tb/d2d_tb.sv tests/cases/%/stimulus.hex
	mkdir -p $(@D)
	$(call run_simulation,d2d_tb,tb/d2d_tb.sv checks/power_clock_lead.sv $< $(CELL_MODELS) $(POWER_SRAM_MODELS) \
	    +test=$* +period_ns=$(POWER_PERIOD),$(@D)/$*.log,$(POWER_SIM_OPTIONS) $(call sim_activity,$@,d2d_tb.dut.layout) \
	    $(if $(POWER_SIM_INPUTS),$(call sim_check_report,$(@D)/$*.checks)))
	@grep -q '^BENCH PASS' $(@D)/$*.log || (tail -n 5 $(@D)/$*.log; rm -f $@; echo "FAIL power: case $* fails on the netlist"; exit 1)
	$(if $(POWER_SIM_INPUTS),$(call sim_delay_figures,$(@D)/$*.log,$(@D)/$*.delays))

$(POWER_DIR)/activity/%.saif: $(POWER_DIR)/activity/%.nets.saif $(POWER_NETLIST) checks/saif_pins.py
	python3 checks/saif_pins.py $< $(POWER_NETLIST) $(TYPICAL_LIBS) --scope $(POWER_SCOPE) --output $@

.PRECIOUS: $(POWER_DIR)/activity/%.nets.saif $(POWER_DIR)/activity/%.saif

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
$(POWER_DIR)/%.figures: $(POWER_DIR)/activity/%.saif $(POWER_DEF) $(POWER_SPEF) checks/power_measure.tcl
	$(call run_power_measure,$*,$(POWER_DEF),$(POWER_SPEF),$<,$(POWER_SCOPE),$@,$(POWER_DIR)/$*.power.rpt,$(POWER_DIR)/$*.measure.log)

# A share below the target is judged in the reports, so the figure is kept
$(POWER_DIR)/gating.txt: $(POWER_NETLIST) checks/clock_gating.py checks/netlist.py
	python3 checks/clock_gating.py $< $(TYPICAL_LIBS) > $@.new 2>&1 || true
	mv $@.new $@

power: $(foreach case,$(POWER_CASES),$(POWER_DIR)/$(case).figures) $(POWER_DIR)/gating.txt $(POWER_SIM_INPUTS)
	python3 checks/power_reports.py $(POWER_DIR) --database $(POWER_DB) --spef $(POWER_SPEF) \
	    --corner $(POWER_CORNER) --delays $(POWER_DELAYS) --period $(POWER_PERIOD)

# ----------------------------------------------------------------------------
# Breakdown of the full load
# ----------------------------------------------------------------------------
# Phony on purpose, like the datasheet tables, so that it reads what make
# power left and never starts the layout flow or a simulation. A zero-delay
# run in $(POWER_DIR)/zero is compared only when its netlist copy equals this
# one, because its net names would not match another layout's.
BREAKDOWN_DIR  := $(POWER_DIR)/breakdown
BREAKDOWN_CASE := workload
BREAKDOWN_ZERO ?= $(shell cmp -s $(POWER_DIR)/zero/netlist.v $(POWER_NETLIST) && \
                    ls $(POWER_DIR)/zero/activity/$(BREAKDOWN_CASE).nets.saif 2>/dev/null)

.PHONY: power-breakdown

power-breakdown:
	mkdir -p $(BREAKDOWN_DIR)
	$(call run_power_breakdown,$(POWER_DEF),$(POWER_SPEF),$(POWER_DIR)/activity/$(BREAKDOWN_CASE).saif,$(POWER_SCOPE),\
	    $(BREAKDOWN_DIR)/$(BREAKDOWN_CASE).cells.tsv,$(BREAKDOWN_DIR)/$(BREAKDOWN_CASE).groups,$(BREAKDOWN_DIR)/$(BREAKDOWN_CASE).log)
	python3 checks/power_breakdown.py $(BREAKDOWN_DIR)/$(BREAKDOWN_CASE).cells.tsv $(POWER_NETLIST) \
	    $(POWER_DIR)/activity/$(BREAKDOWN_CASE).nets.saif $(BREAKDOWN_ZERO) $(TYPICAL_LIBS) \
	    --figures $(POWER_DIR)/$(BREAKDOWN_CASE).figures --scope $(POWER_SCOPE) --period $(POWER_PERIOD) \
	    --output $(BREAKDOWN_DIR)/$(BREAKDOWN_CASE).txt
