# Views of the routed block for the chip top, and their acceptance by a test top

# Routed database, DEF and GDS that the views are made from
VIEWS_SOURCE ?= $(BUILD)
VIEWS_DIR ?= $(VIEWS_SOURCE)/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_ODB = $(VIEWS_SOURCE)/11_eco.odb
export VIEWS_SOURCE VIEWS_DIR

# Modes and corners, each corner with its cell library and extraction rules
VIEW_MODES := func shift
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RC_NOM_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
VIEW_LIB_ss_100C_1v60 = $(SLOW_LIB)
VIEW_RULES_ss_100C_1v60 = $(RC_MAX_RULES)
VIEW_LIB_tt_025C_1v80 = $(TYPICAL_LIB)
VIEW_RULES_tt_025C_1v80 = $(RC_NOM_RULES)
VIEW_LIB_ff_n40C_1v95 = $(FAST_LIB)
VIEW_RULES_ff_n40C_1v95 = $(RC_MIN_RULES)

VIEW_RUNS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_LAYOUT_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.v .pg.v .lef _max.spef _min.spef)
VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEW_LAYOUT_FILES) \
              $(foreach run,$(VIEW_RUNS),$(VIEWS_DIR)/$(TOP)_$(run).sdc $(VIEWS_DIR)/$(TOP)_$(run).lib)

.PHONY: views abstract_check
views: $(VIEW_FILES)

# GDS that sign-off reads, its pins on the drawing datatype too
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_SOURCE)/$(TOP).gds flow/views_gds.py
	mkdir -p $(VIEWS_LOGS)
	$(GDS_RUN) flow/views_gds.py 2>&1 | tee $(VIEWS_LOGS)/gds.log
	test -s $@

# Netlists, abstract and parasitics
$(VIEW_LAYOUT_FILES) &: $(VIEWS_ODB) flow/views_layout.tcl $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(VIEWS_LOGS)
	$(PNR_RUN) flow/views_layout.tcl 2>&1 | tee $(VIEWS_LOGS)/layout.log
	scripts/check_log.sh $(VIEWS_LOGS)/layout.log

# Plain constraints and timing model of one mode and corner, each corner in
# sessions of its own
define view_timing
$(VIEWS_DIR)/$(TOP)_$(1)_$(2).sdc: $(VIEWS_ODB) flow/views_sdc.tcl $(CONSTRAINTS) $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(VIEWS_LOGS)
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIB=$(VIEW_LIB_$(2)) VIEW_RULES=$(VIEW_RULES_$(2)) \
	  $(PNR_RUN) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_LOGS)/sdc_$(1)_$(2).log
	scripts/check_log.sh $(VIEWS_LOGS)/sdc_$(1)_$(2).log

$(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib: $(VIEWS_DIR)/$(TOP)_$(1)_$(2).sdc flow/views_liberty.tcl
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIB=$(VIEW_LIB_$(2)) VIEW_RULES=$(VIEW_RULES_$(2)) \
	  $(PNR_RUN) flow/views_liberty.tcl 2>&1 | tee $(VIEWS_LOGS)/liberty_$(1)_$(2).log
	scripts/check_log.sh $(VIEWS_LOGS)/liberty_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing,$(mode),$(corner)))))

# Acceptance by a test top: the abstract's pins against the GDS, then the
# top placed, repaired for hold and routed with the abstract as a macro, timed
# at every mode and corner with the models and its own constraints, and each
# port slack of the block compared with the routed block's own, on the same
# boundary and with the block's plain constraints. The top itself must meet
# setup and hold in every run.
# ABSTRACT_VIEWS names another folder of abstract, models and constraints,
# such as a copy with a fault put in on purpose.
ABSTRACT_VIEWS ?= $(VIEWS_DIR)
ABSTRACT_BUILD ?= $(VIEWS_DIR)/abstract_top
ABSTRACT_CASE := tests/cases/abstract_top
ABSTRACT_LIMIT := 0.050
ABSTRACT_LEF = $(ABSTRACT_VIEWS)/$(TOP).lef
ABSTRACT_TOP_SDC = $(ABSTRACT_CASE)/top.sdc
export ABSTRACT_BUILD ABSTRACT_LEF ABSTRACT_TOP_SDC

