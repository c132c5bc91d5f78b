ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/flow/flow.mk
.DEFAULT_GOAL := owncheck

SCRATCH ?= $(BUILD)/owncheck
TOP_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_128x64
PARTITION_LEF := $(BUILD)/antenna_partition/views/antenna_partition.lef

# the routed top when it exists, else the placed one
PARTITION_FINAL ?= $(BUILD)/antenna_partition/final/antenna_partition
TOP_FINAL ?= $(BUILD)/gondomar/final/gondomar
TOP_PLACED_DB ?= $(BUILD)/gondomar/10_place.odb
TOP_FINAL_SPEF ?= $(BUILD)/gondomar/16_finish.spef
TOP_ROUTED := $(if $(and $(wildcard $(TOP_FINAL).odb),$(wildcard $(TOP_FINAL).v),$(wildcard $(TOP_FINAL_SPEF))),routed,)
OWN_DB = $(if $(filter gondomar,$(DESIGN)),$(if $(TOP_ROUTED),$(TOP_FINAL).odb,$(TOP_PLACED_DB)),$(PARTITION_FINAL).odb)

# rules
CLOCK_STUB ?= 1.0
RULES_CLOCK_LAYERS = $(if $(filter gondomar,$(DESIGN)),M6 M7,M5 M6)
RESERVED_LAYER = $(if $(filter gondomar,$(DESIGN)),M7,M6)
CLOCK_PORTS = $(if $(filter gondomar,$(DESIGN)),clk cfg_clk,clk)
RULES_REPORT = $(RESULTS)/rules/report.txt
SLVT_LIMIT ?= 25
MIX_REPORT = $(RESULTS)/rules/cell_mix.txt
export CLOCK_STUB RULES_CLOCK_LAYERS RESERVED_LAYER CLOCK_PORTS SLVT_LIMIT

# flat timing
FLAT_DIR ?= $(BUILD)/gondomar/flat
TOP_NETLIST ?= $(if $(TOP_ROUTED),$(TOP_FINAL).v,$(FLAT_DIR)/placed/gondomar.v)
TOP_SPEF ?= $(if $(TOP_ROUTED),$(TOP_FINAL_SPEF),$(FLAT_DIR)/placed/gondomar.spef)
PARTITION_INSTANCES ?= u_antenna_0 u_antenna_1 u_antenna_2 u_antenna_3
PARTITION_SPEFS ?= $(foreach instance,$(PARTITION_INSTANCES),$(PARTITION_FINAL).spef)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
CLOCK_MODE ?= func
CLOCK_CORNERS ?= slow typical fast
INSERTION_LIMIT ?= 595
SKEW_LIMIT ?= 100
CROSSING_LIMIT ?= 30
FLAT_SOURCE = $(if $(TOP_ROUTED),top routed ($(TOP_FINAL)),top placed with estimated parasitics ($(TOP_PLACED_DB)))

.PHONY: owncheck owncheck-selftest rules rules-selftest cell-mix cell-mix-selftest spares spares-selftest spares-spread-selftest
.PHONY: spares-eco-selftest
.PHONY: flat-timing flat-timing-selftest flat-clocks flat-clocks-selftest flat-placed-top

# A check whose tool stops before the closing count fails with a count of its own.
# $(call own_run,LOG,COMMAND)
define own_run
$(2) > $(1) 2>&1; status=$$?; \
grep -E '^(MISS|  MISS|[a-z_ ]+:|[0-9]+ passed, [0-9]+ failed)' $(1) | grep -v '^read '; \
if ! tail -n 3 $(1) | grep -qE '^[0-9]+ passed, [0-9]+ failed$$'; then tail -n 5 $(1); echo "0 passed, 1 failed"; exit 1; fi; \
exit $$status
endef

owncheck:
	@status=0; \
	for design in antenna_partition gondomar; do for check in rules cell-mix spares; do \
	  $(MAKE) --no-print-directory -f $(ROOT)/scripts/owncheck.mk DESIGN=$$design RESULTS=$(BUILD)/$$design $$check || status=1; \
	done; done; \
	$(MAKE) --no-print-directory -f $(ROOT)/scripts/owncheck.mk flat-timing || status=1; \
	$(MAKE) --no-print-directory -f $(ROOT)/scripts/owncheck.mk flat-clocks || status=1; \
	exit $$status

