ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/flow/flow.mk

ROUTING_TOP_LAYER ?= $(if $(filter gondomar,$(DESIGN)),M7,M6)
export ROUTING_TOP_LAYER
TARGETS_DB ?= $(RESULTS)/10_place.odb

.PHONY: targets targets-selftest

# floorplan and scan targets on the placed database; a utilization miss that stands in
# signoff/pending under utilization_DESIGN is printed as a listed miss, and any other miss fails
targets: $(TARGETS_DB)
	@INPUT_DB=$(TARGETS_DB) $(PNR_RUN) $(ROOT)/scripts/check_targets.tcl > $(RESULTS)/logs/targets.log 2>&1; status=$$?; \
	grep -E '^(MISS|misses|targets|utilization|pins|macros|chain)' $(RESULTS)/logs/targets.log; \
	if [ $$status -ne 0 ] && grep -q '^MISS: utilization ' $(RESULTS)/logs/targets.log \
	  && ! grep '^MISS' $(RESULTS)/logs/targets.log | grep -qv '^MISS: utilization ' \
	  && grep -q '^targets: 1 misses' $(RESULTS)/logs/targets.log \
	  && grep -q '^utilization_$(DESIGN) ' $(ROOT)/signoff/pending 2>/dev/null; then \
	  echo "targets: LISTED MISS, the utilization miss stands in signoff/pending (utilization_$(DESIGN))"; status=0; fi; \
	exit $$status

# the same check on a damaged copy must fail, with each kind of damage seen
targets-selftest: $(TARGETS_DB)
	@mkdir -p $(BUILD)/tests
	@INPUT_DB=$(TARGETS_DB) DAMAGED_DB=$(BUILD)/tests/damaged.odb $(PNR_RUN) $(ROOT)/tests/cases/damage_floorplan.tcl > $(BUILD)/tests/damage.log 2>&1
	@INPUT_DB=$(BUILD)/tests/damaged.odb $(PNR_RUN) $(ROOT)/scripts/check_targets.tcl > $(BUILD)/tests/damaged_targets.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "targets-selftest: the damaged layout passed"; exit 1; fi; \
	for kind in "pin out_valid on the north edge" "macro u_band_0.u_macro is R0" "does not reach scan_out" "on no chain"; do \
	  grep -q "$$kind" $(BUILD)/tests/damaged_targets.log || { echo "targets-selftest: missed '$$kind'"; exit 1; }; \
	done; echo "targets-selftest: damaged layout fails as it should"