# Timing of the test top, then of the routed block on the top's boundary, at
# one mode and corner
define abstract_timing
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIB=$(VIEW_LIB_$(2)) VIEW_RULES=$(VIEW_RULES_$(2)) \
	  ABSTRACT_LIB=$(ABSTRACT_VIEWS)/$(TOP)_$(1)_$(2).lib \
	  $(PNR_RUN) $(ABSTRACT_CASE)/top_timing.tcl > $(ABSTRACT_BUILD)/top_$(1)_$(2).log 2>&1
	grep '^top_timing: wrote' $(ABSTRACT_BUILD)/top_$(1)_$(2).log
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIB=$(VIEW_LIB_$(2)) VIEW_RULES=$(VIEW_RULES_$(2)) \
	  ABSTRACT_SDC=$(ABSTRACT_VIEWS)/$(TOP)_$(1)_$(2).sdc \
	  $(PNR_RUN) $(ABSTRACT_CASE)/block_timing.tcl > $(ABSTRACT_BUILD)/block_$(1)_$(2).log 2>&1
	grep '^block_timing: wrote' $(ABSTRACT_BUILD)/block_$(1)_$(2).log

endef

# A failed pin comparison lets the rest run, so that a moved pin shows in
# the routes and slacks too; the verdict at the end counts it.
abstract_check: $(VIEW_FILES) $(CELLS)/flow_dont_use.txt
	mkdir -p $(ABSTRACT_BUILD)
	$(GDS_RUN) $(ABSTRACT_CASE)/pins.py $(ABSTRACT_LEF) $(VIEWS_DIR)/$(TOP).gds > $(ABSTRACT_BUILD)/pins.log 2>&1 \
	  || echo "abstract_check: the pin comparison failed, see $(ABSTRACT_BUILD)/pins.log"
	tail -1 $(ABSTRACT_BUILD)/pins.log
	tclsh $(ABSTRACT_CASE)/netlist.tcl $(ABSTRACT_LEF) $(ABSTRACT_BUILD)/abstract_top.v
	ABSTRACT_LIB=$(ABSTRACT_VIEWS)/$(TOP)_func_ss_100C_1v60.lib ABSTRACT_FAST_LIB=$(ABSTRACT_VIEWS)/$(TOP)_func_ff_n40C_1v95.lib \
	  $(PNR_RUN) $(ABSTRACT_CASE)/layout.tcl > $(ABSTRACT_BUILD)/layout.log 2>&1 \
	  || echo "abstract_check: the test top's layout failed, see $(ABSTRACT_BUILD)/layout.log"
	grep '^abstract_top: \|^Error' $(ABSTRACT_BUILD)/layout.log
	grep -qx 'abstract_top: LAYOUT PASS' $(ABSTRACT_BUILD)/layout.log || { echo "ABSTRACT CHECK FAIL"; exit 1; }
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call abstract_timing,$(mode),$(corner))))
	tclsh $(ABSTRACT_CASE)/compare.tcl $(ABSTRACT_BUILD) $(ABSTRACT_LIMIT) $(VIEW_RUNS) 2>&1 | tee $(ABSTRACT_BUILD)/compare.log \
	  || echo "abstract_check: the test top's timing or the slack comparison failed"
	if grep -qx 'PIN CHECK PASS' $(ABSTRACT_BUILD)/pins.log && grep -q '^TOP TIMING PASS' $(ABSTRACT_BUILD)/compare.log \
	  && grep -q '^PORT SLACKS PASS' $(ABSTRACT_BUILD)/compare.log; \
	then echo "ABSTRACT CHECK PASS"; else echo "ABSTRACT CHECK FAIL"; exit 1; fi
