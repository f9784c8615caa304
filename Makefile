# PNM echo locator build

include flow/config.mk

CELLS := build/cells
CELL_LEF := $(CELLS)/sky130_fd_sc_hd.lef
MACROS := build/macros
SRAM_LIB := $(MACROS)/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(MACROS)/$(SRAM).lef
SRAM_ANTENNA := $(MACROS)/$(SRAM)_antenna.tsv
CONSTRAINTS := $(wildcard constraints/*.sdc)
NETLIST := $(BUILD)/synth/$(TOP).v
LOGS := $(BUILD)/logs

include tools/tools.mk

BUILD_DIR = $(BUILD)
DONT_USE_FILE = $(CELLS)/flow_dont_use.txt
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(NETLIST)
SYNTH_SDC = constraints/synthesis.sdc
export TOP BUILD_DIR THREADS PLACE_SEED RTL_FILES SLOW_LIB FAST_LIB TECH_LEF CELL_LEF SRAM_LIB SRAM_LEF CLOCK_GATE
export RC_MAX_RULES RC_MIN_RULES CELL_GDS SRAM_GDS LAYER_TECH
export DONT_USE_FILE SYNTH_DIR SYNTH_NETLIST SYNTH_SDC

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: congestion_picture clock_picture signoff all cells macros synth floorplan pdn scan_swap global_place scan_stitch detail_place \
        placed picture check_floorplan equivalence equivalence_routed equivalence_rtl early ci power_sources clean \
        spare_cells clone_gates clock_tree repair_hold global_route detail_route clock_balance eco gds routed_picture \
        check_clock_tree check_routed check_reset_ends

# Included files may hold rules, so the default goal is named
.DEFAULT_GOAL := all
all: placed

# Approved cells and run-time SRAM views
cells: $(CELLS)/dont_use.txt $(CELL_LEF)
$(CELLS)/dont_use.txt $(CELLS)/flow_dont_use.txt &: flow/cell_list.tcl $(SLOW_LIB)
	tclsh flow/cell_list.tcl $(SLOW_LIB) $(CELLS)
$(CELL_LEF): flow/cell_views.tcl $(CELL_KIT_LEF)
	tclsh flow/cell_views.tcl $(CELL_KIT_LEF) $(CELLS)

macros: $(SRAM_LIB) $(SRAM_LEF)
$(SRAM_ANTENNA): flow/sram_antenna.tcl $(SRAM_KIT_SPICE) $(SRAM_KIT_LEF)
	tclsh flow/sram_antenna.tcl $(SRAM_KIT_SPICE) $(SRAM_KIT_LEF) $@
$(SRAM_LIB) $(SRAM_LEF) &: flow/macro_views.tcl $(SRAM_KIT_LIB) $(SRAM_KIT_LEF) $(SRAM_ANTENNA)
	tclsh flow/macro_views.tcl $(SRAM_KIT_LIB) $(SRAM_KIT_LEF) $(SRAM_ANTENNA) $(MACROS)

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(RTL_FILES) tools/synth.tcl $(CONSTRAINTS) $(CELLS)/flow_dont_use.txt $(CELL_LEF) $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(BUILD)/synth $(LOGS)
	$(SYNTH_RUN) 2>&1 | tee $(LOGS)/0_synth.log
	scripts/check_log.sh $(LOGS)/0_synth.log '$(SYNTH_LOG_ERRORS)'

# Layout stages, each from the checkpoint before it. Only the timing-driven
# stages depend on the constraints, so an edit there restarts at placement.
define stage
$(1): $(BUILD)/$(2).odb
$(BUILD)/$(2).odb: flow/$(1).tcl flow/setup.tcl $(3)
	mkdir -p $(LOGS)
	$(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(2).log
	scripts/check_log.sh $(LOGS)/$(2).log
endef

$(eval $(call stage,floorplan,1_floorplan,$(NETLIST)))
$(eval $(call stage,pdn,2_pdn,$(BUILD)/1_floorplan.odb))
$(eval $(call stage,scan_swap,3_scan_swap,$(BUILD)/2_pdn.odb))
$(eval $(call stage,global_place,4_global_place,$(BUILD)/3_scan_swap.odb $(CONSTRAINTS)))
$(eval $(call stage,spare_cells,4_spare_cells,$(BUILD)/4_global_place.odb))
$(eval $(call stage,scan_stitch,5_scan_stitch,$(BUILD)/4_spare_cells.odb))
$(eval $(call stage,detail_place,6_detail_place,$(BUILD)/5_scan_stitch.odb $(CONSTRAINTS)))

placed: $(BUILD)/6_clone_gates.odb

$(eval $(call stage,clone_gates,6_clone_gates,$(BUILD)/6_detail_place.odb $(CONSTRAINTS)))
$(eval $(call stage,clock_tree,7_clock_tree,$(BUILD)/6_clone_gates.odb flow/clock_pads.tcl $(CONSTRAINTS)))
$(eval $(call stage,repair_hold,8_repair_hold,$(BUILD)/7_clock_tree.odb $(CONSTRAINTS)))
$(eval $(call stage,global_route,9_global_route,$(BUILD)/8_repair_hold.odb $(CONSTRAINTS)))
$(eval $(call stage,detail_route,10_detail_route,$(BUILD)/9_global_route.odb))
$(eval $(call stage,clock_balance,10_clock_balance,$(BUILD)/10_detail_route.odb flow/clock_pads.tcl $(CONSTRAINTS)))
$(eval $(call stage,eco,11_eco,$(BUILD)/10_clock_balance.odb tools/routed_repair.tcl))

# GDS of the routed design
gds: $(BUILD)/$(TOP).gds
$(BUILD)/$(TOP).gds: $(BUILD)/11_eco.odb flow/gds.py
	$(GDS_RUN) flow/gds.py 2>&1 | tee $(LOGS)/gds.log
	test -s $@

# Picture of the routed design
routed_picture: runs/routed_layout.png
runs/routed_layout.png: $(BUILD)/11_eco.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/11_eco.def PICTURE=$@ $(IMAGE_RUN) flow/picture.tcl 2>&1 | tee $(LOGS)/routed_picture.log
	test -s $@

# Own checks of the routed design
check_routed: $(BUILD)/11_eco.odb
	CHECK_PART=routed $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_routed.log
	$(PNR_RUN) scripts/audit_cells.tcl 2>&1 | tee $(LOGS)/audit_cells.log
	$(PNR_RUN) scripts/check_hold_area.tcl 2>&1 | tee $(LOGS)/check_hold_area.log
	CHECK_ODB=$(BUILD)/11_eco.odb $(PNR_RUN) scripts/check_clock_tree.tcl 2>&1 | tee $(LOGS)/check_clock_tree_routed.log
	$(MAKE) check_reset_ends

# The reset ports reach only asynchronous set and reset pins in scan mode
RESET_ENDS_ODB ?= $(BUILD)/11_eco.odb
check_reset_ends: $(CELLS)/flow_dont_use.txt $(CELL_LEF) $(SRAM_LIB) $(SRAM_LEF)
	CHECK_ODB=$(RESET_ENDS_ODB) $(PNR_RUN) scripts/check_reset_ends.tcl 2>&1 | tee $(LOGS)/check_reset_ends.log
	grep -qx 'RESET ENDS PASS' $(LOGS)/check_reset_ends.log

# Metal-only change on a routed base: the connections of CHANGE_LIST made and
# broken, only the nets that they touch routed again, and the wiring of every
# other net compared with the base's. The base is no prerequisite, so that a
# missing one fails the stage rather than starting the flow. The base check
# runs first and stops the stage when it fails.
.PHONY: metal_change
CHANGE_BASE ?= $(BUILD)
CHANGE_LIST ?=
CHANGE_DIR ?= $(BUILD)/metal_change
CHANGE_BASE_CHECK ?= $(MAKE) check_base BASE_ODB=$(CHANGE_BASE)/11_eco.odb
CHANGE_ANTENNA_REPAIR ?= jumpers
metal_change: $(CELLS)/flow_dont_use.txt $(CELL_LEF) $(SRAM_LIB) $(SRAM_LEF)
	test -n "$(CHANGE_LIST)" || { echo "metal_change: name the change list in CHANGE_LIST"; exit 1; }
	mkdir -p $(CHANGE_DIR)
	$(CHANGE_BASE_CHECK) 2>&1 | tee $(CHANGE_DIR)/check_base.log
	! grep -q '^BASE LAYERS FAIL' $(CHANGE_DIR)/check_base.log
	rm -f $(CHANGE_DIR)/12_metal_change.* $(CHANGE_DIR)/$(TOP).gds $(CHANGE_DIR)/touched_nets.txt
	CHANGE_BASE=$(CHANGE_BASE) CHANGE_LIST=$(CHANGE_LIST) CHANGE_DIR=$(CHANGE_DIR) \
	  CHANGE_ANTENNA_REPAIR=$(CHANGE_ANTENNA_REPAIR) $(PNR_RUN) flow/metal_change.tcl 2>&1 | tee $(CHANGE_DIR)/metal_change.log
	scripts/check_log.sh $(CHANGE_DIR)/metal_change.log
	python3 scripts/compare_wiring.py $(CHANGE_BASE)/11_eco.def $(CHANGE_DIR)/12_metal_change.def \
	  $(CHANGE_DIR)/touched_nets.txt 2>&1 | tee $(CHANGE_DIR)/compare_wiring.log
	GDS_DEF=$(CHANGE_DIR)/12_metal_change.def GDS_OUT=$(CHANGE_DIR)/$(TOP).gds \
	  $(GDS_RUN) flow/gds.py 2>&1 | tee $(CHANGE_DIR)/gds.log
	test -s $(CHANGE_DIR)/$(TOP).gds

# Rehearsal of the metal-only change on a scratch copy of the routed base:
# one spare inverter pair put into one net of each domain, which keeps the
# function, judged by the sign-off command's routing, antenna, equivalence
# and frozen checks in a scratch configuration of their own, and by the
# own check that each new contact lands inside the li1 of its pin. The base
# overflows at global routing (signoff/pending), so the stage allows it.
.PHONY: metal_change_rehearsal
REHEARSAL_DIR ?= $(BUILD)/rehearsal
# Rehearsal list for the routed base: the inverter pair of the nearest spare
# group of each register's domain before every load of the register
.PHONY: rehearsal_list
REHEARSAL_TARGETS ?= u_capture.stage\[3\]\[10\] core_clk u_fifo_in.mem\[3\]\[5\] host_clk
rehearsal_list: $(CELLS)/flow_dont_use.txt $(CELL_LEF) $(SRAM_LIB) $(SRAM_LEF)
	REHEARSAL_BASE_ODB=$(BUILD)/11_eco.odb REHEARSAL_SPARES=$(BUILD)/spare_cells.tsv \
	  REHEARSAL_OUT=tests/cases/metal_change/rehearsal.tsv REHEARSAL_TARGETS='$(REHEARSAL_TARGETS)' \
	  REHEARSAL_BASE_NAME="(DEF sha256 $$(sha256sum $(BUILD)/11_eco.def | cut -c1-16))" \
	  $(PNR_RUN) scripts/rehearsal_list.tcl 2>&1 | tee $(LOGS)/rehearsal_list.log

metal_change_rehearsal:
	rm -rf $(REHEARSAL_DIR)
	mkdir -p $(REHEARSAL_DIR)/base
	cp $(BUILD)/11_eco.odb $(BUILD)/11_eco.def $(BUILD)/spare_cells.tsv $(REHEARSAL_DIR)/base/
	ALLOW_CONGESTION=1 $(MAKE) metal_change CHANGE_BASE=$(REHEARSAL_DIR)/base CHANGE_DIR=$(REHEARSAL_DIR)/change \
	  CHANGE_LIST=tests/cases/metal_change/rehearsal.tsv
	status=0; \
	signoff run tests/cases/metal_change/rehearsal.toml --only routing,antenna,equiv,frozen \
	  --out $(REHEARSAL_DIR)/signoff -D base=$(REHEARSAL_DIR)/base -D change=$(REHEARSAL_DIR)/change \
	  2>&1 | tee $(REHEARSAL_DIR)/signoff.log || status=1; \
	LANDING_ODB=$(REHEARSAL_DIR)/change/12_metal_change.odb LANDING_NETS=$(REHEARSAL_DIR)/change/touched_nets.txt \
	  $(PNR_RUN) scripts/check_li1_landings.tcl 2>&1 | tee $(REHEARSAL_DIR)/check_li1_landings.log || status=1; \
	grep -qx 'LI1 LANDINGS PASS' $(REHEARSAL_DIR)/check_li1_landings.log || status=1; \
	exit $$status

# Lists that the metal-only change must refuse: each refuse_*.tsv under
# tests/cases/metal_change stops the stage with the message named on its
# first line, before anything is routed
.PHONY: metal_change_refusals
REFUSALS_DIR ?= $(BUILD)/metal_change_refusals
metal_change_refusals: $(CELLS)/flow_dont_use.txt $(CELL_LEF) $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(REFUSALS_DIR)
	status=0; count=0; refused=0; \
	for list in tests/cases/metal_change/refuse_*.tsv; do \
	  count=$$((count + 1)); name=$$(basename $$list .tsv); log=$(REFUSALS_DIR)/$$name.log; \
	  expected=$$(sed -n '1s/^# expect: //p' $$list); \
	  if CHANGE_BASE=$(CHANGE_BASE) CHANGE_LIST=$$list CHANGE_DIR=$(REFUSALS_DIR)/$$name \
	       $(PNR_RUN) flow/metal_change.tcl > $$log 2>&1; then \
	    echo "refusals: $$name was accepted"; status=1; \
	  elif [ -n "$$expected" ] && grep '^FLOW FAIL: ' $$log | grep -qF -- "$$expected"; then \
	    echo "refusals: $$name: $$(grep '^FLOW FAIL: ' $$log)"; refused=$$((refused + 1)); \
	  else \
	    echo "refusals: $$name stopped otherwise: $$(tail -n 1 $$log)"; status=1; \
	  fi; \
	done; \
	echo "refusals: $$refused of $$count lists refused as expected"; \
	if [ $$status -eq 0 ] && [ $$count -gt 0 ]; then echo "REFUSALS PASS"; else echo "REFUSALS FAIL"; exit 1; fi

# Cell-list audit of a routed database, written as a document for hand-off.
# The database is no prerequisite, so that a missing one fails the audit
# rather than starting the flow.
.PHONY: audit
AUDIT_ODB ?= $(BUILD)/11_eco.odb
AUDIT_DIR ?= $(BUILD)/audit
audit: $(CELLS)/dont_use.txt
	mkdir -p $(AUDIT_DIR)
	CHECK_ODB=$(AUDIT_ODB) AUDIT_DIR=$(AUDIT_DIR) $(PNR_RUN) scripts/audit_cells.tcl 2>&1 | tee $(AUDIT_DIR)/audit_cells.log
	test -s $(AUDIT_DIR)/cell_audit.rst

# Spare cell groups of a routed database against the list of their stage:
# places, ties, chains, clocks, tie wires and reach. Neither the database
# nor the list is a prerequisite, so that a missing one fails the check
# rather than starting the flow. The database's checksum is compared after
# the run, because the check must leave it as it was. SPARES_CHANGE_LIST
# names the change list of a metal-only change, whose spares are then
# checked against that list.
.PHONY: check_spares
SPARES_ODB ?= $(BUILD)/11_eco.odb
SPARES_LIST ?= $(BUILD)/spare_cells.tsv
SPARES_LOG ?= $(LOGS)/check_spares.log
SPARES_CHANGE_LIST ?=
SPARES_AREA_BAND ?= 1.2 2.8
check_spares: $(CELLS)/flow_dont_use.txt $(CELL_LEF) $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(dir $(SPARES_LOG))
	before=$$(md5sum 2>/dev/null < $(SPARES_ODB) || true); \
	SPARES_ODB=$(SPARES_ODB) SPARES_LIST=$(SPARES_LIST) SPARES_CHANGE_LIST=$(SPARES_CHANGE_LIST) SPARES_AREA_BAND="$(SPARES_AREA_BAND)" \
	  $(PNR_RUN) scripts/check_spares.tcl 2>&1 | tee $(SPARES_LOG) || status=1; \
	after=$$(md5sum 2>/dev/null < $(SPARES_ODB) || true); \
	test "$$before" = "$$after" || { echo "check_spares: $(SPARES_ODB) changed during the check"; exit 1; }; \
	test "$$(grep -x 'SPARES PASS\|SPARES FAIL' $(SPARES_LOG) | tail -n 1)" = "SPARES PASS"; \
	exit $${status:-0}

# Bad copies of the routed database and list, one for each fault, and the
# spare cell check run on the good pair and on every bad one. The target
# fails unless the good pair passes and every bad input fails with the line
# that tests/cases/spare_faults/expected.txt gives for its fault.
.PHONY: spare_faults check_spare_faults
SPARE_FAULT_DIR ?= $(BUILD)/spare_faults
SPARE_DB_FAULTS := floating_input connected_output flop_drives_logic tie_drives_logic moved_cell changed_master \
                   removed_group in_use dont_touch_cleared gated_clock tie_wire_removed tie_in_li1 north_strip
SPARE_LIST_FAULTS := empty_list unparsed_line unknown_master
spare_faults: $(CELLS)/flow_dont_use.txt $(CELL_LEF) $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(SPARE_FAULT_DIR)
	for fault in $(SPARE_DB_FAULTS) $(SPARE_LIST_FAULTS); do \
	  FAULT=$$fault FAULT_DIR=$(SPARE_FAULT_DIR) SPARES_ODB=$(SPARES_ODB) SPARES_LIST=$(SPARES_LIST) \
	    $(PNR_RUN) tests/cases/spare_faults/make_faults.tcl 2>&1 | tee $(SPARE_FAULT_DIR)/make_$$fault.log; \
	done

check_spare_faults: spare_faults
	status=0; \
	$(MAKE) --no-print-directory check_spares SPARES_LOG=$(SPARE_FAULT_DIR)/good.log > /dev/null || status=1; \
	echo "check_spare_faults: good: $$(tail -n 1 $(SPARE_FAULT_DIR)/good.log)"; \
	for fault in $(SPARE_DB_FAULTS) $(SPARE_LIST_FAULTS) missing_odb missing_list; do \
	  odb=$(SPARES_ODB); list=$(SPARES_LIST); \
	  case " $(SPARE_DB_FAULTS) " in *" $$fault "*) odb=$(SPARE_FAULT_DIR)/$$fault.odb;; esac; \
	  case " $(SPARE_LIST_FAULTS) " in *" $$fault "*) list=$(SPARE_FAULT_DIR)/$$fault.tsv;; esac; \
	  test $$fault = missing_odb && odb=$(SPARE_FAULT_DIR)/absent.odb; \
	  test $$fault = missing_list && list=$(SPARE_FAULT_DIR)/absent.tsv; \
	  if $(MAKE) --no-print-directory check_spares SPARES_ODB=$$odb SPARES_LIST=$$list \
	       SPARES_LOG=$(SPARE_FAULT_DIR)/$$fault.log > /dev/null 2>&1; then status=1; fi; \
	  echo "check_spare_faults: $$fault: $$(tail -n 1 $(SPARE_FAULT_DIR)/$$fault.log)," \
	       "$$(grep -c ': FAIL: ' $(SPARE_FAULT_DIR)/$$fault.log) failures"; \
	  pattern=$$(awk -F '\t' -v fault=$$fault '$$1 == fault {print $$2}' tests/cases/spare_faults/expected.txt); \
	  if test -z "$$pattern" || ! grep -Eq "$$pattern" $(SPARE_FAULT_DIR)/$$fault.log; then \
	    echo "check_spare_faults: $$fault: no line matches '$$pattern'"; status=1; \
	  fi; \
	done; \
	area=$$(sed -n 's/^check_spares: spare area [0-9]* um2, \([0-9.]*\)% .*/\1/p' $(SPARE_FAULT_DIR)/good.log); \
	band="1.2 $$(awk -v area=$$area 'BEGIN {printf "%.2f", area - 0.01}')"; \
	if test -z "$$area" || $(MAKE) --no-print-directory check_spares SPARES_AREA_BAND="$$band" \
	     SPARES_LOG=$(SPARE_FAULT_DIR)/area_band.log > /dev/null 2>&1; then status=1; fi; \
	echo "check_spare_faults: area_band ($$band): $$(tail -n 1 $(SPARE_FAULT_DIR)/area_band.log)"; \
	grep -q 'FAIL: spare area .* outside' $(SPARE_FAULT_DIR)/area_band.log || \
	  { echo "check_spare_faults: area_band: no line names the spare area"; status=1; }; \
	exit $$status

# The spare cell check on a changed database and its change list: the test
# list tests/cases/spare_change_faults/good_change.tsv made by the metal-only
# change on a copy of the routed base, the check run on that good pair, then
# on bad lists made from it and on mismatched pairs. The target fails unless
# the good pair passes and every bad input fails with the line that
# tests/cases/spare_change_faults/expected.txt gives for it. The change is a
# test input and not a release change, so the base digest check is skipped.
.PHONY: spare_change_faults
SPARE_CHANGE_DIR ?= $(BUILD)/spare_change_faults
SPARE_CHANGE_GOOD := tests/cases/spare_change_faults/good_change.tsv
SPARE_CHANGE_ODB := $(SPARE_CHANGE_DIR)/change/12_metal_change.odb
SPARE_CHANGE_FAULTS := unlisted_spare unused_spare left_open unknown_spare unparsed_line empty_list missing_list \
                       base_database no_list
spare_change_faults: $(CELLS)/flow_dont_use.txt $(CELL_LEF) $(SRAM_LIB) $(SRAM_LEF)
	rm -rf $(SPARE_CHANGE_DIR)
	mkdir -p $(SPARE_CHANGE_DIR)/base
	cp $(BUILD)/11_eco.odb $(BUILD)/11_eco.def $(BUILD)/spare_cells.tsv $(SPARE_CHANGE_DIR)/base/
	ALLOW_CONGESTION=1 $(MAKE) metal_change CHANGE_BASE=$(SPARE_CHANGE_DIR)/base CHANGE_DIR=$(SPARE_CHANGE_DIR)/change \
	  CHANGE_LIST=$(SPARE_CHANGE_GOOD) CHANGE_BASE_CHECK=true
	awk -F '\t' '$$2 != "spare_46_nor_0"' $(SPARE_CHANGE_GOOD) > $(SPARE_CHANGE_DIR)/unlisted_spare.tsv
	{ cat $(SPARE_CHANGE_GOOD); printf 'disconnect\tspare_46_nand_1\tA\nconnect\tspare_46_nand_1\tA\tspare_46_nand_0_y\n'; } \
	  > $(SPARE_CHANGE_DIR)/unused_spare.tsv
	{ cat $(SPARE_CHANGE_GOOD); printf 'disconnect\tspare_46_mux\tA1\n'; } > $(SPARE_CHANGE_DIR)/left_open.tsv
	{ cat $(SPARE_CHANGE_GOOD); printf 'disconnect\tspare_99_inv_0\tA\n'; } > $(SPARE_CHANGE_DIR)/unknown_spare.tsv
	{ cat $(SPARE_CHANGE_GOOD); printf 'connect\tspare_46_nand_1\tA\n'; } > $(SPARE_CHANGE_DIR)/unparsed_line.tsv
	grep '^#' $(SPARE_CHANGE_GOOD) > $(SPARE_CHANGE_DIR)/empty_list.tsv
	status=0; \
	$(MAKE) --no-print-directory check_spares SPARES_ODB=$(SPARE_CHANGE_ODB) SPARES_CHANGE_LIST=$(SPARE_CHANGE_GOOD) \
	  SPARES_LOG=$(SPARE_CHANGE_DIR)/good.log > /dev/null || status=1; \
	echo "spare_change_faults: good: $$(tail -n 1 $(SPARE_CHANGE_DIR)/good.log)"; \
	for fault in $(SPARE_CHANGE_FAULTS); do \
	  odb=$(SPARE_CHANGE_ODB); list=$(SPARE_CHANGE_DIR)/$$fault.tsv; \
	  case $$fault in \
	    missing_list) list=$(SPARE_CHANGE_DIR)/absent.tsv;; \
	    base_database) odb=$(SPARE_CHANGE_DIR)/base/11_eco.odb; list=$(SPARE_CHANGE_GOOD);; \
	    no_list) list=;; \
	  esac; \
	  if $(MAKE) --no-print-directory check_spares SPARES_ODB=$$odb SPARES_CHANGE_LIST=$$list \
	       SPARES_LOG=$(SPARE_CHANGE_DIR)/$$fault.log > /dev/null 2>&1; then status=1; fi; \
	  echo "spare_change_faults: $$fault: $$(tail -n 1 $(SPARE_CHANGE_DIR)/$$fault.log)," \
	       "$$(grep -c ': FAIL: ' $(SPARE_CHANGE_DIR)/$$fault.log) failures"; \
	  pattern=$$(awk -F '\t' -v fault=$$fault '$$1 == fault {print $$2}' tests/cases/spare_change_faults/expected.txt); \
	  if test -z "$$pattern" || ! grep -Eq "$$pattern" $(SPARE_CHANGE_DIR)/$$fault.log; then \
	    echo "spare_change_faults: $$fault: no line matches '$$pattern'"; status=1; \
	  fi; \
	done; \
	exit $$status

