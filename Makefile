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

.PHONY: partition top own-checks handoff handoff-selftest rules picture counts

# both levels from synthesis to GDS and views
partition:
	$(FLOW) DESIGN=antenna_partition flow-final flow-libs flow-views

top: partition
	$(FLOW) DESIGN=gondomar flow-top-final

# the sign-off command on each level, then the project's own checks; every step runs whatever failed
# before it, and the run ends with a verdict line for each and fails if any failed
# (SIGNOFF_FLAGS=--release for a release, after a --record run of its own)
SIGNOFF_FLAGS ?=
SUMMARY ?= build/signoff_summary.txt
STEP = bash scripts/run_step.sh $(SUMMARY)
signoff: top
	@rm -f $(SUMMARY)
	-@$(STEP) "sign-off antenna_partition" signoff run signoff/antenna_partition.toml $(SIGNOFF_FLAGS)
	-@$(STEP) "sign-off gondomar" signoff run signoff/gondomar.toml $(SIGNOFF_FLAGS)
	-@$(MAKE) --no-print-directory own-checks SUMMARY=$(SUMMARY) KEEP_SUMMARY=1
	@bash scripts/run_step.sh --close $(SUMMARY)

OWN = $(MAKE) --no-print-directory THREADS=$(THREADS)
own-checks:
	@$(if $(KEEP_SUMMARY),,rm -f $(SUMMARY))
	-@$(STEP) "rules antenna_partition" $(OWN) -f scripts/owncheck.mk DESIGN=antenna_partition RESULTS=$(CURDIR)/build/antenna_partition rules
	-@$(STEP) "rules gondomar" $(OWN) -f scripts/owncheck.mk DESIGN=gondomar RESULTS=$(CURDIR)/build/gondomar rules
	-@$(STEP) "spares antenna_partition" $(OWN) -f scripts/owncheck.mk DESIGN=antenna_partition RESULTS=$(CURDIR)/build/antenna_partition spares
	-@$(STEP) "spares gondomar" $(OWN) -f scripts/owncheck.mk DESIGN=gondomar RESULTS=$(CURDIR)/build/gondomar spares
	-@$(STEP) "utilization and Vt antenna_partition" $(OWN) -f scripts/owncheck.mk DESIGN=antenna_partition RESULTS=$(CURDIR)/build/antenna_partition cell-mix
	-@$(STEP) "utilization and Vt gondomar" $(OWN) -f scripts/owncheck.mk DESIGN=gondomar RESULTS=$(CURDIR)/build/gondomar cell-mix
	-@$(STEP) "flat timing" $(OWN) -f scripts/owncheck.mk flat-timing
	-@$(STEP) "flat clocks" $(OWN) -f scripts/owncheck.mk flat-clocks
	-@$(STEP) "scan shift antenna_partition" $(OWN) -f scripts/scan.mk DESIGN=antenna_partition \
	  SCAN_DB=build/antenna_partition/final/antenna_partition.odb scan
	-@$(STEP) "scan shift gondomar" $(OWN) -f scripts/scan.mk scan-top
	-@$(STEP) "four-state reset" $(OWN) -f tools/xcheck.mk xcheck
	-@$(STEP) "targets antenna_partition" $(OWN) -f scripts/checks.mk DESIGN=antenna_partition targets
	-@$(STEP) "targets gondomar" $(OWN) -f scripts/checks.mk DESIGN=gondomar targets
	-@$(STEP) "equivalence antenna_partition" $(OWN) -f tools/equivalence.mk DESIGN=antenna_partition \
	  EQUIVALENCE_DB=build/antenna_partition/final/antenna_partition.odb equivalence
	@$(if $(KEEP_SUMMARY),,bash scripts/run_step.sh --close $(SUMMARY))

# views for chip integration
handoff: top
	$(FLOW) DESIGN=gondomar flow-top-views
	$(MAKE) --no-print-directory -f flow/handoff.mk THREADS=$(THREADS) handoff

handoff-selftest: handoff
	$(MAKE) --no-print-directory -f flow/handoff.mk THREADS=$(THREADS) handoff-selftest

# the rules check on both routed levels, each report beside the views; a miss fails only after both ran
rules: top
	@mkdir -p build/handoff; status=0; \
	for design in antenna_partition gondomar; do \
	  $(MAKE) --no-print-directory -f scripts/owncheck.mk DESIGN=$$design THREADS=$(THREADS) rules || status=1; \
	  cp build/$$design/rules/report.txt build/handoff/$${design}_rules.txt || status=1; \
	done; exit $$status

# floorplan picture and instance counts of the routed layouts
picture counts:
	$(MAKE) --no-print-directory -f scripts/records.mk THREADS=$(THREADS) $@
