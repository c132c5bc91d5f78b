ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/flow/flow.mk

EQUIVALENCE_DB ?= $(RESULTS)/10_place.odb
EQUIVALENCE_NETLIST ?=
EQUIVALENCE_DIR ?= $(RESULTS)/equivalence
EQUIVALENCE_BUDGET ?= 480
SCAN_OUTPUTS ?= scan_out

EQUIVALENCE_LIBS := $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIVALENCE_CLOCKS := $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(ROOT)/designs/$(DESIGN).json)
EQUIVALENCE_RESETS := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(", ".join("%s: %d" % (r["port"], r["active"] == "high") for r in [d["reset"]] + d.get("more_resets", [])))' $(ROOT)/designs/$(DESIGN).json)
comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(1))))]

.PHONY: equivalence equivalence-selftest

# $(call equivalence_run,FOLDER,NETLIST OR EMPTY)
# The reference and the netlist lose the scan outputs, and the check holds scan_en low and starts
# from two cycles of reset. golden_x is free, so that an x of the reference that reaches a register
# or an output fails the check instead of letting any value pass. The x Const finding that remains
# is the default arm of an if chain whose conditions the reference found exclusive, and the
# register's hold or reset always covers it. eqcheck takes no path through a link and no input in
# its working folder, so it runs in the real folder with its inputs in in/.
define equivalence_run
@rm -rf $(1) && mkdir -p $(1)/in $(1)/synth
@$(if $(2),cp $(2) $(1)/in/net.v,INPUT_DB=$(EQUIVALENCE_DB) NETLIST_OUT=$(1)/in/net.v REMOVE_PORTS='$(SCAN_OUTPUTS)*' \
  $(PNR_RUN) $(ROOT)/scripts/write_netlist.tcl > $(1)/netlist.log 2>&1 \
  || { tail -n 20 $(1)/netlist.log; echo "equivalence: FAIL, no netlist from $(EQUIVALENCE_DB)"; exit 1; })
@gatesyn ref --threads $(THREADS) --top $(TOP) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) $(foreach box,$(BLACKBOXES),--blackbox $(box)) \
  --remove-port $(SCAN_OUTPUTS) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
  || { tail -n 20 $(1)/ref.log; echo "equivalence: FAIL, no reference"; exit 1; }
@grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' $(1)/in/ref.findings | sed 's/^/reference: /' || true
@ROOT=$(ROOT) STAGES_DIR=$$(cd -P $(1) && pwd)/in/stages SYNTH_DIR=$(1)/synth SDC_FILE=$(SDC) \
  $(SYNTH_RUN:$(ROOT)/tools/synth.tcl=$(ROOT)/tools/equivalence_stages.tcl) > $(1)/stages.log 2>&1 \
  || { tail -n 20 $(1)/stages.log; echo "equivalence: FAIL, no synthesis stages"; exit 1; }
@cmp -s $(1)/synth/$(TOP).v $(NETLIST) || echo "equivalence: the stages come from a netlist that differs from $(NETLIST)"
@{ echo "input_paths:"; \
   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
   echo "verilog_design1_top: '$(TOP)'"; \
   echo "verilog_design2_top: '$(TOP)'"; \
   echo "liberty_files: $(call yaml_list,$(EQUIVALENCE_LIBS))"; \
   echo "mode: replace"; \
   echo "reset: {$(EQUIVALENCE_RESETS)}"; \
   echo "reset_cycles: 2"; \
   echo "golden_x: free"; \
   echo "coarse_cells: true"; \
   echo "clock: $(call yaml_list,$(EQUIVALENCE_CLOCKS))"; \
   $(if $(word 2,$(EQUIVALENCE_CLOCKS)),echo "control_rule: off";) \
   echo "constants: {$(SCAN_ENABLE_PORT): 0}"; \
   echo "hints: ['in/stages']"; \
   echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
   echo "threads: $(THREADS)"; \
   echo "report_json: 'report.json'"; \
   echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
@cd -P $(1) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; echo $$status > $(1)/status; \
  grep -E 'Verdict|Found difference for|diagnosis: points' $(1)/run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-400 | head -n 8; \
  if [ $$status -eq 0 ]; then echo "equivalence: PASS"; else echo "equivalence: FAIL, exit $$status"; exit 1; fi
endef

# placed netlist against the RTL
equivalence: $(if $(EQUIVALENCE_NETLIST),,$(EQUIVALENCE_DB))
	$(call equivalence_run,$(EQUIVALENCE_DIR),$(EQUIVALENCE_NETLIST))

# one gate changed must be found, as a difference and not as no answer
equivalence-selftest: $(EQUIVALENCE_DB)
	@rm -rf $(EQUIVALENCE_DIR)_selftest && mkdir -p $(EQUIVALENCE_DIR)_selftest
	@INPUT_DB=$(EQUIVALENCE_DB) NETLIST_OUT=$(EQUIVALENCE_DIR)_selftest/whole.v REMOVE_PORTS='$(SCAN_OUTPUTS)*' \
	  $(PNR_RUN) $(ROOT)/scripts/write_netlist.tcl > $(EQUIVALENCE_DIR)_selftest/netlist.log 2>&1
	@python3 $(ROOT)/tests/cases/flip_gate.py $(EQUIVALENCE_DIR)_selftest/whole.v $(EQUIVALENCE_DIR)_selftest/flipped.v
	@if $(MAKE) --no-print-directory -f $(ROOT)/tools/equivalence.mk equivalence \
	  EQUIVALENCE_NETLIST=$(EQUIVALENCE_DIR)_selftest/flipped.v EQUIVALENCE_DIR=$(EQUIVALENCE_DIR)_selftest/run; then \
	  echo "equivalence-selftest: FAIL, the changed netlist passed"; exit 1; fi
	@[ "$$(cat $(EQUIVALENCE_DIR)_selftest/run/status)" = 1 ] \
	  && echo "equivalence-selftest: PASS, the changed gate was found" \
	  || { echo "equivalence-selftest: FAIL, exit $$(cat $(EQUIVALENCE_DIR)_selftest/run/status) is no proof of a difference"; exit 1; }
