ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/flow/flow.mk

SCAN_DB ?= $(RESULTS)/10_place.odb
SCAN_NETLIST ?=
SCAN_DIR ?= $(RESULTS)/scan
SCAN_CHAINS ?= 7
SCAN_TB := $(ROOT)/tests/scan/scan_tb.sv
SCAN_MODELS := $(ROOT)/tb/macros/ICGx1_ASAP7_75t_L.v $(foreach macro,$(MACROS),$(ROOT)/tb/macros/$(macro).v)
CELL_SOURCES := $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))
IVERILOG ?= iverilog
VVP ?= vvp

# the routed top, with the routed partition behind its four instances
SCAN_TOP_NETLIST ?= $(BUILD)/gondomar/final/gondomar.v
SCAN_TOP_PARTITION ?= $(BUILD)/antenna_partition/final/antenna_partition.v
SCAN_TOP_DIR ?= $(BUILD)/gondomar/scan
SCAN_TOP_CHAINS ?= 38
SCAN_TOP_MODELS := $(ROOT)/tb/macros/ICGx1_ASAP7_75t_L.v \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(ROOT)/tb/macros/$(macro).v)
SCAN_TOP_MOST ?= 700
# the self-test cuts a partition chain (at its pipeline stage) and one of the top's own chains
SCAN_TOP_CUTS ?= 17 30

.PHONY: scan scan-selftest scan-top scan-top-selftest

# $(call write_netlist,OUTPUT,LOG)
define write_netlist
INPUT_DB=$(SCAN_DB) NETLIST_OUT=$(1) $(PNR_RUN) $(ROOT)/scripts/write_netlist.tcl > $(2) 2>&1 \
  || { tail -n 20 $(2); echo "scan: FAIL, no netlist from $(SCAN_DB)"; exit 1; }
endef

