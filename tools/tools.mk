# ============================================================================
# tools.mk  Tool commands of the flow
# ============================================================================

SYNTH_TOOL      := gatesyn
PNR_TOOL        := laypnr
SIM_TOOL        := poppy
EQUIV_TOOL      := eqcheck
IMAGE_TOOL      := openroad

# The layout repeats exactly only at the thread count that made it, so an
# exported FLOW_THREADS is ignored; the make command line may still set it
FLOW_THREADS    := 5
TOOL_HOOKS      := tools/hooks

# Synthesis: $(1) netlist, $(2) report folder
define run_synthesis
	mkdir -p $(2)
	DESIGN_TOP=$(DESIGN_TOP) RTL_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(abspath $(SDC_FILE)) \
	SYNTH_NETLIST=$(abspath $(1)) SYNTH_REPORTS=$(abspath $(2)) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_THREADS=$(FLOW_THREADS) TIMING_MODE=synthesis \
	$(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
endef

# Port activity of one testbench case on the RTL, for the router's power
# pricing: $(1) VCD, $(2) case, $(3) log
SRAM_RTL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
define run_port_activity
	mkdir -p $(dir $(1)) $(dir $(3))
	$(SIM_TOOL) sim --top d2d_tb --threads 4 -vcd $(1) tb/d2d_tb.sv $(RTL_FILES) tb/models/sg13g2_slgcp_1.sv \
	    +define+FUNCTIONAL $(SRAM_RTL_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	    $(SRAM_RTL_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v +test=$(2) > $(3) 2>&1 || true
	grep -q '^BENCH PASS' $(3) || (tail -5 $(3); rm -f $(1); echo "port activity: case $(2) fails on the RTL"; exit 1)
endef

# Layout stage: $(1) stage name, $(2) input database or empty, $(3) output database
define run_layout
	mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	env -u SIGNOFF_MODE -u TIMING_MODE \
	FLOW_STAGE=$(1) FLOW_DIR=$(abspath $(FLOW_SCRIPTS)) FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) \
	FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(abspath $(SDC_FILE)) \
	DESIGN_TOP=$(DESIGN_TOP) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	$(if $(2),INPUT_DB=$(abspath $(2))) OUTPUT_DB=$(abspath $(3)) \
	TOOL_HOOKS=$(abspath $(TOOL_HOOKS)) LANE_MAP=$(abspath $(LANE_MAP)) ACTIVITY_VCD=$(abspath $(ACTIVITY_VCD)) \
	$(PNR_TOOL) -exit $(FLOW_SCRIPTS)/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 || (tail -30 $(FLOW_LOGS)/$(1).log; exit 1)
endef

# Layout picture from a DEF: $(1) script, $(2) DEF, $(3) output stem
define run_image
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(abspath $(FLOW_SCRIPTS)) PLATFORM_DIR=$(PLATFORM_DIR) \
	IMAGE_DEF=$(abspath $(2)) IMAGE_STEM=$(abspath $(3)) \
	$(IMAGE_TOOL) -no_init -exit $(1) > $(3).log 2>&1 || (tail -20 $(3).log; exit 1)
endef

# Floorplan check on a DEF
define run_check
	FLOW_DIR=$(abspath $(FLOW_SCRIPTS)) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(abspath $(1)) \
	LANE_MAP=$(abspath $(LANE_MAP)) \
	$(IMAGE_TOOL) -no_init -exit checks/floorplan_check.tcl
endef