# Own check of the core tree's insertion and skew at the slow corner
check_clock_tree: $(BUILD)/7_clock_tree.odb
	$(PNR_RUN) scripts/check_clock_tree.tcl 2>&1 | tee $(LOGS)/check_clock_tree.log

# Picture of the placed design
picture: runs/placed_layout.png
runs/placed_layout.png: $(BUILD)/6_detail_place.odb flow/picture.tcl
	$(IMAGE_RUN) flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log
	test -s $@

# Own check of the placed design against the floorplan and scan targets
# The floorplan check's bound parts on the flow's bound list and on bad
# copies of it (tests/cases/bound_faults/run.sh): port gates put into the
# capture bound fail at placement and are accepted at their pins when
# routed; the transform's group gate put into it fails when routed
.PHONY: bound_faults
BOUND_FAULT_DIR ?= $(BUILD)/bound_faults
bound_faults: $(BUILD)/6_detail_place.odb $(BUILD)/11_eco.odb
	BOUND_LIST=$(LOGS)/bounds.tsv BOUND_FAULT_DIR=$(BOUND_FAULT_DIR) BOUND_RUN="$(PNR_RUN)" \
	  bash tests/cases/bound_faults/run.sh 2>&1 | tee $(BOUND_FAULT_DIR).log
	grep -qx 'BOUND FAULT TESTS PASS' $(BOUND_FAULT_DIR).log

