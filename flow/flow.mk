ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/tools.mk

DESIGN ?= antenna_partition
.DEFAULT_GOAL := flow-place
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# The kit's views count in a step's sum by content, as every other input does, so that a checkout
# or a kit in another folder finds the same sums and reruns nothing.
PLATFORM_SUM := $(shell cd $(PLATFORM_DIR) 2>/dev/null && find lef lib gds KLayout rcx_patterns.rules setRC.tcl -type f | \
  LC_ALL=C sort | xargs -r sha256sum | sha256sum | cut -c1-64)
ifeq ($(filter-out e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,$(PLATFORM_SUM)),)
$(error the kit's views were not found under $(PLATFORM_DIR))
endif
FLOW_DIR := $(ROOT)/flow
BUILD := $(ROOT)/build
RESULTS ?= $(BUILD)/$(DESIGN)
SDC := $(ROOT)/constraints/$(DESIGN).sdc

# Both levels are built at the 1228.8 MHz grade and signed off at both grades on the same layouts.
# The constraints take the clk period (ps) from the environment.
CLK_PERIOD_PS ?= 813.8
export CLK_PERIOD_PS
NETLIST := $(RESULTS)/synth/$(DESIGN).v

RTL_FILES ?= $(addprefix $(ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/designs/$(DESIGN).json))
TOP := $(DESIGN)
LANES ?=

# the top holds the partitions by their abstracts
ifeq ($(DESIGN),gondomar)
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_128x64
BLACKBOXES := antenna_partition
EXTRA_LEFS := $(BUILD)/antenna_partition/views/antenna_partition.lef
FLOORPLAN_SCRIPT := top_floorplan
MACRO_SCRIPT := top_macros
PIN_SCRIPT := top_pins
SCAN_EXCLUDE := *u_reset_sync_*stage* *u_scan_pipeline_*
SCAN_DOMAINS := clk {28 9} cfg_clk {37 1}
SCAN_PINS_AT_ENDS := 28 29 30 31 32 33 34 35 36
PDN_SCRIPT := top_pdn
PDN_SETTINGS := PDN_M5_WIDTH PDN_M5_SPACING PDN_M5_PITCH PDN_M5_OFFSET PDN_TOP_M6_WIDTH PDN_TOP_M6_SPACING \
  PDN_TOP_M6_PITCH PDN_TOP_M6_OFFSET PDN_M7_PITCH PDN_M7_GROUP_OFFSET PDN_M7_GROUPS_APART PDN_M8_WIDTH PDN_M8_SPACING \
  PDN_M8_PITCH PDN_M8_OFFSET PDN_M9_WIDTH PDN_M9_SPACING PDN_M9_PITCH PDN_M9_OFFSET PDN_M7_UPPER_CUTS PDN_PIN_CLEARANCE \
  PDN_M7_EDGE_GAP
PLACE_INITIAL_SCRIPT := top_place_initial
PLACE_SCRIPT := top_place
PLACE_SETTINGS := PLACE_DENSITY SPARE_GROUP SPARE_PITCH SPARE_REACH SPARE_SHARE SPARE_SPREAD SPARE_MARGIN SPARE_REPAIR_WEIGHT PARTITION_LIB_SUM SCAN_ENABLE_PORT SCAN_TREE_LEAF SCAN_TREE_LEAF_LOADS SCAN_TREE_BRANCH \
  SCAN_TREE_BRANCH_LOADS SCAN_TREE_ROOT_LOADS
CHECK_SCRIPT := top_check
PICTURE_STAGE := 10_place

# the partition's own variables, not the top's, in its build
$(EXTRA_LEFS): FORCE
	@env -u RTL_FILES $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk DESIGN=antenna_partition RESULTS=$(BUILD)/antenna_partition flow-views
else
MACROS := fakeram_256x128 fakeram_256x64
BLACKBOXES :=
EXTRA_LEFS :=
FLOORPLAN_SCRIPT := floorplan
MACRO_SCRIPT := macros
PIN_SCRIPT := pins
SCAN_EXCLUDE :=
SCAN_DOMAINS := clk {0 7}
SCAN_PINS_AT_ENDS :=
PDN_SCRIPT := pdn
PDN_SETTINGS := PDN_M5_WIDTH PDN_M5_SPACING PDN_M5_PITCH PDN_M5_OFFSET PDN_M6_PITCH PDN_M6_GROUP_OFFSET PDN_M6_GROUPS_APART
PLACE_INITIAL_SCRIPT := place_initial
PLACE_SCRIPT := place
PLACE_SETTINGS := PLACE_DENSITY SPARE_GROUP SPARE_PITCH SPARE_REACH SPARE_SHARE SPARE_SPREAD SPARE_MARGIN SPARE_REPAIR_WEIGHT
CHECK_SCRIPT := check
PICTURE_STAGE := 10_place
endif

# partition floorplan
UTILIZATION ?= 52
# outline width frozen at the RTL freeze (um), kept while the logic fits it at 52%
FROZEN_WIDTH ?= 108.864
SOUTH_STRIP ?= 12
COLUMN_CHANNEL ?= 5
CENTRE_WIDTH ?= 22
CLOCK_PORT ?= clk
PIN_TRACKS ?= 2

# top floorplan
WEST_COLUMN ?= 65
PARTITION_CHANNEL ?= 10
EAST_COLUMN ?= 15
CORRIDOR ?= 17

# macro keep-out, rows and taps
HALO_X ?= 2.0
HALO_Y ?= 1.08
TAP_DISTANCE ?= 25
ROW_MIN_WIDTH ?= 5

# power grid
PDN_M5_WIDTH ?= 0.12
PDN_M5_SPACING ?= 0.072
PDN_M5_PITCH ?= 5.376
PDN_M5_OFFSET ?= 0.3
PDN_M6_PITCH ?= 5.376
PDN_M6_GROUP_OFFSET ?= 2
PDN_M6_GROUPS_APART ?= 10

# scan
SCAN_ENABLE_PORT ?= scan_en

# placement
PLACE_DENSITY ?= 0.62

# Spare-cell groups, fixed before global placement (flow/spares.tcl; doc/plan.rst, Spare cells):
# role:master, left to right in the row, the padded cells placed between the others by the script.
# Candidate groups stand on a checkerboard of SPARE_PITCH. The groups kept reach every row site
# within SPARE_MARGIN of an estimated cell, a port or a pin, within SPARE_REACH (Manhattan, centre to
# centre: 30 um in the specification, less a cell's half-width). They number at least SPARE_SHARE
# percent of the level's cells before placement, which adds 10% (partition) to 60% (top) more, and
# each square of a 3 by 3 grid holds a share of them within SPARE_SPREAD points of its share of the
# estimated cells (5 in the specification, less the estimate's error).
SPARE_GROUP ?= tie_high:TIEHIx1_ASAP7_75t_L inv0:INVx1_ASAP7_75t_L nand:NAND2x1_ASAP7_75t_L flop:SDFHx1_ASAP7_75t_L \
  aoi22:AOI22x1_ASAP7_75t_L buf:BUFx4f_ASAP7_75t_L / tie_low:TIELOx1_ASAP7_75t_L inv1:INVx1_ASAP7_75t_L \
  oai22:OAI22x1_ASAP7_75t_L ao22:AO22x1_ASAP7_75t_L xnor:XNOR2x1_ASAP7_75t_L nor:NOR2x1_ASAP7_75t_L
SPARE_PITCH ?= 10
SPARE_REACH ?= 29
SPARE_SHARE ?= 2.2
SPARE_SPREAD ?= 4
SPARE_MARGIN ?= 20
# each buffer of the estimate's repair stands for this many cells of the later repairs
SPARE_REPAIR_WEIGHT ?= 3

export ROOT PLATFORM_DIR FLOW_DIR RESULTS DESIGN SDC NETLIST MACROS TOP LANES RTL_FILES THREADS BLACKBOXES EXTRA_LEFS
export WEST_COLUMN PARTITION_CHANNEL EAST_COLUMN CORRIDOR
export UTILIZATION FROZEN_WIDTH SOUTH_STRIP COLUMN_CHANNEL CENTRE_WIDTH CLOCK_PORT PIN_TRACKS HALO_X HALO_Y TAP_DISTANCE
export ROW_MIN_WIDTH PDN_M5_WIDTH PDN_M5_SPACING PDN_M5_PITCH PDN_M5_OFFSET PDN_M6_PITCH PDN_M6_GROUP_OFFSET
export PDN_M6_GROUPS_APART SCAN_ENABLE_PORT SCAN_EXCLUDE SCAN_DOMAINS SCAN_PINS_AT_ENDS PLACE_DENSITY SPARE_GROUP SPARE_PITCH SPARE_REACH SPARE_SHARE SPARE_SPREAD SPARE_MARGIN SPARE_REPAIR_WEIGHT

# A step runs again only when the sum over its inputs' content and settings changes.
# $(call rerun,NAME,INPUT FILES,SETTINGS,COMMAND,OUTPUT)
define rerun
mkdir -p $(RESULTS)/logs; \
sum=$$( { sha256sum $(2) | cut -d' ' -f1; printf '%s\n' $(foreach v,$(3),'$(v)=$($(v))'); } | sha256sum | cut -d' ' -f1 ); \
if [ -f $(5) ] && [ "$$(cat $(RESULTS)/logs/$(1).sum 2>/dev/null)" = "$$sum" ]; then \
  echo "$(1): unchanged"; \
else \
  rm -f $(RESULTS)/logs/$(1).sum; start=$$(date +%s); \
  if ! $(4) > $(RESULTS)/logs/$(1).log 2>&1; then tail -n 30 $(RESULTS)/logs/$(1).log; echo "$(1): failed"; exit 1; fi; \
  echo $$sum > $(RESULTS)/logs/$(1).sum; echo "$(1): $$(( $$(date +%s) - start )) s"; \
fi
endef

FORCE:

$(NETLIST): FORCE
	@mkdir -p $(RESULTS)/synth
	@$(call rerun,0_synth,$(RTL_FILES) $(SDC) $(ROOT)/tools/synth.tcl,TOP LANES MACROS BLACKBOXES CLK_PERIOD_PS,SYNTH_DIR=$(RESULTS)/synth SDC_FILE=$(SDC) $(SYNTH_RUN),$(NETLIST))

# a copy at three lanes, for the cell count only
$(RESULTS)/synth_lanes3/$(DESIGN).v: FORCE
	@mkdir -p $(@D)
	@$(call rerun,0_synth_lanes3,$(RTL_FILES) $(SDC) $(ROOT)/tools/synth.tcl,TOP MACROS CLK_PERIOD_PS,LANES=3 SYNTH_DIR=$(@D) SDC_FILE=$(SDC) $(SYNTH_RUN),$@)

# scripts that a stage sources besides load.tcl and its own
STAGE_INPUTS_8_place_initial := $(FLOW_DIR)/spares.tcl
STAGE_INPUTS_16_fill := $(FLOW_DIR)/fill.tcl
STAGE_INPUTS_16_finish := $(FLOW_DIR)/fill.tcl

# $(call stage,NAME,SCRIPT,PREVIOUS,SETTINGS)
define stage
$(RESULTS)/$(1).odb: $(3) $(EXTRA_LEFS) FORCE
	@$$(call rerun,$(1),$(3) $(EXTRA_LEFS) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/$(2).tcl $(STAGE_INPUTS_$(1)) $(SDC),PLATFORM_SUM MACROS CLK_PERIOD_PS $(4),STAGE=$(1) $(if $(filter %.odb,$(3)),INPUT_DB=$(3)) $(PNR_RUN) $(FLOW_DIR)/$(2).tcl,$(RESULTS)/$(1).odb)
endef

$(eval $(call stage,1_floorplan,$(FLOORPLAN_SCRIPT),$(NETLIST),UTILIZATION FROZEN_WIDTH SOUTH_STRIP COLUMN_CHANNEL CENTRE_WIDTH WEST_COLUMN PARTITION_CHANNEL EAST_COLUMN CORRIDOR))
$(eval $(call stage,2_macros,$(MACRO_SCRIPT),$(RESULTS)/1_floorplan.odb,SOUTH_STRIP COLUMN_CHANNEL HALO_X HALO_Y WEST_COLUMN PARTITION_CHANNEL CORRIDOR))
$(eval $(call stage,3_pins,$(PIN_SCRIPT),$(RESULTS)/2_macros.odb,CLOCK_PORT PIN_TRACKS PDN_M5_WIDTH PDN_M5_SPACING PDN_M5_PITCH PDN_M5_OFFSET))
$(eval $(call stage,4_padding,padding,$(RESULTS)/3_pins.odb,))
$(eval $(call stage,5_taps,taps,$(RESULTS)/4_padding.odb,TAP_DISTANCE HALO_X HALO_Y ROW_MIN_WIDTH))
$(eval $(call stage,6_pdn,$(PDN_SCRIPT),$(RESULTS)/5_taps.odb,$(PDN_SETTINGS)))
$(eval $(call stage,7_scan_swap,scan_swap,$(RESULTS)/6_pdn.odb,SCAN_ENABLE_PORT SCAN_EXCLUDE))
$(eval $(call stage,8_place_initial,$(PLACE_INITIAL_SCRIPT),$(RESULTS)/7_scan_swap.odb,$(PLACE_SETTINGS)))
$(eval $(call stage,9_scan_stitch,scan_stitch,$(RESULTS)/8_place_initial.odb,SCAN_DOMAINS))
$(eval $(call stage,10_place,$(PLACE_SCRIPT),$(RESULTS)/9_scan_stitch.odb,$(PLACE_SETTINGS)))

# back end: clock tree, repair, routing, fill
# signals from M2 up: router patches on M1 beside the cells' own V0 cuts broke the deck's V0-to-M1 width
# rule (V0.M1.AUX.3, one marker inside a partition in the top's sign-off sample of run top-route-3)
SIGNAL_LAYERS ?= M2-M6
CLOCK_TRUNK_LAYERS ?= M5-M6
CLOCK_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_SL
CLOCK_BUFFERS ?= BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
CLOCK_MAX_SKEW ?= 20
MACRO_CLOCK_BUFFER ?= BUFx12f_ASAP7_75t_SL
# each memory's clock gate, sized for the memory's clock pin (25 fF): about 28 ps of slew at TT and
# 45 ps at SS, against the memory's 227 ps table and the kit's 60 ps clock-pin bound at TT
MACRO_CLOCK_GATE ?= ICGx8DC_ASAP7_75t_L
MACRO_CLOCK_LEAD ?= 35
MACRO_CLOCK_STEP ?= 40
# The partition repairs setup to 70 ps, which holds its sign-off slack above 60 ps however its
# multipliers land: at 10 ps the slack after routing ranged from 25 to 92 ps with small changes in the
# placement (runs/spin_1_3.rst), and 70 ps moved 6% of its cells to SLVT for 0.01 mW on the workload.
# Set with := by level, since the top's make exports its own value to the partition's views.
PARTITION_SETUP_MARGIN ?= 70
# The top's own sign-off counts only the top's registers in the port budgets' mean clock, and the flat
# check all of them: an output port launched by a top register read up to 45 ps worse flat (eq_data
# at 813.8 ps, runs/speed_grade.rst), so the top repairs setup to 40 ps.
TOP_SETUP_MARGIN ?= 40
SETUP_MARGIN := $(if $(filter gondomar,$(DESIGN)),$(TOP_SETUP_MARGIN),$(PARTITION_SETUP_MARGIN))
# Hold margins on top of the 8 ps uncertainty, one a stage: each covers the 99th percentile by
# which that stage's wire model read hold better than the sign-off extraction, end by end, on the
# routed layouts of both levels (make -f scripts/hold.mk hold-margins; runs/hold_recovery.rst).
HOLD_MARGIN ?= 3
ROUTE_HOLD_MARGIN ?= 4
ECO_HOLD_MARGIN ?= 3
# The partition's own sign-off launches every input from its reference register's early clock, 6.8 ps
# before the mean at FF, so its ECO pads input hold by 7 ps. The top delivers no input earlier than
# 16.7 ps after the mean (make -f scripts/port_arrivals.mk; runs/spin_1_3.rst), so none is needed
# for the chip itself; the 25 ps that stood here was never measured.
PORT_HOLD_MARGIN ?= 7
HOLD_CELLS ?= HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
ROUTING_ADJUSTMENT ?= 0.2
# decap wherever it fits, largest first, filler in the rest; a site beside a padded cell takes a
# one-site filler (flow/fill.tcl; doc/plan.rst, Fill and decap)
FILL_CELLS ?= DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L \
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL \
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
FINAL := $(RESULTS)/final/$(DESIGN)
VIEWS := $(RESULTS)/views/$(DESIGN)
ABSTRACT_STAGE ?= 16_fill

export SIGNAL_LAYERS CLOCK_TRUNK_LAYERS CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_MAX_SKEW MACRO_CLOCK_BUFFER MACRO_CLOCK_GATE MACRO_CLOCK_LEAD MACRO_CLOCK_STEP
export SETUP_MARGIN HOLD_MARGIN ROUTE_HOLD_MARGIN ECO_HOLD_MARGIN PORT_HOLD_MARGIN ROUTING_ADJUSTMENT FILL_CELLS HOLD_CELLS

# $(call backend_stage,NAME,SCRIPT,PREVIOUS,SETTINGS)
define backend_stage
$(RESULTS)/$(1).odb: $(RESULTS)/$(3).odb FORCE
	@$$(call rerun,$(1),$(RESULTS)/$(3).odb $(FLOW_DIR)/load.tcl $(PNR_HOOKS) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/scan_order.tcl $(FLOW_DIR)/$(2).tcl $(STAGE_INPUTS_$(1)) $(SDC),PLATFORM_SUM MACROS CLK_PERIOD_PS $(4),STAGE=$(1) INPUT_DB=$(RESULTS)/$(3).odb $(PNR_RUN) $(FLOW_DIR)/$(2).tcl,$(RESULTS)/$(1).odb)
endef

$(eval $(call backend_stage,11_cts,cts,10_place,SIGNAL_LAYERS CLOCK_TRUNK_LAYERS CLOCK_PORT CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_MAX_SKEW MACRO_CLOCK_BUFFER MACRO_CLOCK_GATE MACRO_CLOCK_LEAD MACRO_CLOCK_STEP SCAN_DOMAINS))
$(eval $(call backend_stage,12_repair,repair,11_cts,SETUP_MARGIN HOLD_MARGIN HOLD_CELLS))
$(eval $(call backend_stage,13_groute,groute,12_repair,SIGNAL_LAYERS CLOCK_TRUNK_LAYERS ROUTING_ADJUSTMENT SETUP_MARGIN ROUTE_HOLD_MARGIN HOLD_CELLS))
$(eval $(call backend_stage,14_route,route,13_groute,SIGNAL_LAYERS CLOCK_TRUNK_LAYERS))
$(eval $(call backend_stage,15_eco,eco,14_route,SIGNAL_LAYERS CLOCK_TRUNK_LAYERS ECO_HOLD_MARGIN PORT_HOLD_MARGIN HOLD_CELLS))
$(eval $(call backend_stage,16_fill,finish,15_eco,FILL_CELLS))

$(FINAL).def $(FINAL).spef: $(RESULTS)/16_fill.odb ;

# stream with the kit's cells as instances
$(FINAL).gds: $(FINAL).def FORCE
	@$(call rerun,17_gds,$(FINAL).def $(FLOW_DIR)/gds.py,PLATFORM_SUM MACROS CLK_PERIOD_PS,klayout -zz -rd def=$(FINAL).def -rd gds=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd macros='$(MACROS)' -r $(FLOW_DIR)/gds.py,$@)

# abstract and netlist for the top
$(VIEWS).lef: $(RESULTS)/$(ABSTRACT_STAGE).odb FORCE
	@$(call rerun,views,$< $(FLOW_DIR)/load.tcl $(FLOW_DIR)/views.tcl,PLATFORM_SUM MACROS CLK_PERIOD_PS,INPUT_DB=$< $(PNR_RUN) $(FLOW_DIR)/views.tcl,$@)

# one timing view a corner, each in a session of its own and without the driving cells
$(VIEWS)_%.lib: $(FINAL).spef FORCE
	@mkdir -p $(@D)
	@grep -v set_driving_cell $(SDC) > $(VIEWS)_views.sdc
	@$(call rerun,liberty_$*,$(RESULTS)/16_fill.odb $(FINAL).spef $(VIEWS)_views.sdc $(FLOW_DIR)/load.tcl $(FLOW_DIR)/liberty.tcl,PLATFORM_SUM MACROS CLK_PERIOD_PS,CORNER=$* LIB_CORNER=$* SDC=$(VIEWS)_views.sdc INPUT_DB=$(RESULTS)/16_fill.odb SPEF=$(FINAL).spef $(PNR_RUN) $(FLOW_DIR)/liberty.tcl,$@)

.PHONY: flow-cts flow-route flow-final flow-libs flow-picture-routed
flow-cts: $(RESULTS)/11_cts.odb
flow-route: $(RESULTS)/13_groute.odb $(RESULTS)/14_route.odb $(RESULTS)/15_eco.odb
flow-libs: $(VIEWS)_slow.lib $(VIEWS)_typical.lib $(VIEWS)_fast.lib
flow-final: $(FINAL).gds $(VIEWS).lef flow-libs

flow-picture-routed: $(FINAL).def
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL).def IMAGE=$(RESULTS)/16_fill.png \
	  openroad -threads $(THREADS) -no_splash -exit $(FLOW_DIR)/picture.tcl > $(RESULTS)/logs/picture_routed.log 2>&1


