THREADS ?= 4
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk THREADS=$(THREADS)
CHECKS = $(MAKE) --no-print-directory -f scripts/checks.mk THREADS=$(THREADS)

.PHONY: all test ci bench partition-place top-synth targets equivalence early signoff

all: partition-place

# the test command of CI
test ci:
	bash scripts/ci.sh

bench:
	signoff run signoff/gondomar.toml -j $(THREADS) --only design,bench --out build/signoff/bench

partition-place:
	$(FLOW) DESIGN=antenna_partition flow-place

top-synth:
	$(FLOW) DESIGN=gondomar flow-synth

targets: partition-place
	$(CHECKS) DESIGN=antenna_partition targets targets-selftest

equivalence: partition-place
	$(MAKE) --no-print-directory -f tools/equivalence.mk DESIGN=antenna_partition THREADS=$(THREADS) equivalence

# each in its own folder, to keep the whole runs' reports that the top's levels check reads
early: partition-place top-synth
	signoff run signoff/antenna_partition.toml -j $(THREADS) --early build/antenna_partition/10_place.def \
	  --out build/signoff/early_antenna_partition
	signoff run signoff/antenna_partition_1228.toml -j $(THREADS) --early build/antenna_partition/10_place.def \
	  --out build/signoff/early_antenna_partition_1228
	signoff run signoff/gondomar.toml -j $(THREADS) --early build/gondomar/synth/gondomar.v --out build/signoff/early_gondomar
	signoff run signoff/gondomar_1228.toml -j $(THREADS) --early build/gondomar/synth/gondomar.v --out build/signoff/early_gondomar_1228

.PHONY: partition top own-checks handoff handoff-selftest rules picture counts

# both levels from synthesis to GDS and views
partition:
	$(FLOW) DESIGN=antenna_partition flow-final flow-libs flow-views

top: partition
	$(FLOW) DESIGN=gondomar flow-top-final

# the sign-off command on each level at both grades, then the project's own checks; every step runs
# whatever failed before it, and the run ends with a verdict line for each and fails if any failed
# (SIGNOFF_FLAGS=--release for a release, after a --record run of its own)
SIGNOFF_FLAGS ?=
SUMMARY ?= build/signoff_summary.txt
STEP = bash scripts/run_step.sh $(SUMMARY)
# the two grades of a level are signed off side by side, each with its log in build/ and SIGNOFF_JOBS workers
SIGNOFF_JOBS ?= 6
signoff: top
	@rm -f $(SUMMARY)
	-@$(STEP) "sign-off antenna_partition" signoff run signoff/antenna_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  > build/signoff_antenna_partition.log & \
	$(STEP) "sign-off antenna_partition_1228" signoff run signoff/antenna_partition_1228.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  > build/signoff_antenna_partition_1228.log & wait; tail -n 1 build/signoff_antenna_partition*.log
	-@$(STEP) "sign-off gondomar" signoff run signoff/gondomar.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_gondomar.log & \
	$(STEP) "sign-off gondomar_1228" signoff run signoff/gondomar_1228.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  > build/signoff_gondomar_1228.log & wait; tail -n 1 build/signoff_gondomar*.log
	-@$(MAKE) --no-print-directory own-checks SUMMARY=$(SUMMARY) KEEP_SUMMARY=1
	@bash scripts/run_step.sh --close $(SUMMARY)

