# ============================================================================
# Makefile  Build targets of the d2d macro
# ============================================================================

SHELL         := bash
DESIGN_TOP    := d2d
RTL_FILES     ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE      := constraints/d2d.sdc
LANE_MAP      := doc/interface.rst
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# A trial runs a copy of the scripts in a build folder of its own
BUILD         ?= build/flow
FLOW_SCRIPTS  ?= flow
FLOW_REPORTS  := $(BUILD)/reports
FLOW_LOGS     := $(BUILD)/logs
STAMP_DIR     := $(BUILD)/stamps
SYNTH_NETLIST := $(BUILD)/synth.v

include tools/tools.mk

.PHONY: all synth floorplan place placed-def images cts route detail-route eco final \
    check-floorplan check-flow timing-agreement early-signoff ci-flow clean-flow
.DELETE_ON_ERROR:

all: final

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of an input changes, not its date: the
# stamp of a file is rewritten only when its checksum differs.
stamp = $(patsubst %,$(STAMP_DIR)/%.md5,$(1))

$(STAMP_DIR)/%.md5: %
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# A stage reads the settings up to the end of its own section, so a change
# to a later section leaves it standing. A comment right below the lower
# rule of a title is no title, or the stamp would end before the values of
# that section.
SECTION_floorplan    := Floorplan
SECTION_pins         := Pins
SECTION_scan_insert  := Scan
SECTION_tapcells     := Power grid
SECTION_power_grid   := Power grid
SECTION_global_place := Placement
SECTION_scan_stitch  := Placement
SECTION_detail_place := Placement
SECTION_cts          := Clock tree
SECTION_global_route := Global route
SECTION_detail_route := Detailed route
SECTION_eco          := ECO
SECTION_final        := ECO

settings_up_to = awk -v section="$(SECTION_$(1))" \
	'prior ~ /^\# -+$$/ && before !~ /^\# [A-Z]/ && /^\# [A-Z]/ { if (found) exit; if (substr($$0, 3) == section) found = 1 } \
	{ print; before = prior; prior = $$0 }' \
	$(FLOW_SCRIPTS)/settings.tcl

$(STAMP_DIR)/settings/%.md5: $(FLOW_SCRIPTS)/settings.tcl
	@mkdir -p $(@D)
	@$(call settings_up_to,$*) | md5sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

stage_inputs = $(call stamp,$(FLOW_SCRIPTS)/$(1).tcl $(FLOW_SCRIPTS)/common.tcl $(SDC_FILE) $(ACTIVITY_VCD) \
    $(wildcard $(TOOL_HOOKS)/session.tcl $(TOOL_HOOKS)/$(1).tcl)) $(STAMP_DIR)/settings/$(1).md5

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamp,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl)
	$(call run_synthesis,$@,$(FLOW_REPORTS))
	PLATFORM_DIR=$(PLATFORM_DIR) tclsh flow/unit_counts.tcl $@ > $(FLOW_REPORTS)/synth_units.txt
	cat $(FLOW_REPORTS)/synth_units.txt

# ----------------------------------------------------------------------------
# Port activity
# ----------------------------------------------------------------------------
# Placement and repair price the power of the workload case by the ports'
# activity in a simulation of the RTL
ACTIVITY_CASE := workload
ACTIVITY_VCD  := $(BUILD)/$(ACTIVITY_CASE)_ports.vcd

