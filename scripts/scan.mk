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

.PHONY: scan scan-selftest

# $(call write_netlist,OUTPUT,LOG)
define write_netlist
INPUT_DB=$(SCAN_DB) NETLIST_OUT=$(1) $(PNR_RUN) $(ROOT)/scripts/write_netlist.tcl > $(2) 2>&1 \
  || { tail -n 20 $(2); echo "scan: FAIL, no netlist from $(SCAN_DB)"; exit 1; }
endef

# The kit models its RVT cells only, so each model is copied for LVT and for SLVT. Flop outputs
# get 100 ps, so that a clock tree of zero-delay buffers cannot race the data, and the ICG model of
# the bench replaces the kit's.
# $(call scan_run,FOLDER,NETLIST OR EMPTY)
define scan_run
@rm -rf $(1) && mkdir -p $(1)/cells
@$(if $(2),cp $(2) $(1)/netlist.v,$(call write_netlist,$(1)/netlist.v,$(1)/netlist.log))
@for vt in L SL; do \
  for source in $(CELL_SOURCES); do \
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.1 (\2,/' $$source \
      | awk '/^module ICGx1_ASAP7_75t_L /{skip = 1} !skip {print} /^endmodule/ {skip = 0}' \
      > $(1)/cells/$$vt.$$(basename $$source); \
  done; \
done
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
