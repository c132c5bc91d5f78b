ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/tools.mk

DESIGN ?= antenna_partition
.DEFAULT_GOAL := flow-place
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR := $(ROOT)/flow
BUILD := $(ROOT)/build
RESULTS ?= $(BUILD)/$(DESIGN)
SDC := $(ROOT)/constraints/$(DESIGN).sdc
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
SCAN_EXCLUDE := *u_reset_sync_*stage*
SCAN_DOMAINS := clk {28 7} cfg_clk {35 1}
PICTURE_STAGE := 5_taps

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
PICTURE_STAGE := 10_place
endif

# partition floorplan
UTILIZATION ?= 52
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

export ROOT PLATFORM_DIR FLOW_DIR RESULTS DESIGN SDC NETLIST MACROS TOP LANES RTL_FILES THREADS BLACKBOXES EXTRA_LEFS
export WEST_COLUMN PARTITION_CHANNEL EAST_COLUMN CORRIDOR
export UTILIZATION SOUTH_STRIP COLUMN_CHANNEL CENTRE_WIDTH CLOCK_PORT PIN_TRACKS HALO_X HALO_Y TAP_DISTANCE
export ROW_MIN_WIDTH PDN_M5_WIDTH PDN_M5_SPACING PDN_M5_PITCH PDN_M5_OFFSET PDN_M6_PITCH PDN_M6_GROUP_OFFSET
export PDN_M6_GROUPS_APART SCAN_ENABLE_PORT SCAN_EXCLUDE SCAN_DOMAINS PLACE_DENSITY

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
	@$(call rerun,0_synth,$(RTL_FILES) $(SDC) $(ROOT)/tools/synth.tcl,TOP LANES MACROS BLACKBOXES,SYNTH_DIR=$(RESULTS)/synth SDC_FILE=$(SDC) $(SYNTH_RUN),$(NETLIST))

# a copy at three lanes, for the cell count only
$(RESULTS)/synth_lanes3/$(DESIGN).v: FORCE
	@mkdir -p $(@D)
	@$(call rerun,0_synth_lanes3,$(RTL_FILES) $(SDC) $(ROOT)/tools/synth.tcl,TOP MACROS,LANES=3 SYNTH_DIR=$(@D) SDC_FILE=$(SDC) $(SYNTH_RUN),$@)

# $(call stage,NAME,SCRIPT,PREVIOUS,SETTINGS)
define stage
$(RESULTS)/$(1).odb: $(3) $(EXTRA_LEFS) FORCE
	@$$(call rerun,$(1),$(3) $(EXTRA_LEFS) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/$(2).tcl $(SDC),PLATFORM_DIR MACROS $(4),STAGE=$(1) $(if $(filter %.odb,$(3)),INPUT_DB=$(3)) $(PNR_RUN) $(FLOW_DIR)/$(2).tcl,$(RESULTS)/$(1).odb)
endef

$(eval $(call stage,1_floorplan,$(FLOORPLAN_SCRIPT),$(NETLIST),UTILIZATION SOUTH_STRIP COLUMN_CHANNEL CENTRE_WIDTH WEST_COLUMN PARTITION_CHANNEL EAST_COLUMN CORRIDOR EXTRA_LEFS))
$(eval $(call stage,2_macros,$(MACRO_SCRIPT),$(RESULTS)/1_floorplan.odb,SOUTH_STRIP COLUMN_CHANNEL HALO_X HALO_Y WEST_COLUMN PARTITION_CHANNEL CORRIDOR))
$(eval $(call stage,3_pins,$(PIN_SCRIPT),$(RESULTS)/2_macros.odb,CLOCK_PORT PIN_TRACKS PDN_M5_WIDTH PDN_M5_SPACING PDN_M5_PITCH PDN_M5_OFFSET))
$(eval $(call stage,4_padding,padding,$(RESULTS)/3_pins.odb,))
$(eval $(call stage,5_taps,taps,$(RESULTS)/4_padding.odb,TAP_DISTANCE HALO_X HALO_Y ROW_MIN_WIDTH))
$(eval $(call stage,6_pdn,pdn,$(RESULTS)/5_taps.odb,PDN_M5_WIDTH PDN_M5_SPACING PDN_M5_PITCH PDN_M5_OFFSET PDN_M6_PITCH PDN_M6_GROUP_OFFSET PDN_M6_GROUPS_APART))
$(eval $(call stage,7_scan_swap,scan_swap,$(RESULTS)/6_pdn.odb,SCAN_ENABLE_PORT SCAN_EXCLUDE))
$(eval $(call stage,8_place_initial,place_initial,$(RESULTS)/7_scan_swap.odb,PLACE_DENSITY))
$(eval $(call stage,9_scan_stitch,scan_stitch,$(RESULTS)/8_place_initial.odb,SCAN_DOMAINS))
$(eval $(call stage,10_place,place,$(RESULTS)/9_scan_stitch.odb,PLACE_DENSITY))

# abstract of the placed block, for the top's floorplan
$(RESULTS)/views/$(DESIGN).lef: $(RESULTS)/10_place.odb FORCE
	@$(call rerun,11_views,$< $(FLOW_DIR)/load.tcl $(FLOW_DIR)/views.tcl,PLATFORM_DIR MACROS,INPUT_DB=$< $(PNR_RUN) $(FLOW_DIR)/views.tcl,$@)

.PHONY: flow-synth flow-counts flow-place flow-views flow-picture flow-early flow-taps
flow-synth: $(NETLIST)

flow-counts: $(NETLIST) $(RESULTS)/synth_lanes3/$(DESIGN).v
	@for netlist in $^; do awk -f $(FLOW_DIR)/cell_counts.awk $$netlist; done

# placed layout, held to the constraints, macro and supply rules
flow-place: $(RESULTS)/10_place.odb
	@INPUT_DB=$< $(PNR_RUN) $(FLOW_DIR)/check.tcl > $(RESULTS)/logs/check.log 2>&1; status=$$?; \
	grep -E '^(FAULT|check:)' $(RESULTS)/logs/check.log; exit $$status

flow-views: $(RESULTS)/views/$(DESIGN).lef

# floorplan with macros, pins, rows and taps
flow-taps: $(RESULTS)/5_taps.odb

flow-picture: $(RESULTS)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/$(PICTURE_STAGE).def IMAGE=$(RESULTS)/$(PICTURE_STAGE).png \
	  openroad -threads $(THREADS) -no_splash -exit $(FLOW_DIR)/picture.tcl > $(RESULTS)/logs/picture.log 2>&1

flow-early: $(RESULTS)/10_place.odb
	cd $(ROOT) && signoff run signoff/$(DESIGN).toml --early $(RESULTS)/10_place.def
