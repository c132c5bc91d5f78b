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