# each own check on a damaged copy, the partition's and the flat ones, then the top's
owncheck-selftest:
	@status=0; \
	$(MAKE) --no-print-directory -k -f $(ROOT)/scripts/owncheck.mk DESIGN=antenna_partition RESULTS=$(BUILD)/antenna_partition \
	  rules-selftest cell-mix-selftest spares-selftest spares-spread-selftest flat-timing-selftest flat-clocks-selftest || status=1; \
	$(MAKE) --no-print-directory -k -f $(ROOT)/scripts/owncheck.mk DESIGN=gondomar RESULTS=$(BUILD)/gondomar SCRATCH=$(SCRATCH)/top \
	  rules-selftest cell-mix-selftest spares-selftest spares-spread-selftest || status=1; \
	exit $$status

# padding, clock layers and reserved tracks on one database
rules:
	@mkdir -p $(RESULTS)/rules
	@$(call own_run,$(RESULTS)/rules/rules.log,INPUT_DB=$(OWN_DB) RULES_REPORT=$(RULES_REPORT) $(PNR_RUN) $(ROOT)/scripts/rules.tcl)

rules-selftest:
	@mkdir -p $(SCRATCH)
	@INPUT_DB=$(OWN_DB) DAMAGED_DB=$(SCRATCH)/rules_damaged.odb $(PNR_RUN) $(ROOT)/tests/cases/damage_rules.tcl > $(SCRATCH)/rules_damage.log 2>&1 \
	  || { tail -n 20 $(SCRATCH)/rules_damage.log; exit 1; }
	@INPUT_DB=$(SCRATCH)/rules_damaged.odb RULES_REPORT=$(SCRATCH)/rules_damaged.txt $(PNR_RUN) $(ROOT)/scripts/rules.tcl > $(SCRATCH)/rules_damaged.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "rules-selftest: the damaged layout passed"; exit 1; fi; \
	for kind in "MISS padding:" "MISS clock_layers: $(CLOCK_PORT) 5.0" "MISS reserved_tracks:" "0 passed, 3 failed"; do \
	  grep -q "$$kind" $(SCRATCH)/rules_damaged.log || { echo "rules-selftest: missed '$$kind'"; exit 1; }; \
	done; \
	decap=$$(sed -n 's/^damage: \([^ ]*\) in the padding site .*/\1/p' $(SCRATCH)/rules_damage.log); \
	grep -q "MISS padding: $$decap within a site left of" $(SCRATCH)/rules_damaged.txt \
	  || { echo "rules-selftest: missed the decap $$decap in a padding site"; exit 1; }; \
	echo "rules-selftest: damaged layout fails as it should"

# utilization with padding and threshold voltage mix
cell-mix:
	@mkdir -p $(RESULTS)/rules
	@$(call own_run,$(RESULTS)/rules/cell_mix.log,INPUT_DB=$(OWN_DB) MIX_REPORT=$(MIX_REPORT) $(PNR_RUN) $(ROOT)/scripts/cell_mix.tcl)

cell-mix-selftest:
	@mkdir -p $(SCRATCH)
	@INPUT_DB=$(OWN_DB) DAMAGED_DB=$(SCRATCH)/vt_damaged.odb $(PNR_RUN) $(ROOT)/tests/cases/damage_vt.tcl > $(SCRATCH)/vt_damage.log 2>&1 \
	  || { tail -n 20 $(SCRATCH)/vt_damage.log; exit 1; }
	@INPUT_DB=$(SCRATCH)/vt_damaged.odb MIX_REPORT=$(SCRATCH)/vt_damaged.txt $(PNR_RUN) $(ROOT)/scripts/cell_mix.tcl > $(SCRATCH)/vt_damaged.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "cell-mix-selftest: the damaged layout passed"; exit 1; fi; \
	grep -q "MISS vt: SLVT" $(SCRATCH)/vt_damaged.log || { echo "cell-mix-selftest: missed the SLVT share"; exit 1; }; \
	echo "cell-mix-selftest: damaged layout fails as it should"

