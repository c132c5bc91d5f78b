ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build
BENCH_DESIGN ?= designs/gondomar.json
BENCH_PLUSARGS ?= +test=random +seed=11
BENCH_PERIOD_NS ?= 0.904
BENCH_DIR ?= $(BUILD)/bench/period_$(BENCH_PERIOD_NS)
BENCH_RTL ?= $(ROOT)/rtl
BENCH_MEMORIES ?= $(filter-out %/ICGx1_ASAP7_75t_L.v,$(wildcard $(ROOT)/tb/macros/*.v))
BENCH_FILES := $(patsubst $(ROOT)/rtl/%,$(BENCH_RTL)/%,$(addprefix $(ROOT)/,$(shell python3 -c 'import json, sys; \
  d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(ROOT)/$(BENCH_DESIGN)))) \
  $(ROOT)/tb/macros/ICGx1_ASAP7_75t_L.v $(BENCH_MEMORIES)

SUITE_DIR ?= $(BUILD)/bench/runs_$(BENCH_PERIOD_NS)
STRICT_DIR ?= $(BUILD)/bench/strict_$(BENCH_PERIOD_NS)
STRICT_MEMORIES := $(wildcard $(ROOT)/tests/cases/strict_memories/*.sv)
STRICT_FAULT ?= $(ROOT)/tests/cases/held_read_data.patch
STRICT_SELFTEST_DIR ?= $(BUILD)/bench/strict_selftest

.PHONY: bench-run bench-runs bench-strict bench-strict-selftest

# one run of a design's bench in the simulator, by its plusargs, at a grade's clk period
bench-run:
	@rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/files.f
	@cd $(ROOT) && poppy sim -f $(BENCH_DIR)/files.f --top gondomar_tb --timescale 1ns/1ps --threads 1 \
	  $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/simulation.log 2>&1; status=$$?; \
	grep -m1 '^test ' $(BENCH_DIR)/simulation.log; tail -n 1 $(BENCH_DIR)/simulation.log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(BENCH_DIR)/simulation.log)" = "BENCH PASS" ] \
	  && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/simulation.log

# every run of a design's bench, its plusargs and the run above, one line each
bench-runs:
	@rm -rf $(SUITE_DIR) && mkdir -p $(SUITE_DIR)
	@python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	  print("\n".join(runs + [sys.argv[2]] * (sys.argv[2] not in runs)))' $(ROOT)/$(BENCH_DESIGN) '$(BENCH_PLUSARGS)' \
	  > $(SUITE_DIR)/runs.txt
	@passed=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/+test=//; s/ +seed=/_/'); \
	  start=$$(date +%s.%N); \
	  $(MAKE) --no-print-directory -f $(ROOT)/tools/bench.mk bench-run BENCH_PLUSARGS="$$plusargs" \
	    BENCH_DIR=$(SUITE_DIR)/$$name > $(SUITE_DIR)/$$name.txt 2>&1 < /dev/null; status=$$?; \
	  seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
	  if [ $$status -eq 0 ]; then \
	    passed=$$((passed + 1)); echo "PASS $$name ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); \
	    first=$$(grep -m1 -h '^ERROR' $(SUITE_DIR)/$$name/simulation.log 2>/dev/null || tail -n 1 $(SUITE_DIR)/$$name.txt); \
	    echo "FAIL $$name ($$seconds s) $$first" | cut -c 1-160; \
	  fi; \
	done < $(SUITE_DIR)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# every run with memory models whose read data also goes unknown when a gated clock stays closed
bench-strict:
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/bench.mk bench-runs BENCH_MEMORIES="$(STRICT_MEMORIES)" SUITE_DIR=$(STRICT_DIR)

# a copy whose capture takes held read data a cycle late must fail the strict models
bench-strict-selftest:
	@rm -rf $(STRICT_SELFTEST_DIR) && mkdir -p $(STRICT_SELFTEST_DIR)
	@cp -r $(BENCH_RTL) $(STRICT_SELFTEST_DIR)/rtl
	@cd $(STRICT_SELFTEST_DIR) && patch -p1 -F0 --batch --forward --no-backup-if-mismatch --quiet -i $(STRICT_FAULT) \
	  || { echo "bench-strict-selftest: $(notdir $(STRICT_FAULT)) does not apply"; exit 1; }
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/bench.mk bench-strict BENCH_RTL=$(STRICT_SELFTEST_DIR)/rtl \
	  STRICT_DIR=$(STRICT_SELFTEST_DIR)/strict; \
	if [ $$? -eq 0 ]; then echo "bench-strict-selftest: the late capture passed"; exit 1; fi; \
	for log in $(STRICT_SELFTEST_DIR)/strict/*/simulation.log; do \
	  tail -n 1 $$log | grep -qx 'BENCH PASS\|BENCH FAIL' || { echo "bench-strict-selftest: no verdict in $$log"; exit 1; }; \
	done; \
	echo "bench-strict-selftest: late capture fails as it should"

# the directed bench, one test at a grade's clk period, on the design's RTL without the sign-off bench
DIRECTED_BENCH ?= $(ROOT)/tests/directed/directed_tb.sv
DIRECTED_TEST ?= leakage
DIRECTED_DIR ?= $(BUILD)/directed/$(DIRECTED_TEST)_$(BENCH_PERIOD_NS)
DIRECTED_FILES := $(patsubst $(ROOT)/rtl/%,$(BENCH_RTL)/%,$(addprefix $(ROOT)/,$(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/$(BENCH_DESIGN)))) \
  $(ROOT)/tb/macros/ICGx1_ASAP7_75t_L.v $(BENCH_MEMORIES) $(DIRECTED_BENCH)
DIRECTED_FAULT ?= $(ROOT)/tests/cases/live_core_reset.patch
DIRECTED_SELFTEST_DIR ?= $(BUILD)/directed/selftest_$(basename $(notdir $(DIRECTED_FAULT)))

.PHONY: bench-directed bench-directed-selftest

bench-directed:
	@rm -rf $(DIRECTED_DIR) && mkdir -p $(DIRECTED_DIR)
	@printf '%s\n' $(DIRECTED_FILES) > $(DIRECTED_DIR)/files.f
	@cd $(ROOT) && poppy sim -f $(DIRECTED_DIR)/files.f --top directed_tb --timescale 1ns/1ps --threads 1 \
	  +test=$(DIRECTED_TEST) +period_ns=$(BENCH_PERIOD_NS) > $(DIRECTED_DIR)/simulation.log 2>&1; status=$$?; \
	grep -E '^(FIGURE|test) ' $(DIRECTED_DIR)/simulation.log; tail -n 1 $(DIRECTED_DIR)/simulation.log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(DIRECTED_DIR)/simulation.log)" = "BENCH PASS" ] \
	  && ! grep -q 'BENCH FAIL' $(DIRECTED_DIR)/simulation.log

# a copy with a planted fault must fail the test, with a verdict line
bench-directed-selftest:
	@rm -rf $(DIRECTED_SELFTEST_DIR) && mkdir -p $(DIRECTED_SELFTEST_DIR)
	@cp -r $(BENCH_RTL) $(DIRECTED_SELFTEST_DIR)/rtl
	@cd $(DIRECTED_SELFTEST_DIR) && patch -p1 -F0 --batch --forward --no-backup-if-mismatch --quiet -i $(abspath $(DIRECTED_FAULT)) \
	  || { echo "bench-directed-selftest: $(notdir $(DIRECTED_FAULT)) does not apply"; exit 1; }
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/bench.mk bench-directed BENCH_RTL=$(DIRECTED_SELFTEST_DIR)/rtl \
	  DIRECTED_DIR=$(DIRECTED_SELFTEST_DIR)/run; \
	if [ $$? -eq 0 ]; then echo "bench-directed-selftest: $(notdir $(DIRECTED_FAULT)) passed $(DIRECTED_TEST)"; exit 1; fi; \
	tail -n 1 $(DIRECTED_SELFTEST_DIR)/run/simulation.log | grep -qx 'BENCH FAIL' \
	  || { echo "bench-directed-selftest: no verdict"; exit 1; }; \
	echo "bench-directed-selftest: $(notdir $(DIRECTED_FAULT)) fails $(DIRECTED_TEST) as it should"
