ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build
BENCH_DESIGN ?= designs/gondomar.json
BENCH_PLUSARGS ?= +test=random +seed=11
BENCH_PERIOD_NS ?= 0.904
BENCH_DIR ?= $(BUILD)/bench/period_$(BENCH_PERIOD_NS)
BENCH_FILES := $(addprefix $(ROOT)/,$(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(d["files"] + d["bench"]["files"]))' $(ROOT)/$(BENCH_DESIGN))) $(wildcard $(ROOT)/tb/macros/*.v)

.PHONY: bench-run

# one run of a design's bench in the simulator, by its plusargs, at a grade's clk period
bench-run:
	@rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/files.f
	@cd $(ROOT) && poppy sim -f $(BENCH_DIR)/files.f --top gondomar_tb --timescale 1ns/1ps --threads 1 \
	  $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/simulation.log 2>&1; status=$$?; \
	grep -m1 '^test ' $(BENCH_DIR)/simulation.log; tail -n 1 $(BENCH_DIR)/simulation.log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(BENCH_DIR)/simulation.log)" = "BENCH PASS" ] \
	  && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/simulation.log