check_floorplan: $(BUILD)/6_detail_place.odb
	CHECK_PART=start $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	CHECK_PART=regions $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee -a $(LOGS)/check_floorplan.log
	CHECK_PART=placed $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee -a $(LOGS)/check_floorplan.log

# Equivalence of the placed netlist, with its clock gate copies, against the RTL
equivalence: $(BUILD)/6_clone_gates.odb
	mkdir -p $(LOGS)
	$(call EQUIV_RUN,placed,$<) 2>&1 | tee $(LOGS)/equivalence.log

# Netlist of the routed design
$(BUILD)/11_eco.v: $(BUILD)/11_eco.odb flow/routed_netlist.tcl
	mkdir -p $(LOGS)
	$(PNR_RUN) flow/routed_netlist.tcl 2>&1 | tee $(LOGS)/routed_netlist.log
	scripts/check_log.sh $(LOGS)/routed_netlist.log
	test -s $@

# Equivalence of the routed netlist against the RTL. Point
# EQUIV_ROUTED_NETLIST at the sign-off run's final netlist to check that one.
EQUIV_ROUTED_NETLIST ?= $(BUILD)/11_eco.v
equivalence_routed: $(EQUIV_ROUTED_NETLIST)
	mkdir -p $(LOGS)
	$(call EQUIV_RUN,routed,$(EQUIV_ROUTED_NETLIST)) 2>&1 | tee $(LOGS)/equivalence_routed.log

