THREADS ?= 4
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk THREADS=$(THREADS)
CHECKS = $(MAKE) --no-print-directory -f scripts/checks.mk THREADS=$(THREADS)

.PHONY: all test ci bench partition-place top-synth targets equivalence early signoff

all: partition-place

# the test command of CI
test ci:
	bash scripts/ci.sh

bench:
	signoff run signoff/gondomar.toml --only design,bench --out build/signoff/bench

partition-place:
	$(FLOW) DESIGN=antenna_partition flow-place

top-synth:
	$(FLOW) DESIGN=gondomar flow-synth

targets: partition-place
	$(CHECKS) DESIGN=antenna_partition targets targets-selftest

equivalence: partition-place
	$(MAKE) --no-print-directory -f tools/equivalence.mk DESIGN=antenna_partition THREADS=$(THREADS) equivalence

early: partition-place top-synth
	signoff run signoff/antenna_partition.toml --early build/antenna_partition/10_place.def
	signoff run signoff/gondomar.toml --early build/gondomar/synth/gondomar.v

.PHONY: partition top eco eco-source eco-synth own-checks handoff handoff-selftest rules picture counts

# both levels from synthesis to GDS and views
partition:
	$(FLOW) DESIGN=antenna_partition flow-final flow-libs flow-views

top: partition
	$(FLOW) DESIGN=gondomar flow-top-final

# release 1.4: the START guard as a metal-only ECO on the routed top of release 1.3 (eco/start_guard)
ECO_FLOW = $(MAKE) --no-print-directory -f flow/eco.mk THREADS=$(THREADS)
ECO_TOP := build/gondomar_start_guard
eco: top
	$(ECO_FLOW) eco-final

eco-source:
	$(ECO_FLOW) eco-source

eco-synth:
	$(ECO_FLOW) eco-synth

# the sign-off command on each level, then the project's own checks; every step runs whatever failed
# before it, and the run ends with a verdict line for each and fails if any failed
# (SIGNOFF_FLAGS=--release for a release, after a --record run of its own)
SIGNOFF_FLAGS ?=
SUMMARY ?= build/signoff_summary.txt
STEP = bash scripts/run_step.sh $(SUMMARY)
signoff: eco
	@rm -f $(SUMMARY)
	-@$(STEP) "sign-off antenna_partition" signoff run signoff/antenna_partition.toml $(SIGNOFF_FLAGS)
	-@$(STEP) "sign-off gondomar" signoff run signoff/gondomar.toml $(SIGNOFF_FLAGS)
	-@$(STEP) "sign-off gondomar_start_guard" signoff run signoff/gondomar_start_guard.toml $(SIGNOFF_FLAGS)
	-@$(MAKE) --no-print-directory own-checks SUMMARY=$(SUMMARY) KEEP_SUMMARY=1
	@bash scripts/run_step.sh --close $(SUMMARY)

# The top's checks run on the ECO top of release 1.4 with the partitions of release 1.3, and the
# four-state run on the patched RTL. The spare check holds the used spares to the ECO's table. The
# targets of the top are those of its placed layout, which the ECO keeps, and its chains are traced
# again on the ECO's final netlist by the scan shift run.
OWN = $(MAKE) --no-print-directory THREADS=$(THREADS)
TOP_OWN = TOP_FINAL=$(CURDIR)/$(ECO_TOP)/final/gondomar TOP_FINAL_SPEF=$(CURDIR)/$(ECO_TOP)/18_finish.spef \
  FLAT_DIR=$(CURDIR)/$(ECO_TOP)/flat