.PHONY: flow-synth flow-counts flow-place flow-views flow-picture flow-early flow-taps
flow-synth: $(NETLIST)

flow-counts: $(NETLIST) $(RESULTS)/synth_lanes3/$(DESIGN).v
	@for netlist in $^; do awk -f $(FLOW_DIR)/cell_counts.awk $$netlist; done

# placed layout, held to the constraints, macro and supply rules
flow-place: $(RESULTS)/10_place.odb
	@INPUT_DB=$< $(PNR_RUN) $(FLOW_DIR)/$(CHECK_SCRIPT).tcl > $(RESULTS)/logs/check.log 2>&1; status=$$?; \
	grep -E '^(FAULT|check:)' $(RESULTS)/logs/check.log; exit $$status

flow-views: $(RESULTS)/views/$(DESIGN).lef

# floorplan with macros, pins, rows and taps
flow-taps: $(RESULTS)/5_taps.odb

flow-picture: $(RESULTS)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/$(PICTURE_STAGE).def IMAGE=$(RESULTS)/$(PICTURE_STAGE).png \
	  openroad -threads $(THREADS) -no_splash -exit $(FLOW_DIR)/picture.tcl > $(RESULTS)/logs/picture.log 2>&1

flow-early: $(RESULTS)/10_place.odb
	cd $(ROOT) && signoff run signoff/$(DESIGN).toml --early $(RESULTS)/10_place.def

