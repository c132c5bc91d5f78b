ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build
XCHECK_DIR ?= $(BUILD)/gondomar/xcheck
XCHECK_REPLACE ?=
XCHECK_SEED ?= 1
XCHECK_DESIGN ?= designs/gondomar.json
XCHECK_RTL := $(addprefix $(ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/$(XCHECK_DESIGN)))
XCHECK_FILES := $(foreach file,$(XCHECK_RTL),$(or $(filter %/$(notdir $(file)),$(XCHECK_REPLACE)),$(file))) \
  $(wildcard $(ROOT)/tb/macros/*.v)

.PHONY: xcheck xcheck-selftest

# four-state run of the whole design, XCHECK_REPLACE stands in for RTL files of the same name
xcheck:
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	@poppy sim --threads $(THREADS) --seed $(XCHECK_SEED) -f $(XCHECK_DIR)/files.f $(ROOT)/tests/xcheck/xcheck_tb.sv \
	  --top xcheck_tb > $(XCHECK_DIR)/simulation.log 2>&1; status=$$?; \
	grep -E '^(cycle|traffic|xcheck:)|: FAIL' $(XCHECK_DIR)/simulation.log \
	  || { tail -n 20 $(XCHECK_DIR)/simulation.log; echo "xcheck: FAIL, the simulation did not run"; exit 1; }; \
	[ $$status -eq 0 ] && grep -qE '^xcheck: [0-9]+ passed, 0 failed' $(XCHECK_DIR)/simulation.log

# the validity count without its reset must put x on eq_data
xcheck-selftest:
	@rm -rf $(XCHECK_DIR)_selftest && mkdir -p $(XCHECK_DIR)_selftest
	@python3 $(ROOT)/tests/cases/drop_reset.py $(ROOT)/rtl/band_builder.sv valid_rbs $(XCHECK_DIR)_selftest/band_builder.sv
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/xcheck.mk xcheck XCHECK_DIR=$(XCHECK_DIR)_selftest/run \
	  XCHECK_REPLACE=$(XCHECK_DIR)_selftest/band_builder.sv; \
	grep -q '^eq_data while eq_valid: FAIL' $(XCHECK_DIR)_selftest/run/simulation.log \
	  && echo "xcheck-selftest: PASS, x reached eq_data without the reset" \
	  || { echo "xcheck-selftest: FAIL, eq_data stayed known without the reset"; exit 1; }
