# Mask record of the base layers below mcon: the merged polygons and texts
# of every layer under mcon in a GDS, by tile of 200 um, with the kit's
# version. A metal-only change keeps these masks, so its GDS must give the
# record of its base. Neither the GDS nor the record is a prerequisite, so
# that a missing one fails rather than starting the flow.
.PHONY: mask_record check_masks mask_record_test
MASK_GDS ?= $(BUILD)/$(TOP).gds
MASK_RECORD ?= eco/base_masks.record
MASK_DIR ?= $(BUILD)/masks
MASK_LOG ?= $(MASK_DIR)/check_masks.log
MASK_KIT ?= $(PDK_ROOT)/sky130A
MASK_THREADS ?= $(THREADS)
MASK_RUN = $(GDS_RUN) scripts/mask_record.py --kit $(MASK_KIT) --threads $(MASK_THREADS)

# Record of MASK_GDS, written to MASK_RECORD only when the script ends well
mask_record:
	mkdir -p $(MASK_DIR) $(dir $(MASK_RECORD))
	$(MASK_RUN) write $(MASK_GDS) $(MASK_RECORD) 2>&1 | tee $(MASK_DIR)/mask_record.log
	grep -q '^mask_record: wrote ' $(MASK_DIR)/mask_record.log

# MASK_GDS recomputed and compared with MASK_RECORD, and the kit's version
# with the one recorded; make fails unless the last line is MASKS PASS
check_masks:
	mkdir -p $(dir $(MASK_LOG))
	$(MASK_RUN) compare $(MASK_RECORD) $(MASK_GDS) 2>&1 | tee $(MASK_LOG) || true
	test "$$(tail -n 1 $(MASK_LOG))" = "MASKS PASS"

# The check on copies of MASK_GDS and on damaged records, each against the
# verdict and reason expected
MASK_TEST_DIR ?= $(MASK_DIR)/test
mask_record_test:
	mkdir -p $(MASK_TEST_DIR)
	MASK_GDS=$(MASK_GDS) MASK_TEST_DIR=$(MASK_TEST_DIR) MAKE="$(MAKE)" GDS_RUN="$(GDS_RUN)" \
	  bash tests/cases/mask_faults/run.sh 2>&1 | tee $(MASK_TEST_DIR).log