# spare groups, their reach and the decap share of the fill
spares:
	@mkdir -p $(RESULTS)/spares
	@$(call own_run,$(RESULTS)/spares/spares.log,INPUT_DB=$(OWN_DB) $(PNR_RUN) $(ROOT)/scripts/spares.tcl)

# The fewest groups that alone reach some cell are dropped, and the damaged copy must show those
# groups less and more reach misses than the original.
spares-selftest:
	@mkdir -p $(SCRATCH)
	@INPUT_DB=$(OWN_DB) DAMAGED_DB=$(SCRATCH)/spares_damaged.odb $(PNR_RUN) $(ROOT)/tests/cases/drop_spare_group.tcl \
	  > $(SCRATCH)/spares_damage.log 2>&1 || { tail -n 20 $(SCRATCH)/spares_damage.log; exit 1; }
	@grep '^damage:' $(SCRATCH)/spares_damage.log
	@INPUT_DB=$(OWN_DB) $(PNR_RUN) $(ROOT)/scripts/spares.tcl > $(SCRATCH)/spares_original.log 2>&1; \
	INPUT_DB=$(SCRATCH)/spares_damaged.odb $(PNR_RUN) $(ROOT)/scripts/spares.tcl > $(SCRATCH)/spares_damaged.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "spares-selftest: the damaged layout passed"; exit 1; fi; \
	groups() { sed -n 's/^spares: .* in \([0-9]*\) groups,.*/\1/p' $$1; }; \
	reach() { sed -n 's/^reach: [A-Z]* (\([0-9]*\) misses)$$/\1/p' $$1; }; \
	dropped=$$(sed -n 's/^damage: \([0-9]*\) of [0-9]* groups dropped .*/\1/p' $(SCRATCH)/spares_damage.log); \
	before=$$(groups $(SCRATCH)/spares_original.log); after=$$(groups $(SCRATCH)/spares_damaged.log); \
	[ -n "$$before" ] && [ -n "$$dropped" ] && [ "$$after" = "$$((before - dropped))" ] \
	  || { echo "spares-selftest: $$before groups before dropping $$dropped, $$after after"; exit 1; }; \
	before=$$(reach $(SCRATCH)/spares_original.log); after=$$(reach $(SCRATCH)/spares_damaged.log); \
	[ -n "$$before" ] && [ "$${after:-0}" -gt "$$before" ] || { echo "spares-selftest: $$before reach misses before the drop, $$after after"; exit 1; }; \
	grep -E '^(spares|reach):' $(SCRATCH)/spares_damaged.log; echo "spares-selftest: damaged layout fails as it should"

# Every group of the square with the most logic is moved by whole squares into the square with the
# least, and the damaged copy must fail the spread rule in both.
spares-spread-selftest:
	@mkdir -p $(SCRATCH)
	@INPUT_DB=$(OWN_DB) DAMAGED_DB=$(SCRATCH)/spread_damaged.odb $(PNR_RUN) $(ROOT)/tests/cases/move_spare_square.tcl \
	  > $(SCRATCH)/spread_damage.log 2>&1 || { tail -n 20 $(SCRATCH)/spread_damage.log; exit 1; }
	@grep '^damage:' $(SCRATCH)/spread_damage.log
	@INPUT_DB=$(SCRATCH)/spread_damaged.odb $(PNR_RUN) $(ROOT)/scripts/spares.tcl > $(SCRATCH)/spread_damaged.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "spares-spread-selftest: the damaged layout passed"; exit 1; fi; \
	squares=$$(sed -n 's/^damage: .* from \([a-z-]*\) to \([a-z-]*\)$$/\1 \2/p' $(SCRATCH)/spread_damage.log); \
	[ -n "$$squares" ] || { echo "spares-spread-selftest: no squares in the damage log"; exit 1; }; \
	for square in $$squares; do \
	  grep -q "MISS spread: $$square " $(SCRATCH)/spread_damaged.log || { echo "spares-spread-selftest: missed $$square"; exit 1; }; \
	done; \
	grep -q '^spread: FAIL' $(SCRATCH)/spread_damaged.log || { echo "spares-spread-selftest: no verdict of the spread rule"; exit 1; }; \
	grep 'MISS spread' $(SCRATCH)/spread_damaged.log; echo "spares-spread-selftest: damaged layout fails as it should"