# top grid above the partitions
# The four partitions draw about 70 mW each through the top's grid, about 2.9 W/mm2 over the die.
# M8 and M9 carry no signal: M9 has 1.6 um straps 1.0 um apart, M8 0.8 um straps 0.5 um apart (the
# spacing rule steps up above 1 um of width). The M7 bundles, three minimum-width
# wires a net, stand every 5.376 um outside the partitions and in the corridor below them, and fill
# every group of four tracks over them from PDN_M7_EDGE_GAP above their south edge (top_pdn.tcl), so
# that a partition's current reaches M8 within about a micrometre.
PDN_TOP_M6_WIDTH ?= 0.288
PDN_TOP_M6_SPACING ?= 0.224
PDN_TOP_M6_PITCH ?= 10.752
PDN_TOP_M6_OFFSET ?= 0.192
PDN_M7_PITCH ?= 5.376
PDN_M7_GROUP_OFFSET ?= 2
PDN_M7_GROUPS_APART ?= 10
PDN_M7_UPPER_CUTS ?= 2
PDN_M7_EDGE_GAP ?= 0.4
PDN_PIN_CLEARANCE ?= 6.0
PDN_M8_WIDTH ?= 0.8
PDN_M8_SPACING ?= 0.5
PDN_M8_PITCH ?= 2.6
PDN_M8_OFFSET ?= 4.0
PDN_M9_WIDTH ?= 1.6
PDN_M9_SPACING ?= 1.0
PDN_M9_PITCH ?= 5.2
PDN_M9_OFFSET ?= 2.0