# An earlier release's RTL against the routed netlist in functional mode,
# for an RTL change that must not be seen there; EQUIV_RTL_SCAN=free leaves
# scan_mode free, which fails where the change is in scan mode
EQUIV_RTL_COMMIT ?= f87e8af
EQUIV_RTL_SCAN ?= low
equivalence_rtl: $(BUILD)/equivalence_routed/in/net.v
	mkdir -p $(LOGS)
	$(call EQUIV_RTL_RUN,$(EQUIV_RTL_COMMIT),$<,$(EQUIV_RTL_SCAN)) 2>&1 | tee $(LOGS)/equivalence_rtl_$(EQUIV_RTL_SCAN).log

# Constraints and taps of the placed design
early: $(BUILD)/6_clone_gates.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/6_clone_gates.def

# Continuous integration: the lock, sources, bench, coverage, mutants and
# planted faults, the four-state reset simulation of the RTL, the core reset
# sweep, then the flow to placement with its
# own checks, the equivalence check and the early sign-off run. Every part
# runs even when an earlier one fails, and the target fails if any did.
CI_CHECKS ?= lock,design,bench,coverage,mutants,faults
ci:
	status=0; \
	signoff run signoff/$(TOP).toml --only $(CI_CHECKS) || status=1; \
	$(MAKE) reset_sim || status=1; \
	$(MAKE) core_reset_sweep || status=1; \
	$(MAKE) -k placed equivalence early || status=1; \
	$(MAKE) check_floorplan || { grep -q '^check_floorplan ' signoff/pending \
	  && echo "ci: check_floorplan fails, listed open in signoff/pending"; } || status=1; \
	exit $$status