# The kit models its RVT cells only, so each model is copied for LVT and for SLVT. Flop outputs
# get 100 ps, so that a clock tree of zero-delay buffers cannot race the data, and the ICG model of
# the bench replaces the kit's clock gates: the RTL's ICGx1 and, under its own name, the memories'
# gate that the flow sizes up (MACRO_CLOCK_GATE).
# $(call scan_cells,FOLDER)
define scan_cells
@for vt in L SL; do \
  for source in $(CELL_SOURCES); do \
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.1 (\2,/' $$source \
      | awk '/^module ICG/{skip = 1} !skip {print} /^endmodule/ {skip = 0}' \
      > $(1)/cells/$$vt.$$(basename $$source); \
  done; \
done
@sed 's/ICGx1_ASAP7_75t_L/$(MACRO_CLOCK_GATE)/' $(ROOT)/tb/macros/ICGx1_ASAP7_75t_L.v > $(1)/cells/memory_gate.v
endef

# $(call scan_run,FOLDER,NETLIST OR EMPTY)
define scan_run
@rm -rf $(1) && mkdir -p $(1)/cells
@$(if $(2),cp $(2) $(1)/netlist.v,$(call write_netlist,$(1)/netlist.v,$(1)/netlist.log))
$(call scan_cells,$(1))
@python3 $(ROOT)/tests/scan/chains.py $(1)/netlist.v $(SCAN_CHAINS) $(1)/chains.args > $(1)/trace.log; \
  echo $$? > $(1)/trace.status; cat $(1)/trace.log
@$(IVERILOG) -g2012 -o $(1)/scan.vvp -s scan_tb $(SCAN_TB) $(1)/netlist.v $(1)/cells/*.v $(SCAN_MODELS) \
  > $(1)/compile.log 2>&1 || { grep -v 'sorry: ifnone' $(1)/compile.log | tail -n 20; echo "scan: FAIL, no simulation built"; exit 1; }
@$(VVP) -n $(1)/scan.vvp $$(cat $(1)/chains.args) > $(1)/simulation.log 2>&1; \
  grep -E '^(chain|chains|scan:)' $(1)/simulation.log || echo "scan: FAIL, the simulation stopped early"; \
  grep -qE '^scan: [0-9]+ passed, 0 failed' $(1)/simulation.log && [ "$$(cat $(1)/trace.status)" = 0 ]
endef

# shift through every chain of the placed netlist
scan: $(if $(SCAN_NETLIST),,$(SCAN_DB))
	$(call scan_run,$(SCAN_DIR),$(SCAN_NETLIST))

# a copy with one chain cut must fail in simulation
scan-selftest: $(if $(SCAN_NETLIST),,$(SCAN_DB))
	@rm -rf $(SCAN_DIR)_selftest && mkdir -p $(SCAN_DIR)_selftest
	@$(if $(SCAN_NETLIST),cp $(SCAN_NETLIST) $(SCAN_DIR)_selftest/whole.v,$(call write_netlist,$(SCAN_DIR)_selftest/whole.v,$(SCAN_DIR)_selftest/netlist.log))
	@python3 $(ROOT)/tests/cases/cut_chain.py $(SCAN_DIR)_selftest/whole.v $(SCAN_DIR)_selftest/cut.v
	@if $(MAKE) --no-print-directory -f $(ROOT)/scripts/scan.mk scan SCAN_NETLIST=$(SCAN_DIR)_selftest/cut.v \
	  SCAN_DIR=$(SCAN_DIR)_selftest/run; then echo "scan-selftest: FAIL, the cut chain passed"; exit 1; fi
	@grep -q 'FAIL, no pattern reached scan_out' $(SCAN_DIR)_selftest/run/simulation.log \
	  && echo "scan-selftest: PASS, the cut chain failed in simulation" \
	  || { echo "scan-selftest: FAIL, the simulation did not see the cut"; exit 1; }

# The top with its partitions: the chains are traced through the partition's netlist, the bench is
# built with SCAN_TOP set to the chain count, and the search for a chain that never delivers ends at
# twice the longest.
# $(call scan_top_run,FOLDER,TOP NETLIST,PARTITION NETLIST)
define scan_top_run
@rm -rf $(1) && mkdir -p $(1)/cells
@for netlist in $(2) $(3); do \
  [ -s $$netlist ] || { echo "scan-top: FAIL, no netlist $$netlist"; exit 1; }; \
done
@cp $(2) $(1)/netlist.v && cp $(3) $(1)/partition.v
$(call scan_cells,$(1))
@python3 $(ROOT)/tests/scan/top_chains.py --most $(SCAN_TOP_MOST) $(if $(SCAN_ECO_TABLE),--eco-spares $(SCAN_ECO_TABLE)) $(1)/netlist.v $(SCAN_TOP_CHAINS) $(1)/chains.args \
  $(1)/partition.v > $(1)/trace.log; echo $$? > $(1)/trace.status; cat $(1)/trace.log
@$(IVERILOG) -g2012 -DSCAN_TOP=$(SCAN_TOP_CHAINS) -o $(1)/scan.vvp -s scan_tb $(SCAN_TB) $(1)/netlist.v $(1)/partition.v $(1)/cells/*.v \
  $(SCAN_TOP_MODELS) > $(1)/compile.log 2>&1 \
  || { grep -v 'sorry: ifnone' $(1)/compile.log | tail -n 20; echo "scan-top: FAIL, no simulation built"; exit 1; }
@$(VVP) -n $(1)/scan.vvp $$(cat $(1)/chains.args) > $(1)/simulation.log 2>&1; \
  grep -E '^(chain|chains|scan:)' $(1)/simulation.log || echo "scan-top: FAIL, the simulation stopped early"; \
  grep -qE '^scan: $(shell echo $$(($(SCAN_TOP_CHAINS) + 1))) passed, 0 failed' $(1)/simulation.log \
    && [ "$$(cat $(1)/trace.status)" = 0 ]
endef

# shift through all chains of the routed top; reads the final netlists, builds nothing
scan-top:
	$(call scan_top_run,$(SCAN_TOP_DIR),$(SCAN_TOP_NETLIST),$(SCAN_TOP_PARTITION))

# a copy of the top with chains cut must fail in simulation, on those chains, and a bound below the
# chain lengths must fail the trace
scan-top-selftest:
	@rm -rf $(SCAN_TOP_DIR)_selftest && mkdir -p $(SCAN_TOP_DIR)_selftest
	@[ -s $(SCAN_TOP_NETLIST) ] && [ -s $(SCAN_TOP_PARTITION) ] \
	  || { echo "scan-top-selftest: FAIL, no netlist $(SCAN_TOP_NETLIST) or $(SCAN_TOP_PARTITION)"; exit 1; }
	@cp $(SCAN_TOP_NETLIST) $(SCAN_TOP_DIR)_selftest/cut.v
	@for chain in $(SCAN_TOP_CUTS); do \
	  python3 $(ROOT)/tests/cases/cut_chain.py $(SCAN_TOP_DIR)_selftest/cut.v $(SCAN_TOP_DIR)_selftest/next.v $$chain \
	    $(SCAN_TOP_PARTITION) && mv $(SCAN_TOP_DIR)_selftest/next.v $(SCAN_TOP_DIR)_selftest/cut.v || exit 1; \
	done
	@if $(MAKE) --no-print-directory -f $(ROOT)/scripts/scan.mk scan-top SCAN_TOP_NETLIST=$(SCAN_TOP_DIR)_selftest/cut.v \
	  SCAN_TOP_PARTITION=$(SCAN_TOP_PARTITION) SCAN_TOP_DIR=$(SCAN_TOP_DIR)_selftest/run; then \
	  echo "scan-top-selftest: FAIL, the cut chains passed"; exit 1; fi
	@for chain in $(SCAN_TOP_CUTS); do \
	  grep -q "^chain $$chain: FAIL, no pattern reached scan_out" $(SCAN_TOP_DIR)_selftest/run/simulation.log \
	    || { echo "scan-top-selftest: FAIL, the simulation did not see the cut of chain $$chain"; exit 1; }; \
	done
	@echo "scan-top-selftest: PASS, the cut chains $(SCAN_TOP_CUTS) failed in simulation"
	@if python3 $(ROOT)/tests/scan/top_chains.py --most 650 $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) \
	  $(SCAN_TOP_DIR)_selftest/short.args $(SCAN_TOP_PARTITION) > $(SCAN_TOP_DIR)_selftest/short.log; then \
	  echo "scan-top-selftest: FAIL, chains passed against a bound of 650 flops"; exit 1; fi
	@grep -q '^chain [0-9]*: FAIL, [0-9]* flops, more than 650$$' $(SCAN_TOP_DIR)_selftest/short.log \
	  && echo "scan-top-selftest: PASS, the chains over a bound of 650 flops failed in the trace" \
	  || { echo "scan-top-selftest: FAIL, the trace did not name a chain over 650 flops"; exit 1; }
