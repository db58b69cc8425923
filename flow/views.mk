# ============================================================================
# views.mk  Hand-off views and the equivalence check
# ============================================================================

include tools/equiv.mk

.PHONY: views equiv check-views clock-figures

# The layout may also be a saved copy, given by VIEW_DB, VIEW_DEF and VIEW_GDS
VIEW_DIR     ?= build/views
VIEW_DB      ?= $(BUILD)/final.odb
VIEW_DEF     ?= $(BUILD)/final.def
VIEW_GDS     ?= $(BUILD)/final.gds
VIEW_THREADS ?= 4

VIEW_MODES   := func shift
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

VIEW_STEM    := $(VIEW_DIR)/$(DESIGN_TOP)
VIEW_SPEFS   := $(patsubst %,$(VIEW_STEM)_%.spef,$(VIEW_CORNERS))
VIEW_LIBS    := $(foreach mode,$(VIEW_MODES),$(patsubst %,$(VIEW_STEM)_$(mode)_%.lib,$(VIEW_CORNERS)))
VIEW_SDCS    := $(patsubst %,$(VIEW_STEM)_%.sdc,$(VIEW_MODES))
VIEW_MODEL_SDC := $(VIEW_DIR)/work/$(DESIGN_TOP)_no_driver.sdc

VIEWS := $(VIEW_STEM).gds $(VIEW_STEM).lef $(VIEW_STEM).v $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)

views: $(VIEWS)
	@ls -l $(VIEWS)

# Router session: $(1) script, $(2) log name, $(3) database, $(4) further environment
define view_session
	mkdir -p $(VIEW_DIR)/logs
	FLOW_DIR=$(abspath $(FLOW_SCRIPTS)) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_TOP=$(DESIGN_TOP) \
	FLOW_THREADS=$(VIEW_THREADS) VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_DB=$(abspath $(3)) $(4) \
	$(PNR_TOOL) -exit $(FLOW_SCRIPTS)/$(1).tcl > $(VIEW_DIR)/logs/$(2).log 2>&1 \
	    || (tail -30 $(VIEW_DIR)/logs/$(2).log; exit 1)
endef

# ----------------------------------------------------------------------------
# Layout, netlist and abstract
# ----------------------------------------------------------------------------
$(VIEW_STEM).gds: $(VIEW_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEW_STEM).v: $(VIEW_DB) $(FLOW_SCRIPTS)/views_netlist.tcl
	$(call view_session,views_netlist,netlist,$<,VIEW_NETLIST=$(abspath $@))

# Netlist of an earlier stage, for checks before the layout is routed
$(VIEW_DIR)/stage/%.v: $(BUILD)/%.odb $(FLOW_SCRIPTS)/views_netlist.tcl
	mkdir -p $(@D)
	$(call view_session,views_netlist,netlist_$*,$<,VIEW_NETLIST=$(abspath $@))

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
$(VIEW_STEM).lef $(VIEW_SPEFS) &: $(VIEW_DB) $(FLOW_SCRIPTS)/views_layout.tcl
	$(call view_session,views_layout,layout,$<)

# ----------------------------------------------------------------------------
# Timing views and constraints
# ----------------------------------------------------------------------------
# The timing models are written from a copy of the constraints without
# set_driving_cell, because a model counts the driving cell into every arc
# of an input.
$(VIEW_MODEL_SDC): $(SDC_FILE)
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@if grep -q 'set_driving_cell' $@; then echo "views: set_driving_cell left in $@"; exit 1; fi

# One session for each mode and corner: $(1) mode
define view_lib_rule
$(VIEW_STEM)_$(1)_%.lib: $(VIEW_STEM)_%.spef $(VIEW_MODEL_SDC) $(FLOW_SCRIPTS)/views.tcl
	$$(call view_session,views,lib_$(1)_$$*,$(VIEW_DB),VIEW_CORNER=$$* VIEW_MODE=$(1) \
	    VIEW_SDC=$(abspath $(VIEW_MODEL_SDC)))
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call view_lib_rule,$(mode))))

$(VIEW_SDCS): $(VIEW_STEM)_%.sdc: $(VIEW_STEM)_slow_1p08V_125C.spef $(SDC_FILE) $(FLOW_SCRIPTS)/views_sdc.tcl
	$(call view_session,views_sdc,sdc_$*,$(VIEW_DB),VIEW_MODE=$* VIEW_SDC=$(abspath $(SDC_FILE)))

# ----------------------------------------------------------------------------
# Views read back
# ----------------------------------------------------------------------------
# The Liberty views are held to sign-off's port timing of the same layout,
# from a run of the slack check on the folder that holds VIEW_DEF.
VIEW_TIMING ?= $(VIEW_DIR)/signoff

$(VIEW_TIMING)/report.json: $(VIEW_DEF)
	signoff run signoff/d2d.toml --only slack -D layout=$(patsubst %/,%,$(dir $(VIEW_DEF))) -j $(VIEW_THREADS) --out $(VIEW_TIMING)

check-views: $(VIEW_STEM).lef $(VIEW_LIBS) $(VIEW_TIMING)/report.json checks/views_check.py
	python3 checks/views_check.py --top $(DESIGN_TOP) --lef $(VIEW_STEM).lef --def $(VIEW_DEF) \
	    --interface $(LANE_MAP) --liberty $(VIEW_LIBS) --timing $(VIEW_TIMING) \
	    --cell-libraries $(PLATFORM_DIR)/lib

# ----------------------------------------------------------------------------
# Clock and reset arrivals
# ----------------------------------------------------------------------------
VIEW_CLOCK_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEW_CLOCKS        := $(patsubst %,$(VIEW_DIR)/clocks_%.txt,$(VIEW_CLOCK_CORNERS))

clock-figures: $(VIEW_CLOCKS)
	@cat $^

$(VIEW_CLOCKS): $(VIEW_DIR)/clocks_%.txt: $(VIEW_STEM)_%.spef $(SDC_FILE) $(FLOW_SCRIPTS)/views_clocks.tcl
	$(call view_session,views_clocks,clocks_$*,$(VIEW_DB),VIEW_CORNER=$* VIEW_SDC=$(abspath $(SDC_FILE)))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The last netlist of the flow by default. Scan is stitched in layout, so
# the check holds scan_en low and leaves out scan_out, which the RTL ties
# low and the chains drive.
EQUIV_NETLIST   ?= $(VIEW_STEM).v
EQUIV_DIR       := $(VIEW_DIR)/equiv/$(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_LIBRARIES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_CLOCKS    := clk
EQUIV_HELD      := scan_en=0
EQUIV_REMOVED   := scan_out

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	$(call equiv_reference,$(EQUIV_DIR),$(EQUIV_LIBRARIES),$(EQUIV_REMOVED))
	tclsh $(FLOW_SCRIPTS)/views_drop_ports.tcl $< $(EQUIV_DIR)/inputs/netlist.v $(DESIGN_TOP) $(EQUIV_REMOVED)
	$(call run_equiv,$(EQUIV_DIR),$(EQUIV_LIBRARIES),$(EQUIV_CLOCKS),$(EQUIV_HELD))