# top scan enable tree
SCAN_TREE_LEAF ?= BUFx4f_ASAP7_75t_L
SCAN_TREE_LEAF_LOADS ?= 24
SCAN_TREE_BRANCH ?= BUFx12f_ASAP7_75t_L
SCAN_TREE_BRANCH_LOADS ?= 12
SCAN_TREE_ROOT_LOADS ?= 8

# The top is placed against a timing model of the placed partition, written in a session of its own
# from the partition's constraints less the driving cells. Both sides have ideal clocks here, so the
# routed views, which carry the partition's tree, come in with the top's own tree.
PARTITION_MODEL := $(RESULTS)/partition/antenna_partition_slow.lib
PARTITION_LIB ?= $(PARTITION_MODEL)
PARTITION_LIB_SUM = $(firstword $(shell sha256sum $(PARTITION_LIB) 2>/dev/null))

export PDN_TOP_M6_WIDTH PDN_TOP_M6_SPACING PDN_TOP_M6_PITCH PDN_TOP_M6_OFFSET PDN_M7_PITCH PDN_M7_GROUP_OFFSET
export PDN_M7_GROUPS_APART PDN_M8_WIDTH PDN_M8_SPACING PDN_M8_PITCH PDN_M8_OFFSET PDN_M9_WIDTH PDN_M9_SPACING
export PDN_M9_PITCH PDN_M9_OFFSET PDN_M7_UPPER_CUTS PDN_M7_EDGE_GAP PDN_PIN_CLEARANCE PARTITION_LIB SCAN_TREE_LEAF SCAN_TREE_LEAF_LOADS SCAN_TREE_BRANCH SCAN_TREE_BRANCH_LOADS
export SCAN_TREE_ROOT_LOADS