# Whole sign-off of the routed block, followed by the own checks beside it.
# Global routing still overflows (signoff/pending), so this run allows it.
SIGNOFF_OUT := build/signoff/$(TOP)
signoff:
	ALLOW_CONGESTION=1 $(MAKE) gds
	status=0; \
	signoff run signoff/$(TOP).toml || status=1; \
	$(MAKE) -k check_routed check_clock_tree || status=1; \
	$(MAKE) -k scan_shift reset_sim reset_sim_netlist SIM_NETLIST=$(SIGNOFF_OUT)/layout/final.v || status=1; \
	$(MAKE) check_gate_copies GATE_COPIES_NETLIST=$(SIGNOFF_OUT)/layout/final.v || status=1; \
	$(MAKE) equivalence_routed EQUIV_ROUTED_NETLIST=$(SIGNOFF_OUT)/layout/final.v || status=1; \
	$(MAKE) check_spares || status=1; \
	$(MAKE) check_base || status=1; \
	$(MAKE) check_masks || status=1; \
	$(MAKE) views abstract_check || status=1; \
	exit $$status

# Clock, enable and test enable of every clock gate copy in the map traced to
# the same sources as those of its gate, and the gates' own against the
# synthesized netlist. Neither netlist nor the map is a prerequisite, so that
# a missing one fails the check rather than starting the flow.
.PHONY: check_gate_copies
GATE_COPIES_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
GATE_COPIES_MAP ?= $(LOGS)/clone_gates.tsv
GATE_COPIES_LOG ?= $(LOGS)/check_gate_copies.log
check_gate_copies: $(CELLS)/flow_dont_use.txt $(CELL_LEF) $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(dir $(GATE_COPIES_LOG))
	GATE_COPIES_NETLIST=$(GATE_COPIES_NETLIST) GATE_COPIES_MAP=$(GATE_COPIES_MAP) \
	  $(PNR_RUN) scripts/check_gate_copies.tcl 2>&1 | tee $(GATE_COPIES_LOG)
	grep -qx 'GATE COPIES PASS' $(GATE_COPIES_LOG)

# The gate copy check on the final netlist and map and on bad copies of
# them, each with the verdict expected of it
.PHONY: gate_copy_faults
GATE_FAULTS_DIR ?= $(BUILD)/gate_copy_faults
gate_copy_faults:
	GATE_FAULTS_NETLIST=$(GATE_COPIES_NETLIST) GATE_FAULTS_MAP=$(GATE_COPIES_MAP) GATE_FAULTS_SYNTH=$(NETLIST) \
	  GATE_FAULTS_DIR=$(GATE_FAULTS_DIR) MAKE="$(MAKE)" bash tests/cases/gate_copy_faults/run.sh 2>&1 | tee $(GATE_FAULTS_DIR).log

# Clock-gating setup and hold at the SRAM port gates and the outbound FIFO
# storage gate, quoted from the timing tables of the sign-off run
# PORT_GATE_RUN in its functional and shift modes; fails on a missing table,
# a table whose constraints leave scan_mode or scan_en free, or an untimed
# gate other than the four whose enable is tied low
.PHONY: port_gate_slacks
PORT_GATE_RUN ?= $(SIGNOFF_OUT)
port_gate_slacks:
	python3 scripts/port_gate_slacks.py $(PORT_GATE_RUN)

# Clock-gating setup and hold at the SRAM port gates in each mode of the
# sign-off, with that mode's constraints (constraints/MODE.sdc, where the
# test controls are held), the slow corner and the fast one each in a
# session of its own, on the placed design unless GATE_CHECK_ODB names
# another stage. Every mode and corner runs even when one fails.
.PHONY: gate_checks
GATE_CHECK_ODB ?= $(BUILD)/6_clone_gates.odb
GATE_CHECK_DIR ?= $(LOGS)
GATE_CHECK_MODES := func shift
GATE_CHECK_CORNERS := ss_100C_1v60 ff_n40C_1v95
gate_checks: $(CELLS)/flow_dont_use.txt $(CELL_LEF) $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(GATE_CHECK_DIR)
	status=0; \
	$(foreach mode,$(GATE_CHECK_MODES),$(foreach corner,$(GATE_CHECK_CORNERS),\
	  GATE_CHECK_MODE=$(mode) GATE_CHECK_SDC=constraints/$(mode).sdc GATE_CHECK_CORNER=$(corner) \
	  GATE_CHECK_LIB=$(VIEW_LIB_$(corner)) GATE_CHECK_ODB=$(GATE_CHECK_ODB) \
	  GATE_CHECK_RESULT=$(GATE_CHECK_DIR)/gate_checks_$(mode)_$(corner).tsv \
	  $(PNR_RUN) scripts/report_gate_checks.tcl 2>&1 | tee $(GATE_CHECK_DIR)/gate_checks_$(mode)_$(corner).log || status=1; \
	  grep -qx 'GATE CHECKS PASS' $(GATE_CHECK_DIR)/gate_checks_$(mode)_$(corner).log || status=1;)) \
	exit $$status

# Worst slew at the SRAM inputs of a sign-off run's layout and parasitics,
# each corner in a session of its own, then the table and verdict. The run
# folder is no prerequisite, so that a missing file fails the check. Every
# corner runs even when an earlier one fails.
.PHONY: sram_slew
SRAM_SLEW_OUT ?= $(SIGNOFF_OUT)
SRAM_SLEW_DIR ?= $(LOGS)
SRAM_SLEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
export SRAM_SLEW_OUT SRAM_SLEW_DIR SRAM_SLEW_CORNERS
sram_slew: $(CELLS)/flow_dont_use.txt $(CELL_LEF) $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(SRAM_SLEW_DIR)
	rm -f $(SRAM_SLEW_DIR)/sram_slew.rst $(SRAM_SLEW_DIR)/sram_slew_*.tsv
	status=0; \
	$(foreach corner,$(SRAM_SLEW_CORNERS),SRAM_SLEW_CORNER=$(corner) SRAM_SLEW_LIB=$(VIEW_LIB_$(corner)) \
	  $(PNR_RUN) scripts/report_sram_slew.tcl 2>&1 | tee $(SRAM_SLEW_DIR)/sram_slew_$(corner).log || status=1;) \
	$(PNR_RUN) scripts/report_sram_slew.tcl 2>&1 | tee $(SRAM_SLEW_DIR)/sram_slew.log || status=1; \
	grep -qx 'SRAM SLEW PASS' $(SRAM_SLEW_DIR)/sram_slew.log || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# Supply feed points for the sign-off drop analysis, committed with this generator
power_sources: $(BUILD)/2_pdn.odb flow/power_sources.tcl
	$(PNR_RUN) flow/power_sources.tcl 2>&1 | tee $(LOGS)/power_sources.log

# Own checks in the simulator. A check passes only when the simulator exits 0
# and its log holds the PASS line.
.PHONY: scan_shift reset_sim reset_sim_netlist

# Netlist of the last flow stage run so far
SIM_NETLIST ?= $(BUILD)/6_detail_place.v

# Shift a pattern through every scan chain of the stitched netlist
SCAN_REPORT ?= $(LOGS)/scan_chains.rpt
scan_shift:
	mkdir -p $(LOGS)
	for file in $(SIM_NETLIST) $(SCAN_REPORT); do \
	  test -s $$file || { echo "scan_shift: $$file missing"; echo "SCAN SHIFT FAIL"; exit 1; }; \
	done
	flops=$$(grep -c '^ *sky130_fd_sc_hd__s\?e\?df' $(SIM_NETLIST)); chained=$$(wc -l < $(SCAN_REPORT)); \
	echo "scan_shift: $$flops flops in the netlist, $$chained in the stitching report"; \
	test $$flops -eq $$chained || { echo "SCAN SHIFT FAIL"; exit 1; }
	$(call SIM_NETLIST_RUN,$(SIM_NETLIST) tb/scan_shift_tb.sv,scan_shift_tb) +chains=$(SCAN_REPORT) \
	  2>&1 | tee $(LOGS)/scan_shift.log
	grep -qx 'SCAN SHIFT PASS' $(LOGS)/scan_shift.log