$(ACTIVITY_VCD): $(call stamp,$(RTL_FILES) tb/d2d_tb.sv $(wildcard tests/cases/$(ACTIVITY_CASE)/*.hex))
	$(call run_port_activity,$@,$(ACTIVITY_CASE),$(FLOW_REPORTS)/$(ACTIVITY_CASE)_ports.log)

# ----------------------------------------------------------------------------
# Floorplan to placement
# ----------------------------------------------------------------------------
$(BUILD)/1_floorplan.odb: $(call stamp,$(SYNTH_NETLIST)) $(call stage_inputs,floorplan)
	$(call run_layout,floorplan,,$@)

$(BUILD)/2_pins.odb: $(call stamp,$(BUILD)/1_floorplan.odb $(FLOW_SCRIPTS)/pin_order.tcl $(wildcard $(LANE_MAP))) $(call stage_inputs,pins)
	$(call run_layout,pins,$(BUILD)/1_floorplan.odb,$@)

$(BUILD)/3_scan_insert.odb: $(call stamp,$(BUILD)/2_pins.odb) $(call stage_inputs,scan_insert)
	$(call run_layout,scan_insert,$(BUILD)/2_pins.odb,$@)

$(BUILD)/4_tapcells.odb: $(call stamp,$(BUILD)/3_scan_insert.odb) $(call stage_inputs,tapcells)
	$(call run_layout,tapcells,$(BUILD)/3_scan_insert.odb,$@)

$(BUILD)/5_power_grid.odb: $(call stamp,$(BUILD)/4_tapcells.odb) $(call stage_inputs,power_grid)
	$(call run_layout,power_grid,$(BUILD)/4_tapcells.odb,$@)

$(BUILD)/6_global_place.odb: $(call stamp,$(BUILD)/5_power_grid.odb) $(call stage_inputs,global_place)
	$(call run_layout,global_place,$(BUILD)/5_power_grid.odb,$@)

$(BUILD)/7_scan_stitch.odb: $(call stamp,$(BUILD)/6_global_place.odb) $(call stage_inputs,scan_stitch)
	$(call run_layout,scan_stitch,$(BUILD)/6_global_place.odb,$@)

$(BUILD)/8_detail_place.odb: $(call stamp,$(BUILD)/7_scan_stitch.odb) $(call stage_inputs,detail_place)
	$(call run_layout,detail_place,$(BUILD)/7_scan_stitch.odb,$@)

floorplan: $(BUILD)/5_power_grid.odb
place: $(BUILD)/8_detail_place.odb

# Placed layout for the early sign-off run
placed-def: $(BUILD)/placed.def

$(BUILD)/placed.def: $(call stamp,$(BUILD)/8_detail_place.odb flow/write_def.tcl)
	$(call run_layout,write_def,$(BUILD)/8_detail_place.odb,$@)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
images: $(BUILD)/placed.png $(BUILD)/routed.png $(BUILD)/routed_overflow.png $(BUILD)/final.png

$(BUILD)/placed.png: $(call stamp,$(BUILD)/placed.def flow/image.tcl)
	$(call run_image,flow/image.tcl,$(BUILD)/placed.def,$(BUILD)/placed)

$(BUILD)/routed.png: $(call stamp,$(BUILD)/global_route.def flow/image.tcl)
	$(call run_image,flow/image.tcl,$(BUILD)/global_route.def,$(BUILD)/routed)

# Overflow of the trial route, drawn from the router's congestion report
$(BUILD)/routed_overflow.png: $(call stamp,$(BUILD)/global_route.def flow/congestion_map.py)
	python3 flow/congestion_map.py $(FLOW_REPORTS)/global_route.congestion.rpt $(BUILD)/global_route.def $@

# Placement by unit for the README. Phony on purpose, like the datasheet
# tables, so that a missing DEF fails here and never starts the flow.
PLACEMENT_DEF ?= $(BUILD)/final.def

.PHONY: placement-picture

placement-picture:
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/placement_map.py \
	    -rd def=$(PLACEMENT_DEF) -rd lefs="$(KIT_LEFS)" -rd out=runs/placement.png

# ----------------------------------------------------------------------------
# Clock tree and trial global route
# ----------------------------------------------------------------------------
$(BUILD)/9_cts.odb: $(call stamp,$(BUILD)/8_detail_place.odb) $(call stage_inputs,cts)
	$(call run_layout,cts,$(BUILD)/8_detail_place.odb,$@)

$(BUILD)/10_global_route.odb: $(call stamp,$(BUILD)/9_cts.odb) $(call stage_inputs,global_route)
	$(call run_layout,global_route,$(BUILD)/9_cts.odb,$@)

$(BUILD)/global_route.def: $(call stamp,$(BUILD)/10_global_route.odb flow/write_def.tcl)
	$(call run_layout,write_def,$(BUILD)/10_global_route.odb,$@)

cts: $(BUILD)/9_cts.odb
route: $(BUILD)/10_global_route.odb $(BUILD)/routed.png $(BUILD)/routed_overflow.png

# ----------------------------------------------------------------------------
# Detailed route, ECO and final layout
# ----------------------------------------------------------------------------
$(BUILD)/11_detail_route.odb: $(call stamp,$(BUILD)/10_global_route.odb) $(call stage_inputs,detail_route)
	$(call run_layout,detail_route,$(BUILD)/10_global_route.odb,$@)

$(BUILD)/12_eco.odb: $(call stamp,$(BUILD)/11_detail_route.odb) $(call stage_inputs,eco)
	$(call run_layout,eco,$(BUILD)/11_detail_route.odb,$@)

$(BUILD)/final.odb: $(call stamp,$(BUILD)/12_eco.odb) $(call stage_inputs,final)
	$(call run_layout,final,$(BUILD)/12_eco.odb,$@)

$(BUILD)/final.def: $(BUILD)/final.odb

# GDS: the routed DEF with the kit's layouts of the cells and SRAMs
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
           $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

$(BUILD)/final.gds: $(call stamp,$(BUILD)/final.def flow/merge_gds.py)
	klayout -zz -r flow/merge_gds.py -rd def=$(BUILD)/final.def -rd out=$@ \
	    -rd platform=$(PLATFORM_DIR) -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" \
	    -rd top=$(DESIGN_TOP) > $(FLOW_LOGS)/merge_gds.log 2>&1 || (tail -20 $(FLOW_LOGS)/merge_gds.log; exit 1)

$(BUILD)/final.png: $(call stamp,$(BUILD)/final.def flow/image.tcl)
	$(call run_image,flow/image.tcl,$(BUILD)/final.def,$(BUILD)/final)

detail-route: $(BUILD)/11_detail_route.odb
eco: $(BUILD)/12_eco.odb
final: $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/final.png $(BUILD)/routed_overflow.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: $(BUILD)/placed.def
	$(call run_check,$<)

# Routed layout against constraints, macros, supplies, route and slack.
# Items that signoff/pending lists are reported as open and pass.
check-flow: $(BUILD)/final.def checks/flow_check.tcl signoff/pending
	FLOW_DIR=$(abspath $(FLOW_SCRIPTS)) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(abspath $(SDC_FILE)) \
	CHECK_DEF=$(abspath $<) CHECK_SPEF=$(abspath $(FLOW_REPORTS))/eco \
	CHECK_DRC=$(abspath $(FLOW_REPORTS))/eco.drc.rpt CHECK_REPORTS=$(abspath $(FLOW_REPORTS)) \
	PENDING=$(abspath signoff/pending) \
	$(IMAGE_TOOL) -no_init -exit checks/flow_check.tcl 2>&1 | tee $(FLOW_LOGS)/flow_check.log; \
	exit $${PIPESTATUS[0]}

# Slack of the flow's own timing against a sign-off run on the same layout,
# at the worst endpoints of each side
SIGNOFF_TIMING ?= build/signoff/$(DESIGN_TOP)/timing/func

timing-agreement: $(BUILD)/final.odb checks/timing_agreement.tcl
	FLOW_DIR=$(abspath $(FLOW_SCRIPTS)) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(abspath $(SDC_FILE)) \
	CHECK_DB=$(abspath $<) CHECK_SPEF=$(abspath $(FLOW_REPORTS))/eco SIGNOFF_TIMING=$(abspath $(SIGNOFF_TIMING)) \
	$(PNR_TOOL) -exit checks/timing_agreement.tcl 2>&1 | tee $(FLOW_LOGS)/timing_agreement.log; \
	exit $${PIPESTATUS[0]}

# Constraints of every sign-off mode on the placed layout
early-signoff: $(BUILD)/placed.def
	signoff run signoff/d2d.toml --early $< --out $(BUILD)/early

# Continuous integration: the flow through detailed routing and its ECO,
# then every check, failing at the end if any failed
ci-flow: $(BUILD)/final.def
	status=0; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-flow || status=1; \
	$(MAKE) early-signoff || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Datasheet tables
# ----------------------------------------------------------------------------
# The integration notes include the pin, supply and scan chain tables of a
# layout. Each table is written only when every pin and chain checks out.
PIN_TABLE_DEF      ?= $(BUILD)/final.def
CHAIN_TABLE_REPORT ?= $(dir $(PIN_TABLE_DEF))reports/scan_chains.txt
SCAN_CHAIN_COUNT   := $(shell awk '$$1 == "set" && $$2 == "scan_chain_count" { print $$3 }' $(FLOW_SCRIPTS)/settings.tcl)

.PHONY: datasheet-tables pin-table chain-table

datasheet-tables: pin-table chain-table

# Phony on purpose, so that a missing DEF fails here and never starts the flow
pin-table:
	python3 checks/pin_table.py --def $(PIN_TABLE_DEF) --interface $(LANE_MAP) \
	    --output doc/pin_table.rst --supply-output doc/supply_pins.rst \
	    --command "make pin-table PIN_TABLE_DEF=$(PIN_TABLE_DEF)"

chain-table:
	python3 checks/chain_table.py --chains $(CHAIN_TABLE_REPORT) --count $(SCAN_CHAIN_COUNT) \
	    --output doc/scan_chains.rst --command "make chain-table CHAIN_TABLE_REPORT=$(CHAIN_TABLE_REPORT)"

# ----------------------------------------------------------------------------
# Hand-off views, own checks and continuous integration
# ----------------------------------------------------------------------------
-include flow/views.mk
-include checks/checks.mk
-include checks/power.mk
-include tools/mutant_proofs.mk
-include ci.mk