ifeq ($(DESIGN),gondomar)
$(PARTITION_MODEL): $(EXTRA_LEFS) FORCE
	@mkdir -p $(@D)
	@grep -v set_driving_cell $(ROOT)/constraints/antenna_partition.sdc > $(@D)/antenna_partition.sdc
	@$(call rerun,partition_model,$(BUILD)/antenna_partition/10_place.odb $(@D)/antenna_partition.sdc $(FLOW_DIR)/load.tcl \
	  $(FLOW_DIR)/top_partition_model.tcl,PLATFORM_SUM CLK_PERIOD_PS,DESIGN=antenna_partition MACROS='fakeram_256x128 fakeram_256x64' \
	  EXTRA_LEFS= SDC=$(@D)/antenna_partition.sdc INPUT_DB=$(BUILD)/antenna_partition/10_place.odb PARTITION_MODEL=$@ \
	  $(PNR_RUN) $(FLOW_DIR)/top_partition_model.tcl,$@)

$(RESULTS)/8_place_initial.odb $(RESULTS)/10_place.odb: $(PARTITION_LIB)
endif

# top back end: clock trunk, repair, routing, GDS with the partitions merged
ifeq ($(DESIGN),gondomar)
# signals from M2 up, as the platform routes: router patches on M1 beside the cells' own V0 cuts broke
# the deck's V0-to-M1 width rule (V0.M1.AUX.3, four markers in the sign-off sample of run top-route-2)
TOP_SIGNAL_LAYERS ?= M2-M7
TOP_CLOCK_LAYERS ?= M6-M7
CLOCK_TRUNK_BUFFER ?= BUFx12f_ASAP7_75t_SL
CLOCK_TRUNK_STEP ?= 150
CLOCK_DELAY_BUFFER ?= BUFx2_ASAP7_75t_L
# Mean register latency behind the partition's clock pin at the slow and fast corners, from its routed
# tree (146.4 and 90.7 ps on the partition built at 813.8 ps), less 20 ps at both. The tree stage's
# estimate reads the top's register tree about 30 ps earlier than its extraction and the trunk about
# 16 ps earlier, so with less taken off the top's registers ended 20 to 40 ps after the partitions' at
# SS (runs/speed_grade.rst).
PARTITION_CLOCK_MEAN ?= 126 70
TOP_ROUTING_ADJUSTMENT ?= 0.2
# The top's register tree is balanced within 45 ps rather than 20, which let the builder end it about
# 30 ps earlier (305 to 319 ps against 330 to 341 at SS), and the port budgets count from its mean.
TOP_CLOCK_MAX_SKEW ?= 45
# The top's register tree reaches from the south-west corner to the output packer at the east
# edge, and its upper levels drive wires of a hundred micrometres and more, so it may take the two
# largest buffers too. Its latency sets the reset inputs' slack to their synchronizers.
TOP_CLOCK_BUFFERS ?= BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL $(CLOCK_BUFFERS)
# sizes the ECO tries on the last short stage of cfg_clk's delay line
CLOCK_TRIM_BUFFERS ?= BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_L \
  BUFx4f_ASAP7_75t_SL