# netlist and placement estimates of the top until it is routed
flat-placed-top:
	@$(if $(TOP_ROUTED),true,mkdir -p $(FLAT_DIR)/placed && DESIGN=gondomar MACROS='$(TOP_MACROS)' EXTRA_LEFS=$(PARTITION_LEF) \
	  SDC=$(ROOT)/constraints/gondomar.sdc INPUT_DB=$(TOP_PLACED_DB) PARTITION_LIB=$(BUILD)/antenna_partition/views/antenna_partition_slow.lib \
	  TOP_NETLIST=$(FLAT_DIR)/placed/gondomar.v TOP_SPEF=$(FLAT_DIR)/placed/gondomar.spef \
	  $(PNR_RUN) $(ROOT)/scripts/placed_top_parasitics.tcl > $(FLAT_DIR)/placed/parasitics.log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/placed/parasitics.log; echo "0 passed, 1 failed"; exit 1; })

# one session for each mode and corner, both levels flat
# $(call flat_sessions,DIRECTORY,PARTITION SPEFS,MODES,CORNERS)
define flat_sessions
mkdir -p $(1); \
for mode in $(3); do for corner in $(4); do \
  rm -rf $(1)/$${mode}_$$corner; \
  sdc=$(ROOT)/constraints/gondomar$$( [ $$mode = func ] || echo _$$mode ).sdc; \
  CORNER=$$corner MODE=$$mode CLOCK_MODE=$(CLOCK_MODE) MODE_SDC=$$sdc FLAT_DIR=$(1) MACROS='$(TOP_MACROS)' TOP_DESIGN=gondomar \
    TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) PARTITION_NETLIST=$(PARTITION_FINAL).v PARTITION_INSTANCES='$(PARTITION_INSTANCES)' \
    PARTITION_SPEFS='$(2)' $(PNR_RUN) $(ROOT)/scripts/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1 \
    || { tail -n 5 $(1)/$${mode}_$$corner.log; echo "flat session $$mode $$corner failed"; }; \
done; done
endef

flat-timing: flat-placed-top
	@$(call flat_sessions,$(FLAT_DIR),$(PARTITION_SPEFS),$(FLAT_MODES),$(FLAT_CORNERS))
	@python3 $(ROOT)/scripts/flat_figures.py timing --dir $(FLAT_DIR) --modes '$(FLAT_MODES)' --corners '$(FLAT_CORNERS)' \
	  --source '$(FLAT_SOURCE)' --report $(FLAT_DIR)/timing.txt

flat-clocks: flat-placed-top
	@$(call flat_sessions,$(FLAT_DIR),$(PARTITION_SPEFS),$(CLOCK_MODE),$(CLOCK_CORNERS))
	@python3 $(ROOT)/scripts/flat_figures.py clocks --dir $(FLAT_DIR) --mode $(CLOCK_MODE) --corners '$(CLOCK_CORNERS)' \
	  --insertion $(INSERTION_LIMIT) --skew $(SKEW_LIMIT) --crossing $(CROSSING_LIMIT) --source '$(FLAT_SOURCE)' --report $(FLAT_DIR)/clocks.txt