# Each reset alone and both together, with the data buses left unknown
RESET_SIM_ARGS ?=
RESET_TB ?= tb/reset_x_tb.sv
reset_sim:
	mkdir -p $(LOGS)
	$(call SIM_RUN,$(RTL_FILES) $(RESET_TB),reset_x_tb) $(RESET_SIM_ARGS) 2>&1 | tee $(LOGS)/reset_sim.log
	grep -qx 'RESET X PASS' $(LOGS)/reset_sim.log

reset_sim_netlist:
	mkdir -p $(LOGS)
	test -s $(SIM_NETLIST) || { echo "reset_x: $(SIM_NETLIST) missing"; echo "RESET X FAIL"; exit 1; }
	$(call SIM_NETLIST_RUN,$(SIM_NETLIST) $(RESET_TB),reset_x_tb) $(RESET_SIM_ARGS) \
	  2>&1 | tee $(LOGS)/reset_sim_netlist.log
	grep -qx 'RESET X PASS' $(LOGS)/reset_sim_netlist.log

# Port selects and clock gate duty of the RTL on the workload run, with the
# SRAM power estimate of the design plan made from them. Point
# PORT_COUNT_POWER at a power check's instance table of a group-gated layout
# to compare with it, and add one of a port-gated layout to compare the
# savings of each group.
.PHONY: port_count
PORT_COUNT_ARGS ?= +test=workload +case=workload
PORT_COUNT_POWER ?=
port_count:
	mkdir -p $(LOGS)
	$(call SIM_RUN,$(RTL_FILES) tb/port_checks.sv tb/pnm_echo_tb.sv scripts/sram_port_count.sv,pnm_echo_tb) \
	  $(PORT_COUNT_ARGS) 2>&1 | tee $(LOGS)/port_count.log
	grep -qx 'BENCH PASS' $(LOGS)/port_count.log
	python3 scripts/sram_power_estimate.py $(LOGS)/port_count.log $(SRAM_LIB) $(PORT_COUNT_POWER) | tee $(LOGS)/port_estimate.rst

# Port edge runs of the own testbench in the simulator: status replies swept
# across the job end, and host resets between host_clk edges with the FIFO
# edge check bound. PORT_EDGE_RTL takes another copy of the RTL.
.PHONY: port_edge
PORT_EDGE_RTL ?= $(RTL_FILES)
PORT_EDGE_TESTS ?= status_sweep host_reset_edge
port_edge:
	mkdir -p $(LOGS)
	status=0; \
	for test in $(PORT_EDGE_TESTS); do \
	  $(call SIM_RUN,$(PORT_EDGE_RTL) tb/port_checks.sv tb/edge_checks.sv tb/port_edge_tb.sv,port_edge_tb) \
	    +test=$$test 2>&1 | grep -v '^ *[0-9]* \(Writing\|Reading\) ' > $(LOGS)/port_edge_$$test.log || true; \
	  grep -m3 'ERROR' $(LOGS)/port_edge_$$test.log || true; \
	  verdict=$$(grep -x 'BENCH PASS\|BENCH FAIL' $(LOGS)/port_edge_$$test.log | tail -n 1); \
	  echo "port_edge: +test=$$test: $${verdict:-no verdict}"; \
	  test "$$verdict" = "BENCH PASS" || status=1; \
	done; \
	exit $$status

# Port timing figures of the RTL over every bench run of design.json, with
# the measuring module bound to the top, and over the short-symbol case. The
# main bench counts each fall of dmd_ready at a first subcarrier as a copy,
# so it fails that case, which counts for its figures alone.
.PHONY: port_bounds
PORT_BOUNDS_PERIOD ?= 11.111
port_bounds:
	mkdir -p $(LOGS)
	python3 tests/cases/short_symbols/short_symbols.py $(BUILD)/port_cases
	python3 scripts/port_bounds.py '$(call SIM_RUN,$(RTL_FILES) tb/port_checks.sv tb/pnm_echo_tb.sv scripts/port_bounds.sv,pnm_echo_tb)' \
	  $(PORT_BOUNDS_PERIOD) '+test=case +case=short_symbols +cases=$(BUILD)/port_cases' | tee $(LOGS)/port_bounds.rst

# Hand mutants of the RTL (tests/cases/hand_mutants), each run through every
# bench run of design.json in the simulator; fails unless the unchanged RTL
# passes every run and every mutant is caught
.PHONY: hand_mutants
HAND_MUTANTS ?= tests/cases/hand_mutants/host_if.tsv
hand_mutants:
	mkdir -p $(LOGS)
	python3 scripts/hand_mutants.py $(HAND_MUTANTS) $(BUILD)/hand_mutants \
	  '$(call SIM_RUN,{files},pnm_echo_tb) {args}' 2>&1 | tee $(LOGS)/hand_mutants.log
	grep -qx 'HAND MUTANTS PASS' $(LOGS)/hand_mutants.log

# Core resets stepped over one echo period of a job, each followed by a job
# that must run (tb/core_reset_sweep_tb.sv), on the RTL from unknown values;
# SWEEP_RUN=SIM_RUN_ZERO starts every register at zero instead
.PHONY: core_reset_sweep
SWEEP_PERIOD ?= 11.111
SWEEP_RUN ?= SIM_RUN
core_reset_sweep:
	mkdir -p $(LOGS)
	$(call $(SWEEP_RUN),$(RTL_FILES) tb/port_checks.sv tb/core_reset_sweep_tb.sv,core_reset_sweep_tb) \
	  +period_ns=$(SWEEP_PERIOD) 2>&1 | grep -v '^ *[0-9]* \(Writing\|Reading\) ' > $(LOGS)/core_reset_sweep.log || true
	grep -m3 'ERROR' $(LOGS)/core_reset_sweep.log || true
	grep 'core resets \|jobs ended\|^BENCH ' $(LOGS)/core_reset_sweep.log || true
	grep -qx 'BENCH PASS' $(LOGS)/core_reset_sweep.log