# The ECO repairs setup on the routed extraction, and the eq_ready paths into the output packer came
# out 10 to 17 ps worse on the final one, so the top's ECO keeps a wider margin.
ECO_SETUP_MARGIN ?= 30
# Hold cells on paths under this setup slack (ps) that hold can spare with this margin (ps) to keep.
# Every path qualifies: at 813.8 ps the global route stage read hold at the crossings and the
# partition pins 40 to 50 ps worse than the extraction, and 1,171 cells there left their ends
# 39.6 ps and more (runs/speed_grade.rst).
HOLD_RECOVERY_BELOW ?= 1000
HOLD_RECOVERY_MARGIN ?= 10
# extra hold (ps) on the top's clk outputs, for the flat mean clock (flow/top_eco.tcl)
TOP_PORT_HOLD_MARGIN ?= 40
PARTITION_VIEWS := $(BUILD)/antenna_partition/views/antenna_partition
PARTITION_GDS := $(BUILD)/antenna_partition/final/antenna_partition.gds
SHIFT_SDC := $(ROOT)/constraints/$(DESIGN)_shift.sdc
TOP_INPUTS := $(EXTRA_LEFS) $(PARTITION_VIEWS)_slow.lib $(PARTITION_VIEWS)_fast.lib $(FLOW_DIR)/load.tcl $(PNR_HOOKS) \
  $(FLOW_DIR)/top_clock.tcl $(FLOW_DIR)/scan_order.tcl \
  $(FLOW_DIR)/top_corners.tcl $(SDC) $(SHIFT_SDC)

export TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS CLOCK_TRUNK_BUFFER CLOCK_TRUNK_STEP CLOCK_DELAY_BUFFER PARTITION_CLOCK_MEAN
export TOP_ROUTING_ADJUSTMENT TOP_CLOCK_MAX_SKEW CLOCK_TRIM_BUFFERS ECO_SETUP_MARGIN HOLD_RECOVERY_BELOW HOLD_RECOVERY_MARGIN TOP_PORT_HOLD_MARGIN PARTITION_VIEWS SHIFT_SDC TOP_CLOCK_BUFFERS

# The partition's views count by content only, so that a top run never starts the partition's flow.
# $(call top_stage,NAME,SCRIPT,PREVIOUS,SETTINGS)
define top_stage
$(RESULTS)/$(1).odb: $(RESULTS)/$(3).odb FORCE
	@$$(call rerun,$(1),$(RESULTS)/$(3).odb $(TOP_INPUTS) $(FLOW_DIR)/$(2).tcl $(STAGE_INPUTS_$(1)),PLATFORM_SUM MACROS CLK_PERIOD_PS $(4),STAGE=$(1) \
	  INPUT_DB=$(RESULTS)/$(3).odb $(PNR_RUN) $(FLOW_DIR)/$(2).tcl,$(RESULTS)/$(1).odb)
endef

$(eval $(call top_stage,11_clock_tree,top_cts,10_place,TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS CLOCK_ROOT_BUFFER TOP_CLOCK_BUFFERS \
  CLOCK_MAX_SKEW CLOCK_TRUNK_BUFFER CLOCK_TRUNK_STEP CLOCK_DELAY_BUFFER PARTITION_CLOCK_MEAN MACRO_CLOCK_GATE MACRO_CLOCK_LEAD \
  SCAN_DOMAINS SCAN_PINS_AT_ENDS TOP_CLOCK_MAX_SKEW))
$(eval $(call top_stage,12_timing,top_repair,11_clock_tree,SETUP_MARGIN HOLD_MARGIN HOLD_CELLS))
$(eval $(call top_stage,13_global_route,top_groute,12_timing,TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS TOP_ROUTING_ADJUSTMENT \
  SETUP_MARGIN ROUTE_HOLD_MARGIN HOLD_CELLS))
$(eval $(call top_stage,14_detailed_route,top_route,13_global_route,TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS))
$(eval $(call top_stage,15_extracted_eco,top_eco,14_detailed_route,TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS CLOCK_DELAY_BUFFER \
  CLOCK_TRIM_BUFFERS PARTITION_CLOCK_MEAN ECO_SETUP_MARGIN ECO_HOLD_MARGIN HOLD_CELLS HOLD_RECOVERY_BELOW \
  HOLD_RECOVERY_MARGIN TOP_PORT_HOLD_MARGIN))
$(eval $(call top_stage,16_finish,top_finish,15_extracted_eco,FILL_CELLS))

# The routed layout is extracted by OpenROAD, as sign-off extracts it, for the ECO's hold repair.
ROUTED_SPEF := $(RESULTS)/14_detailed_route.spef
export ROUTED_SPEF

