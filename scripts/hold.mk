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

# Hold at FF at every end of the final netlist under the wire model of each stage (placement estimate,
# global routes, the router's extraction) against the sign-off extraction, from which each stage's
# hold margin is set.
MARGINS_DIR ?= $(RESULTS)/margins
SIGNOFF_RUN ?= $(ROOT)/build/signoff/$(DESIGN)
SIGNOFF_SPEF = $(SIGNOFF_RUN)/parasitics/FF.spef
ifeq ($(DESIGN),gondomar)
MARGIN_CLOCK_LAYERS := M6 M7
MARGIN_LAYERS := $(TOP_SIGNAL_LAYERS)
else
MARGIN_CLOCK_LAYERS := M5
MARGIN_LAYERS := $(SIGNAL_LAYERS)
endif

.PHONY: hold-margins
hold-margins:
	@mkdir -p $(MARGINS_DIR)
	@test -f $(SIGNOFF_SPEF) || { echo "hold margins: FAIL, no sign-off extraction $(SIGNOFF_SPEF)"; exit 1; }
	@INPUT_DB=$(HOLD_DB) CORNER_SCRIPT=$(HOLD_CORNERS) CLOCK_RC_LAYERS='$(MARGIN_CLOCK_LAYERS)' ROUTING_LAYERS=$(MARGIN_LAYERS) \
	  MARGINS_DIR=$(MARGINS_DIR) SIGNOFF_SPEF=$(SIGNOFF_SPEF) $(PNR_RUN) $(ROOT)/scripts/hold_margins.tcl > $(MARGINS_DIR)/margins.log 2>&1 \
	  || { tail -n 20 $(MARGINS_DIR)/margins.log; echo "hold margins: FAIL, the session stopped"; exit 1; }
	@python3 $(ROOT)/scripts/hold_margins.py --level $(DESIGN) --dir $(MARGINS_DIR) --report $(MARGINS_DIR)/report.txt \
	  --layouts $(basename $(HOLD_DB)).def $(SIGNOFF_RUN)/layout/final.def
