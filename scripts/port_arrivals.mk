ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/flow/flow.mk
.DEFAULT_GOAL := port-arrivals

# routed layouts of both levels, read as they are: no prerequisite, so no stage can run
PORT_DIR ?= $(BUILD)/gondomar/port_arrivals
PARTITION_FINAL ?= $(BUILD)/antenna_partition/final/antenna_partition
TOP_FINAL ?= $(BUILD)/gondomar/final/gondomar
TOP_FINAL_SPEF ?= $(BUILD)/gondomar/16_finish.spef
PARTITION_INSTANCES ?= u_antenna_0 u_antenna_1 u_antenna_2 u_antenna_3
TOP_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_128x64
PARTITION_MACROS := fakeram_256x128 fakeram_256x64
PORT_MODES ?= func shift
PORT_CORNERS ?= fast slow

.PHONY: port-arrivals

# one session at a time: flat with the top's constraints, then the partition alone with its own
port-arrivals:
	@mkdir -p $(PORT_DIR)
	@for level in flat partition; do for mode in $(PORT_MODES); do for corner in $(PORT_CORNERS); do \
	  rm -rf $(PORT_DIR)/$${level}_$${mode}_$$corner; \
	  suffix=$$( [ $$mode = func ] || echo _$$mode ); \
	  if [ $$level = flat ]; then \
	    instances='$(PARTITION_INSTANCES)'; sdc=$(ROOT)/constraints/gondomar$$suffix.sdc; macros='$(TOP_MACROS)'; \
	  else \
	    instances=; sdc=$(ROOT)/constraints/antenna_partition$$suffix.sdc; macros='$(PARTITION_MACROS)'; \
	  fi; \
	  CORNER=$$corner MODE=$$mode MODE_SDC=$$sdc MACROS="$$macros" PORT_DIR=$(PORT_DIR) TOP_DESIGN=gondomar \
	    PARTITION_DESIGN=antenna_partition TOP_NETLIST=$(TOP_FINAL).v TOP_SPEF=$(TOP_FINAL_SPEF) \
	    PARTITION_NETLIST=$(PARTITION_FINAL).v PARTITION_INSTANCES="$$instances" \
	    PARTITION_SPEFS='$(foreach instance,$(PARTITION_INSTANCES),$(PARTITION_FINAL).spef)' \
	    $(PNR_RUN) $(ROOT)/scripts/port_arrivals.tcl > $(PORT_DIR)/$${level}_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 5 $(PORT_DIR)/$${level}_$${mode}_$$corner.log; echo "port arrivals: $$level $$mode $$corner failed"; exit 1; }; \
	done; done; done
	@for level in flat partition; do for mode in $(PORT_MODES); do for corner in $(PORT_CORNERS); do \
	  cat $(PORT_DIR)/$${level}_$${mode}_$$corner/summary.txt; echo; \
	done; done; done > $(PORT_DIR)/report.txt
	@cat $(PORT_DIR)/report.txt
