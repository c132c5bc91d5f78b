ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/flow/flow.mk
.DEFAULT_GOAL := hold-classes

# hold-repair buffers of a routed level by the class of the end they serve and the stage that placed them
HOLD_DIR ?= $(RESULTS)/hold
ifeq ($(DESIGN),gondomar)
HOLD_STAGES ?= 11_clock_tree 12_timing 13_global_route 14_detailed_route 15_extracted_eco 16_finish
HOLD_SPEF ?= $(RESULTS)/16_finish.spef
HOLD_CORNERS := top_corners
else
HOLD_STAGES ?= 11_cts 12_repair 13_groute 14_route 15_eco 16_fill
HOLD_SPEF ?= $(FINAL).spef
HOLD_CORNERS := corners
endif
HOLD_DB ?= $(RESULTS)/$(lastword $(HOLD_STAGES)).odb
HOLD_SHIFT_SDC ?= $(ROOT)/constraints/$(DESIGN)_shift.sdc

.PHONY: hold-classes hold-classes-selftest

hold-classes:
	@mkdir -p $(HOLD_DIR)
	@INPUT_DB=$(HOLD_DB) SPEF=$(HOLD_SPEF) SHIFT_SDC=$(HOLD_SHIFT_SDC) CORNER_SCRIPT=$(HOLD_CORNERS) CLASSES=$(HOLD_DIR)/classes.tsv \
	  $(PNR_RUN) $(ROOT)/scripts/hold_classes.tcl > $(HOLD_DIR)/classes.log 2>&1 \
	  || { tail -n 20 $(HOLD_DIR)/classes.log; echo "hold report: FAIL, the class list was not written"; exit 1; }
	@grep '^hold classes:' $(HOLD_DIR)/classes.log
	@python3 $(ROOT)/scripts/hold_report.py --level $(DESIGN) --classes $(HOLD_DIR)/classes.tsv \
	  $(foreach stage,$(HOLD_STAGES),--stage $(stage) $(RESULTS)/$(stage).def) --report $(HOLD_DIR)/report.txt

# the report must refuse a class list with a cut line and one that misses a buffer of the layout
hold-classes-selftest: $(HOLD_DIR)/classes.tsv
	@python3 $(ROOT)/tests/cases/damage_hold_classes.py $(HOLD_DIR)/classes.tsv $(HOLD_DIR)/selftest
	@for case in cut dropped unresolved; do \
	  if python3 $(ROOT)/scripts/hold_report.py --level $(DESIGN) --classes $(HOLD_DIR)/selftest/$$case.tsv \
	    $(foreach stage,$(HOLD_STAGES),--stage $(stage) $(RESULTS)/$(stage).def) --report $(HOLD_DIR)/selftest/$$case.txt \
	    > $(HOLD_DIR)/selftest/$$case.log 2>&1; then \
	    echo "hold-classes-selftest: FAIL, the $$case list passed"; exit 1; fi; \
	  echo "hold-classes-selftest: the $$case list fails: $$(tail -n 1 $(HOLD_DIR)/selftest/$$case.log)"; \
	done; echo "hold-classes-selftest: PASS"