$(ROUTED_SPEF): $(RESULTS)/14_detailed_route.odb
	@$(call rerun,14_extract,$(RESULTS)/14_detailed_route.def $(EXTRA_LEFS) $(FLOW_DIR)/top_extract.tcl,PLATFORM_SUM MACROS CLK_PERIOD_PS,\
	  DEF=$(RESULTS)/14_detailed_route.def SPEF=$@ openroad -threads $(THREADS) -no_splash -exit $(FLOW_DIR)/top_extract.tcl,$@)

$(RESULTS)/15_extracted_eco.odb: $(ROUTED_SPEF)

$(RESULTS)/16_finish.spef: $(RESULTS)/16_finish.odb
	@$(call rerun,16_extract,$(FINAL).def $(EXTRA_LEFS) $(FLOW_DIR)/top_extract.tcl,PLATFORM_SUM MACROS CLK_PERIOD_PS,\
	  DEF=$(FINAL).def SPEF=$@ openroad -threads $(THREADS) -no_splash -exit $(FLOW_DIR)/top_extract.tcl,$@)

# partitions merged as instances of their own GDS
flow-top-gds: $(RESULTS)/16_finish.odb $(RESULTS)/16_finish.spef
	@$(call rerun,17_gds,$(RESULTS)/16_finish.odb $(FINAL).def $(PARTITION_GDS) $(FLOW_DIR)/top_gds.py,PLATFORM_SUM MACROS CLK_PERIOD_PS,\
	  klayout -zz -rd def=$(FINAL).def -rd gds=$(FINAL).gds -rd platform=$(PLATFORM_DIR) -rd macros='$(MACROS)' \
	  -rd block_lefs='$(EXTRA_LEFS)' -rd blocks='$(PARTITION_GDS)' -r $(FLOW_DIR)/top_gds.py,$(FINAL).gds)

# final timing and clock figures on that extraction
flow-top-reports: $(RESULTS)/16_finish.spef
	@INPUT_DB=$(RESULTS)/16_finish.odb FINAL_SPEF=$< $(PNR_RUN) $(FLOW_DIR)/top_report.tcl > $(RESULTS)/logs/16_report.log 2>&1 \
	  || { tail -n 20 $(RESULTS)/logs/16_report.log; exit 1; }
	@head -n 2 $(RESULTS)/reports/16_finish_clock.rpt; cat $(RESULTS)/reports/16_finish_summary.rpt

# hand-off views of the top: abstract and netlist, then a timing model for each corner in its own session,
# from the SDC without its driving cells, on the final extraction
TOP_VIEWS := $(RESULTS)/handoff/$(DESIGN)
FINISH_STAGE ?= 16_finish
$(TOP_VIEWS).lef: $(RESULTS)/$(FINISH_STAGE).odb FORCE
	@mkdir -p $(RESULTS)/handoff
	@$(call rerun,top_views,$< $(EXTRA_LEFS) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/top_views.tcl,PLATFORM_SUM MACROS CLK_PERIOD_PS,\
	  CORNER=abstract INPUT_DB=$< $(PNR_RUN) $(FLOW_DIR)/top_views.tcl,$@)
$(TOP_VIEWS)_%.lib: $(RESULTS)/$(FINISH_STAGE).spef FORCE
	@mkdir -p $(RESULTS)/handoff
	@grep -v set_driving_cell $(SDC) > $(TOP_VIEWS)_views.sdc
	@$(call rerun,top_liberty_$*,$(RESULTS)/$(FINISH_STAGE).odb $< $(TOP_VIEWS)_views.sdc $(PARTITION_VIEWS)_$*.lib $(FLOW_DIR)/load.tcl \
	  $(FLOW_DIR)/top_views.tcl,PLATFORM_SUM MACROS CLK_PERIOD_PS,CORNER=$* LIB_CORNER=$* SDC=$(TOP_VIEWS)_views.sdc INPUT_DB=$(RESULTS)/$(FINISH_STAGE).odb SPEF=$< \
	  $(PNR_RUN) $(FLOW_DIR)/top_views.tcl,$@)
flow-top-views: $(TOP_VIEWS).lef $(TOP_VIEWS)_slow.lib $(TOP_VIEWS)_typical.lib $(TOP_VIEWS)_fast.lib

.PHONY: flow-top-route flow-top-gds flow-top-final flow-top-reports flow-top-picture flow-top-views
flow-top-route: $(RESULTS)/13_global_route.odb $(RESULTS)/14_detailed_route.odb $(RESULTS)/15_extracted_eco.odb
flow-top-final: flow-top-gds

flow-top-picture: flow-top-gds
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL).def IMAGE=$(RESULTS)/16_finish.png \
	  openroad -threads $(THREADS) -no_splash -exit $(FLOW_DIR)/picture.tcl > $(RESULTS)/logs/picture_routed.log 2>&1
endif