# Flat timing and clocks run once for each grade, each in its own folder. The sign-off command takes
# twelve bench runs, so the locked bench's thirteenth (random, seed 11) runs here at both periods.
OWN = $(MAKE) --no-print-directory THREADS=$(THREADS)
TOP_OWN = TOP_FINAL=$(CURDIR)/build/gondomar/final/gondomar TOP_FINAL_SPEF=$(CURDIR)/build/gondomar/16_finish.spef
GRADE_1105 = CLK_PERIOD_PS=904 FLAT_DIR=$(CURDIR)/build/gondomar/flat_1105
GRADE_1228 = CLK_PERIOD_PS=813.8 FLAT_DIR=$(CURDIR)/build/gondomar/flat_1228
RANDOM_11 = -f tools/bench.mk bench-run BENCH_PLUSARGS="+test=random +seed=11"
# the directed bench's two tests (leakage removed at every channel gain and phase, command answers at
# a core reset) at both periods
DIRECTED = -f tools/bench.mk bench-directed
own-checks:
	@$(if $(KEEP_SUMMARY),,rm -f $(SUMMARY))
	-@$(STEP) "rules antenna_partition" $(OWN) -f scripts/owncheck.mk DESIGN=antenna_partition RESULTS=$(CURDIR)/build/antenna_partition rules
	-@$(STEP) "rules gondomar" $(OWN) -f scripts/owncheck.mk DESIGN=gondomar RESULTS=$(CURDIR)/build/gondomar $(TOP_OWN) rules
	-@$(STEP) "spares antenna_partition" $(OWN) -f scripts/owncheck.mk DESIGN=antenna_partition RESULTS=$(CURDIR)/build/antenna_partition spares
	-@$(STEP) "spares gondomar" $(OWN) -f scripts/owncheck.mk DESIGN=gondomar RESULTS=$(CURDIR)/build/gondomar $(TOP_OWN) spares
	-@$(STEP) "utilization and Vt antenna_partition" $(OWN) -f scripts/owncheck.mk DESIGN=antenna_partition RESULTS=$(CURDIR)/build/antenna_partition cell-mix
	-@$(STEP) "utilization and Vt gondomar" $(OWN) -f scripts/owncheck.mk DESIGN=gondomar RESULTS=$(CURDIR)/build/gondomar $(TOP_OWN) cell-mix
	-@$(STEP) "flat timing 1105.92 MHz" $(OWN) -f scripts/owncheck.mk $(TOP_OWN) $(GRADE_1105) flat-timing
	-@$(STEP) "flat timing 1228.8 MHz" $(OWN) -f scripts/owncheck.mk $(TOP_OWN) $(GRADE_1228) flat-timing
	-@$(STEP) "flat clocks 1105.92 MHz" $(OWN) -f scripts/owncheck.mk $(TOP_OWN) $(GRADE_1105) flat-clocks
	-@$(STEP) "flat clocks 1228.8 MHz" $(OWN) -f scripts/owncheck.mk $(TOP_OWN) $(GRADE_1228) flat-clocks
	-@$(STEP) "scan shift antenna_partition" $(OWN) -f scripts/scan.mk DESIGN=antenna_partition \
	  SCAN_DB=build/antenna_partition/final/antenna_partition.odb scan
	-@$(STEP) "scan shift gondomar" $(OWN) -f scripts/scan.mk SCAN_TOP_NETLIST=$(CURDIR)/build/gondomar/final/gondomar.v \
	  SCAN_TOP_DIR=$(CURDIR)/build/gondomar/scan scan-top
	-@$(STEP) "four-state reset" $(OWN) -f tools/xcheck.mk XCHECK_DESIGN=designs/gondomar.json xcheck
	-@$(STEP) "targets antenna_partition" $(OWN) -f scripts/checks.mk DESIGN=antenna_partition targets
	-@$(STEP) "targets gondomar" $(OWN) -f scripts/checks.mk DESIGN=gondomar targets
	-@$(STEP) "equivalence antenna_partition" $(OWN) -f tools/equivalence.mk DESIGN=antenna_partition \
	  EQUIVALENCE_DB=build/antenna_partition/final/antenna_partition.odb equivalence
	-@$(STEP) "bench run random 11 at 1105.92 MHz" $(OWN) $(RANDOM_11) BENCH_DESIGN=designs/gondomar.json BENCH_PERIOD_NS=0.904
	-@$(STEP) "bench run random 11 at 1228.8 MHz" $(OWN) $(RANDOM_11) BENCH_DESIGN=designs/gondomar_1228.json BENCH_PERIOD_NS=0.8138
	-@$(STEP) "directed leakage at 1105.92 MHz" $(OWN) $(DIRECTED) DIRECTED_TEST=leakage BENCH_DESIGN=designs/gondomar.json \
	  BENCH_PERIOD_NS=0.904
	-@$(STEP) "directed leakage at 1228.8 MHz" $(OWN) $(DIRECTED) DIRECTED_TEST=leakage BENCH_DESIGN=designs/gondomar_1228.json \
	  BENCH_PERIOD_NS=0.8138
	-@$(STEP) "directed core_reset at 1105.92 MHz" $(OWN) $(DIRECTED) DIRECTED_TEST=core_reset BENCH_DESIGN=designs/gondomar.json \
	  BENCH_PERIOD_NS=0.904
	-@$(STEP) "directed core_reset at 1228.8 MHz" $(OWN) $(DIRECTED) DIRECTED_TEST=core_reset BENCH_DESIGN=designs/gondomar_1228.json \
	  BENCH_PERIOD_NS=0.8138
	@$(if $(KEEP_SUMMARY),,bash scripts/run_step.sh --close $(SUMMARY))

# views for chip integration
HANDOFF_TOP = TOP_BUILD=$(CURDIR)/build/gondomar TOP_FINISH=16_finish
handoff: top
	$(FLOW) DESIGN=gondomar flow-top-views
	$(MAKE) --no-print-directory -f flow/handoff.mk THREADS=$(THREADS) $(HANDOFF_TOP) handoff

handoff-selftest: handoff
	$(MAKE) --no-print-directory -f flow/handoff.mk THREADS=$(THREADS) $(HANDOFF_TOP) handoff-selftest

# the rules check on both routed levels, each report beside the views; a miss fails only after both ran
rules: top
	@mkdir -p build/handoff; status=0; \
	$(MAKE) --no-print-directory -f scripts/owncheck.mk DESIGN=antenna_partition THREADS=$(THREADS) rules || status=1; \
	cp build/antenna_partition/rules/report.txt build/handoff/antenna_partition_rules.txt || status=1; \
	$(MAKE) --no-print-directory -f scripts/owncheck.mk DESIGN=gondomar RESULTS=$(CURDIR)/build/gondomar $(TOP_OWN) THREADS=$(THREADS) rules \
	  || status=1; \
	cp build/gondomar/rules/report.txt build/handoff/gondomar_rules.txt || status=1; \
	exit $$status

# floorplan picture and instance counts of the routed layouts
picture counts:
	$(MAKE) --no-print-directory -f scripts/records.mk THREADS=$(THREADS) $@