# The working bank collision check of the unit checks, on the unchanged RTL
# (the unit-check bench's both-reset run and the workload run, which must
# pass with no collision) and on a copy of the RTL in BANK_FAULT_DIR whose
# butterfly lane is BANK_FAULT_STAGES cycles longer, with its write slot
# moved along and the drains left as they are. The target passes only when
# the copy's run reports a collision.
.PHONY: bank_collision_fault
BANK_FAULT_DIR ?= $(BUILD)/bank_collision_fault
BANK_FAULT_STAGES ?= 3
BANK_FAULT_ARGS ?= +test=case +case=phases
BANK_FAULT_BENCH := tb/port_checks.sv tb/unit_checks.sv tb/pnm_echo_tb.sv
bank_collision_fault:
	rm -rf $(BANK_FAULT_DIR)
	mkdir -p $(BANK_FAULT_DIR)
	python3 tests/cases/bank_collision/lane_stages.py rtl $(BANK_FAULT_DIR)/rtl --stages $(BANK_FAULT_STAGES)
	status=0; \
	for run in both_reset:phases workload:workload; do \
	  test=$${run%%:*}; case=$${run##*:}; log=$(BANK_FAULT_DIR)/good_$$test.log; \
	  $(call SIM_RUN,$(RTL_FILES) $(BANK_FAULT_BENCH),pnm_echo_tb) +test=$$test +case=$$case > $$log 2>&1 || status=1; \
	  collisions=$$(grep -c '_collision_check: ' $$log || true); \
	  echo "bank_collision_fault: unchanged RTL, +test=$$test +case=$$case:" \
	       "$$(grep -x 'BENCH PASS\|BENCH FAIL' $$log || echo 'no verdict'), $$collisions collisions"; \
	  grep -qx 'BENCH PASS' $$log && test $$collisions -eq 0 || status=1; \
	done; \
	log=$(BANK_FAULT_DIR)/fault.log; \
	$(call SIM_RUN,$(patsubst rtl/%,$(BANK_FAULT_DIR)/rtl/%,$(RTL_FILES)) $(BANK_FAULT_BENCH),pnm_echo_tb) \
	  $(BANK_FAULT_ARGS) > $$log 2>&1 || true; \
	collisions=$$(grep -c '_collision_check: working bank address [0-9]* written on port 0 and read on port 1' $$log || true); \
	echo "bank_collision_fault: lane stages added: $(BANK_FAULT_STAGES), $(BANK_FAULT_ARGS):" \
	     "$$(grep -x 'BENCH PASS\|BENCH FAIL' $$log || echo 'no verdict'), $$collisions collisions"; \
	grep -m 1 '_collision_check: ' $$log || true; \
	test $$collisions -gt 0 || status=1; \
	if [ $$status -eq 0 ]; then echo "BANK COLLISION FAULT PASS"; else echo "BANK COLLISION FAULT FAIL"; exit 1; fi

# The butterfly lane against release 2.2's (tests/cases/lane_retiming), both
# driven with the same inputs and compared on every cycle. LANE_RETIMING_LANE
# can name a copy of the lane to try instead.
.PHONY: lane_retiming_check
LANE_RETIMING_LANE ?= rtl/bfly_lane.sv
LANE_RETIMING_LOG ?= $(LOGS)/lane_retiming.log
lane_retiming_check:
	mkdir -p $(dir $(LANE_RETIMING_LOG))
	$(call SIM_RUN,$(LANE_RETIMING_LANE) rtl/booth_mul.sv $(wildcard tests/cases/lane_retiming/*.sv),lane_retiming_tb) \
	  2>&1 | tee $(LANE_RETIMING_LOG)
	grep -qx 'LANE RETIMING PASS' $(LANE_RETIMING_LOG)

# Run a script of one's own in the flow's settings, for trials
.PHONY: pnr_script
pnr_script:
	$(PNR_RUN) $(SCRIPT)

# Routing capacity budget of the floorplan in BUDGET_PLAN, on the synthesized
# netlist and the detailed placement of the build in BUDGET_FROM, whose global
# route gives the tracks; BUDGET_REPORT, if set, is a congestion report to
# compare with
.PHONY: capacity_budget
BUDGET_PLAN ?= runs/floorplan_budget/release20.fp
BUDGET_FROM ?= $(BUILD)
BUDGET_REPORT ?=
capacity_budget: scripts/budget_dump.tcl scripts/capacity_budget.py $(SRAM_LEF)
	mkdir -p $(BUILD)/budget/placed $(LOGS)
	BUDGET_ODB=$(BUDGET_FROM)/1_floorplan.odb BUDGET_DIR=$(BUILD)/budget $(PNR_RUN) scripts/budget_dump.tcl 2>&1 \
	  | tee $(LOGS)/budget_dump.log
	BUDGET_ODB=$(BUDGET_FROM)/6_detail_place.odb BUDGET_DIR=$(BUILD)/budget/placed $(PNR_RUN) scripts/budget_dump.tcl 2>&1 \
	  | tee -a $(LOGS)/budget_dump.log
	scripts/check_log.sh $(LOGS)/budget_dump.log
	cp $(BUILD)/budget/placed/cells.tsv $(BUILD)/budget/placed.tsv
	cp $(SRAM_LEF) $(BUILD)/budget/macro.lef
	python3 scripts/capacity_budget.py $(BUDGET_PLAN) $(BUILD)/budget $(BUDGET_FROM)/logs/9_global_route.log \
	  $(BUDGET_REPORT) 2>&1 | tee $(LOGS)/capacity_budget.log

# Overflow of the last global route by area, with the span and pin count of
# the nets there and the row bands of the FFT lanes' registers
.PHONY: congestion_units
congestion_units: $(BUILD)/9_global_route.odb scripts/congestion_nets.tcl scripts/congestion_units.py
	CONGESTION_ODB=$(BUILD)/9_global_route.odb CONGESTION_DIR=$(BUILD)/congestion \
	  $(PNR_RUN) scripts/congestion_nets.tcl 2>&1 | tee $(LOGS)/congestion_nets.log
	scripts/check_log.sh $(LOGS)/congestion_nets.log
	python3 scripts/congestion_units.py $(LOGS)/9_global_route_congestion.rpt $(BUILD)/congestion/nets.tsv \
	  $(BUILD)/congestion/places.tsv 2>&1 | tee $(LOGS)/congestion_units.log

# Congestion map of the last global route
congestion_picture: $(BUILD)/9_global_route.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py $(BUILD)/9_global_route.def $(LOGS)/9_global_route_congestion.rpt \
	  $(BUILD)/congestion.png
# Map of the core clock's distribution in the routed design
clock_picture: runs/clock_tree_map.png
runs/clock_tree_map.png: $(BUILD)/11_eco.odb scripts/clock_tree_map.py scripts/congestion_map.py
	python3 scripts/clock_tree_map.py $(BUILD)/11_eco.def $@

include flow/views.mk
include scripts/masks.mk

# Clock wire capacitance and resistance of a routed design against their
# placement estimates, written as a record
.PHONY: clock_wire_rc
CLOCK_RC_ODB ?= $(BUILD)/11_eco.odb
CLOCK_RC_SOURCE ?= $(CLOCK_RC_ODB)
clock_wire_rc: $(CELLS)/flow_dont_use.txt $(CELL_LEF) $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(LOGS)
	ROUTED_ODB=$(CLOCK_RC_ODB) ROUTED_SOURCE="$(CLOCK_RC_SOURCE)" CLOCK_RC_DIR=$(BUILD)/clock_wire_rc \
	  CLOCK_RC_REPORT=runs/clock_wire_rc.txt $(PNR_RUN) scripts/clock_wire_rc.tcl 2>&1 | tee $(LOGS)/clock_wire_rc.log
	grep -q '^clock_wire_rc: wrote' $(LOGS)/clock_wire_rc.log

# Digest of the base layers of a routed database, the instances, met5, via4,
# power grid and met5 pins that a metal-only change leaves as they are, with
# the versions of the tools beside it. The database is no prerequisite, so
# that a missing one fails rather than starting the flow. The canonical
# listing stays in the build folder.
.PHONY: base_digest check_base base_digest_test
BASE_ODB ?= $(BUILD)/11_eco.odb
BASE_DIGEST ?= eco/base_layers.digest
BASE_DIR ?= $(BUILD)/base
BASE_LISTING ?= $(BASE_DIR)/$(basename $(notdir $(BASE_DIGEST))).lst
BASE_REFERENCE_LISTING ?=
base_digest:
	mkdir -p $(BASE_DIR) $(dir $(BASE_DIGEST))
	BASE_ODB=$(BASE_ODB) BASE_DIGEST_FILE=$(BASE_DIGEST) BASE_LISTING=$(BASE_LISTING) \
	  $(PNR_RUN) scripts/base_digest.tcl 2>&1 | tee $(BASE_DIR)/base_digest.log
	grep -q '^base_digest: wrote' $(BASE_DIR)/base_digest.log
	$(MAKE) base_versions

# Digest of a database against the committed one, and the tool versions
# against those installed. A failed digest or version query leaves no file,
# and the comparison fails on that. With BASE_REFERENCE_LISTING naming the
# listing of the committed digest, the differing lines are printed too.
check_base:
	mkdir -p $(BASE_DIR)/check
	rm -f $(BASE_DIR)/check/base_layers.digest $(BASE_DIR)/check/base_layers.lst $(BASE_DIR)/check/versions.txt
	BASE_ODB=$(BASE_ODB) BASE_DIGEST_FILE=$(BASE_DIR)/check/base_layers.digest BASE_LISTING=$(BASE_DIR)/check/base_layers.lst \
	  $(PNR_RUN) scripts/base_digest.tcl 2>&1 | tee $(BASE_DIR)/check/base_digest.log || true
	{ $(BASE_VERSIONS_RUN); } > $(BASE_DIR)/check/versions.txt || rm -f $(BASE_DIR)/check/versions.txt
	tclsh scripts/compare_base.tcl $(BASE_DIGEST) $(BASE_DIR)/check/base_layers.digest \
	  $(BASE_VERSIONS) $(BASE_DIR)/check/versions.txt \
	  $(if $(BASE_REFERENCE_LISTING),$(BASE_REFERENCE_LISTING) $(BASE_DIR)/check/base_layers.lst) \
	  2>&1 | tee $(BASE_DIR)/check/check_base.log
	grep -qx 'BASE LAYERS PASS' $(BASE_DIR)/check/check_base.log

# The base layer check on copies of a routed database and on damaged digest
# and version files, each against the verdict expected
BASE_TEST_DIR ?= $(BUILD)/base_test
base_digest_test: $(CELL_LEF) $(SRAM_LEF)
	mkdir -p $(BASE_TEST_DIR)
	BASE_ODB=$(BASE_ODB) BASE_DEF=$(basename $(BASE_ODB)).def BASE_TEST_DIR=$(BASE_TEST_DIR) MAKE="$(MAKE)" \
	  bash tests/cases/base_faults/run.sh 2>&1 | tee $(BASE_TEST_DIR).log

# Tools of a metal-only change made with metal_change into CHANGE_DIR from
# the list CHANGE_LIST. The nets whose li1 the change alters, which a frozen
# check's exception may name, since each such difference must be a contact
# inside its pin's li1 (scripts/check_li1_landings.tcl):
.PHONY: change_li1_nets change_paths
change_li1_nets:
	python3 scripts/li1_changes.py $(CHANGE_BASE)/11_eco.def $(CHANGE_DIR)/12_metal_change.def

# The worst setup and hold paths through every pin that the change connects,
# on the changed block's sign-off run CHANGE_OUT, in both modes at the slow
# and fast corners
CHANGE_OUT ?=
CHANGE_PATH_CORNERS := ss_100C_1v60 ff_n40C_1v95
change_paths: $(CELLS)/flow_dont_use.txt $(CELL_LEF) $(SRAM_LIB) $(SRAM_LEF)
	test -n "$(CHANGE_OUT)" -a -n "$(CHANGE_LIST)" || { echo "change_paths: name CHANGE_OUT and CHANGE_LIST"; exit 1; }
	mkdir -p $(CHANGE_DIR)/logs
	status=0; \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CHANGE_PATH_CORNERS),\
	  CHANGE_PATHS_OUT=$(CHANGE_OUT) CHANGE_PATHS_LIST=$(CHANGE_LIST) CHANGE_PATHS_MODE=$(mode) CHANGE_PATHS_CORNER=$(corner) \
	  CHANGE_PATHS_LIB=$(VIEW_LIB_$(corner)) CHANGE_PATHS_RESULT=$(CHANGE_DIR)/logs/change_paths_$(mode)_$(corner).tsv \
	  $(PNR_RUN) scripts/report_change_paths.tcl 2>&1 | tee $(CHANGE_DIR)/logs/change_paths_$(mode)_$(corner).log || status=1;)) \
	exit $$status

# Clock network power by part and the registers on ungated leaves, from the
# routed database and a sign-off run with the power check (its parasitics,
# per-instance power and activity); tables in $(BUILD)/clock_breakdown
.PHONY: clock_breakdown
POWER_RUN ?= $(BUILD)/signoff/power
clock_breakdown:
	mkdir -p $(LOGS)
	BREAKDOWN_ODB=$(BUILD)/11_eco.odb BREAKDOWN_SPEF=$(POWER_RUN)/parasitics/tt_025C_1v80.spef \
	  BREAKDOWN_LIBS="$(TYPICAL_LIB) $(POWER_RUN)/power/macro0.lib" BREAKDOWN_OUT=$(BUILD)/clock_breakdown \
	  $(PNR_RUN) scripts/clock_breakdown.tcl 2>&1 | tee $(LOGS)/clock_breakdown.log
	grep -q '^clock_breakdown: [0-9]* clock cells' $(LOGS)/clock_breakdown.log
	python3 scripts/clock_breakdown.py $(BUILD)/clock_breakdown $(POWER_RUN) 2>&1 | tee -a $(LOGS)/clock_breakdown.log
	! grep -q 'clock_breakdown: FAIL' $(LOGS)/clock_breakdown.log

# The clock tree check on a bad input: the routed database CLOCK_FAULT_ODB
# with eight extra pads in front of the driver of one leaf net of core_clk,
# found by tracing the tree from the port. The database is no prerequisite,
# so that a missing one fails the test rather than starting the flow. The
# target passes only when the check fails on the copy with the skew over its
# limit.
.PHONY: check_clock_tree_fault
CLOCK_FAULT_ODB ?= $(BUILD)/11_eco.odb
CLOCK_FAULT_DIR ?= $(BUILD)/clock_tree_fault
check_clock_tree_fault: $(CELLS)/flow_dont_use.txt $(CELL_LEF) $(SRAM_LIB) $(SRAM_LEF)
	test -s $(CLOCK_FAULT_ODB) || { echo "check_clock_tree_fault: $(CLOCK_FAULT_ODB) missing"; exit 1; }
	mkdir -p $(CLOCK_FAULT_DIR)
	rm -f $(CLOCK_FAULT_DIR)/fault.odb
	FAULT_SOURCE_ODB=$(CLOCK_FAULT_ODB) FAULT_ODB=$(CLOCK_FAULT_DIR)/fault.odb \
	  $(PNR_RUN) scripts/clock_tree_fault.tcl 2>&1 | tee $(CLOCK_FAULT_DIR)/fault.log
	grep -q '^clock_tree_fault: wrote' $(CLOCK_FAULT_DIR)/fault.log
	CHECK_ODB=$(CLOCK_FAULT_DIR)/fault.odb $(PNR_RUN) scripts/check_clock_tree.tcl \
	  > $(CLOCK_FAULT_DIR)/check.log 2>&1 || true
	grep 'check_clock_tree: \(FAIL\|core_clk: derated\|core_clk: latest\)' $(CLOCK_FAULT_DIR)/check.log
	grep -q '^check_clock_tree: FAIL: core_clk skew' $(CLOCK_FAULT_DIR)/check.log
	@echo "check_clock_tree_fault: the check fails on the bad input, as it must"

# Endpoints of a layout stage under a slack, with each worst path's cell
# delay, wire delay and span, for the speed trial (runs/speed_trial.rst)
.PHONY: trial_paths
TRIAL_STAGE ?= placed
TRIAL_SLACK ?= 1.0
TRIAL_OUT ?= $(LOGS)/trial_paths_$(TRIAL_STAGE).tsv
trial_paths: $(CELLS)/flow_dont_use.txt $(CELL_LEF) $(SRAM_LIB) $(SRAM_LEF)
	TRIAL_STAGE=$(TRIAL_STAGE) TRIAL_SLACK=$(TRIAL_SLACK) TRIAL_OUT=$(TRIAL_OUT) \
	  $(PNR_RUN) scripts/speed_trial_paths.tcl 2>&1 | tee $(LOGS)/trial_paths_$(TRIAL_STAGE).log
	grep -q '^speed_trial_paths: [0-9]* endpoints' $(LOGS)/trial_paths_$(TRIAL_STAGE).log