# u_antenna_2 with every net fifty times its capacitance must own the worst setup path
flat-timing-selftest: flat-placed-top
	@mkdir -p $(SCRATCH)/flat
	@python3 $(ROOT)/tests/cases/damage_spef.py $(PARTITION_FINAL).spef $(SCRATCH)/flat/data_damaged.spef --factor 50
	@$(call flat_sessions,$(SCRATCH)/flat,$(PARTITION_FINAL).spef $(PARTITION_FINAL).spef $(SCRATCH)/flat/data_damaged.spef $(PARTITION_FINAL).spef,func,slow)
	@python3 $(ROOT)/scripts/flat_figures.py timing --dir $(SCRATCH)/flat --modes func --corners slow --report $(SCRATCH)/flat/timing.txt \
	  > $(SCRATCH)/flat/timing.log; \
	if [ $$? -eq 0 ]; then echo "flat-timing-selftest: the damaged layout passed"; exit 1; fi; \
	grep -q "^Endpoint: u_antenna_2/" $(SCRATCH)/flat/func_slow/setup.rpt || { echo "flat-timing-selftest: worst path not in u_antenna_2"; exit 1; }; \
	grep "MISS setup" $(SCRATCH)/flat/timing.log; echo "flat-timing-selftest: damaged parasitics fail as they should"
	@python3 $(ROOT)/scripts/flat_figures.py timing --dir $(SCRATCH)/flat/none --modes func --corners slow --report $(SCRATCH)/flat/none.txt \
	  > $(SCRATCH)/flat/none.log; \
	if [ $$? -eq 0 ]; then echo "flat-timing-selftest: missing reports passed"; exit 1; fi; \
	grep -q "cannot judge" $(SCRATCH)/flat/none.log && echo "flat-timing-selftest: missing reports fail as they should"

# u_antenna_3 with its clock nets fifty times their capacitance must hold the worst insertion
flat-clocks-selftest: flat-placed-top
	@mkdir -p $(SCRATCH)/flat
	@python3 $(ROOT)/tests/cases/damage_spef.py $(PARTITION_FINAL).spef $(SCRATCH)/flat/clock_damaged.spef --nets 'clk|clknet_.*' --factor 50
	@$(call flat_sessions,$(SCRATCH)/flat,$(PARTITION_FINAL).spef $(PARTITION_FINAL).spef $(PARTITION_FINAL).spef $(SCRATCH)/flat/clock_damaged.spef,func,slow)
	@python3 $(ROOT)/scripts/flat_figures.py clocks --dir $(SCRATCH)/flat --mode func --corners slow --report $(SCRATCH)/flat/clocks.txt \
	  > $(SCRATCH)/flat/clocks.log; \
	if [ $$? -eq 0 ]; then echo "flat-clocks-selftest: the damaged layout passed"; exit 1; fi; \
	for kind in "MISS insertion clk slow: .* at u_antenna_3/" "MISS skew slow"; do \
	  grep -q "$$kind" $(SCRATCH)/flat/clocks.log || { echo "flat-clocks-selftest: missed '$$kind'"; exit 1; }; \
	done; echo "flat-clocks-selftest: damaged clock nets fail as they should"

# After a metal-only ECO: a copy of its table that gives one used pin another net must fail.
spares-eco-selftest:
	@mkdir -p $(SCRATCH)
	@[ -s "$(SPARE_ECO_TABLE)" ] || { echo "spares-eco-selftest: no ECO table"; exit 1; }
	@awk '!/^#/ && !done { $$4 = $$4 "_other"; done = 1 } { print }' $(SPARE_ECO_TABLE) > $(SCRATCH)/spares_eco_damaged.txt
	@if INPUT_DB=$(OWN_DB) SPARE_ECO_TABLE=$(SCRATCH)/spares_eco_damaged.txt $(PNR_RUN) $(ROOT)/scripts/spares.tcl \
	  > $(SCRATCH)/spares_eco_damaged.log 2>&1; then echo "spares-eco-selftest: the damaged table passed"; exit 1; fi
	@grep -q 'the ECO table gives .*_other' $(SCRATCH)/spares_eco_damaged.log \
	  || { echo "spares-eco-selftest: the damaged pin was not named"; tail -n 5 $(SCRATCH)/spares_eco_damaged.log; exit 1; }
	@grep -m1 'MISS groups' $(SCRATCH)/spares_eco_damaged.log; echo "spares-eco-selftest: damaged table fails as it should"