own-checks:
	@$(if $(KEEP_SUMMARY),,rm -f $(SUMMARY))
	-@$(STEP) "rules antenna_partition" $(OWN) -f scripts/owncheck.mk DESIGN=antenna_partition RESULTS=$(CURDIR)/build/antenna_partition rules
	-@$(STEP) "rules gondomar_start_guard" $(OWN) -f scripts/owncheck.mk DESIGN=gondomar RESULTS=$(CURDIR)/$(ECO_TOP) $(TOP_OWN) rules
	-@$(STEP) "spares antenna_partition" $(OWN) -f scripts/owncheck.mk DESIGN=antenna_partition RESULTS=$(CURDIR)/build/antenna_partition spares
	-@$(STEP) "spares gondomar_start_guard" $(OWN) -f scripts/owncheck.mk DESIGN=gondomar RESULTS=$(CURDIR)/$(ECO_TOP) $(TOP_OWN) \
	  SPARE_ECO_TABLE=$(CURDIR)/eco/start_guard/spares_used.txt spares
	-@$(STEP) "utilization and Vt antenna_partition" $(OWN) -f scripts/owncheck.mk DESIGN=antenna_partition RESULTS=$(CURDIR)/build/antenna_partition cell-mix
	-@$(STEP) "utilization and Vt gondomar_start_guard" $(OWN) -f scripts/owncheck.mk DESIGN=gondomar RESULTS=$(CURDIR)/$(ECO_TOP) \
	  $(TOP_OWN) cell-mix
	-@$(STEP) "flat timing" $(OWN) -f scripts/owncheck.mk $(TOP_OWN) flat-timing
	-@$(STEP) "flat clocks" $(OWN) -f scripts/owncheck.mk $(TOP_OWN) flat-clocks
	-@$(STEP) "scan shift antenna_partition" $(OWN) -f scripts/scan.mk DESIGN=antenna_partition \
	  SCAN_DB=build/antenna_partition/final/antenna_partition.odb scan
	-@$(STEP) "scan shift gondomar_start_guard" $(OWN) -f scripts/scan.mk SCAN_TOP_NETLIST=$(CURDIR)/$(ECO_TOP)/final/gondomar.v \
	  SCAN_TOP_DIR=$(CURDIR)/$(ECO_TOP)/scan SCAN_ECO_TABLE=$(CURDIR)/eco/start_guard/spares_used.txt scan-top
	-@$(STEP) "four-state reset" $(OWN) -f tools/xcheck.mk XCHECK_DESIGN=designs/gondomar_start_guard.json \
	  XCHECK_DIR=$(CURDIR)/$(ECO_TOP)/xcheck xcheck
	-@$(STEP) "targets antenna_partition" $(OWN) -f scripts/checks.mk DESIGN=antenna_partition targets
	-@$(STEP) "targets gondomar" $(OWN) -f scripts/checks.mk DESIGN=gondomar targets
	-@$(STEP) "equivalence antenna_partition" $(OWN) -f tools/equivalence.mk DESIGN=antenna_partition \
	  EQUIVALENCE_DB=build/antenna_partition/final/antenna_partition.odb equivalence
	-@$(STEP) "changed masks gondomar_start_guard" $(ECO_FLOW) eco-masks
	-@$(STEP) "bench run random 11 on the patched sources" $(OWN) -f tools/bench.mk bench-run BENCH_PLUSARGS="+test=random +seed=11"
	@$(if $(KEEP_SUMMARY),,bash scripts/run_step.sh --close $(SUMMARY))

# views for chip integration, of the partition and the ECO top of release 1.4
HANDOFF_TOP = TOP_BUILD=$(CURDIR)/$(ECO_TOP) TOP_FINISH=18_finish
handoff: eco
	$(ECO_FLOW) flow-top-views
	$(MAKE) --no-print-directory -f flow/handoff.mk THREADS=$(THREADS) $(HANDOFF_TOP) handoff

handoff-selftest: handoff
	$(MAKE) --no-print-directory -f flow/handoff.mk THREADS=$(THREADS) $(HANDOFF_TOP) handoff-selftest

# the rules check on the routed partition and ECO top, each report beside the views; a miss fails only after both ran
rules: eco
	@mkdir -p build/handoff; status=0; \
	$(MAKE) --no-print-directory -f scripts/owncheck.mk DESIGN=antenna_partition THREADS=$(THREADS) rules || status=1; \
	cp build/antenna_partition/rules/report.txt build/handoff/antenna_partition_rules.txt || status=1; \
	$(MAKE) --no-print-directory -f scripts/owncheck.mk DESIGN=gondomar RESULTS=$(CURDIR)/$(ECO_TOP) $(TOP_OWN) THREADS=$(THREADS) rules \
	  || status=1; \
	cp $(ECO_TOP)/rules/report.txt build/handoff/gondomar_rules.txt || status=1; \
	exit $$status

# floorplan picture and instance counts of the routed layouts
picture counts:
	$(MAKE) --no-print-directory -f scripts/records.mk THREADS=$(THREADS) $@
