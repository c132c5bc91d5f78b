ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# A functional ECO on the routed top of the frozen release. Its RTL, model and bench changes are
# patches in eco/NAME, applied to a copy of the sources under the ECO's build folder, and its
# layout script edits a copy of the frozen top's final database.
ECO ?= doppler_status
ECO_DIR := $(ROOT)/eco/$(ECO)
ECO_DESIGN := $(ROOT)/designs/gondomar_$(ECO).json
DESIGN := gondomar
RESULTS := $(ROOT)/build/gondomar_$(ECO)
FINISH_STAGE := 19_finish
RTL_FILES := $(addprefix $(ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)))
include $(ROOT)/flow/flow.mk

SOURCE := $(RESULTS)/source
PATCHES := $(addprefix $(ECO_DIR)/,rtl.patch model.patch tb.patch)
FROZEN := $(BUILD)/gondomar
FROZEN_SOURCES := $(sort $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/model/*.sv $(ROOT)/tb/*.sv $(ROOT)/tb/macros/*.v))

# the frozen sources copied and patched, in that order; a patch that does not apply stops the build
$(SOURCE)/applied: FORCE
	@mkdir -p $(RESULTS)
	@$(call rerun,eco_source,$(FROZEN_SOURCES) $(PATCHES),ECO,bash $(FLOW_DIR)/eco_source.sh $(ROOT) $(SOURCE) $(PATCHES),$@)

$(NETLIST): $(SOURCE)/applied

# The ECO's own stage on the frozen top's final database, then the finishing steps of the top.
ECO_INPUTS := $(FROZEN)/16_finish.odb $(FROZEN)/synth/$(DESIGN).v $(NETLIST) $(TOP_INPUTS) $(FROZEN)/16_finish.spef \
  $(ECO_DIR)/eco.tcl
ECO_SETTINGS := TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS HOLD_CELLS ECO_HOLD_MARGIN ECO_SETUP_MARGIN FILL_CELLS

$(RESULTS)/17_eco.odb: $(NETLIST) $(FROZEN)/16_finish.spef FORCE
	@$(call rerun,17_eco,$(ECO_INPUTS),PLATFORM_DIR MACROS $(ECO_SETTINGS),STAGE=17_eco INPUT_DB=$(FROZEN)/16_finish.odb \
	  FROZEN_NETLIST=$(FROZEN)/synth/$(DESIGN).v ECO_NETLIST=$(NETLIST) FROZEN_SPEF=$(FROZEN)/16_finish.spef \
	  $(PNR_RUN) $(ECO_DIR)/eco.tcl,$@)

# the routed ECO extracted as sign-off extracts it, for the hold of the new paths
$(RESULTS)/17_eco.spef: $(RESULTS)/17_eco.odb
	@$(call rerun,17_extract,$(RESULTS)/17_eco.def $(EXTRA_LEFS) $(FLOW_DIR)/top_extract.tcl,PLATFORM_DIR MACROS,\
	  DEF=$(RESULTS)/17_eco.def SPEF=$@ openroad -threads $(THREADS) -no_splash -exit $(FLOW_DIR)/top_extract.tcl,$@)

$(RESULTS)/18_eco_timing.odb: $(RESULTS)/17_eco.spef FORCE
	@$(call rerun,18_eco_timing,$(RESULTS)/17_eco.odb $< $(TOP_INPUTS) $(ECO_DIR)/eco_timing.tcl,PLATFORM_DIR MACROS $(ECO_SETTINGS),\
	  STAGE=18_eco_timing INPUT_DB=$(RESULTS)/17_eco.odb ECO_SPEF=$< $(PNR_RUN) $(ECO_DIR)/eco_timing.tcl,$@)

$(RESULTS)/19_finish.odb: $(RESULTS)/18_eco_timing.odb FORCE
	@$(call rerun,19_finish,$< $(TOP_INPUTS) $(FLOW_DIR)/top_finish.tcl,PLATFORM_DIR MACROS FILL_CELLS,STAGE=19_finish \
	  INPUT_DB=$< $(PNR_RUN) $(FLOW_DIR)/top_finish.tcl,$@)

$(RESULTS)/19_finish.spef: $(RESULTS)/19_finish.odb
	@$(call rerun,19_extract,$(FINAL).def $(EXTRA_LEFS) $(FLOW_DIR)/top_extract.tcl,PLATFORM_DIR MACROS,\
	  DEF=$(FINAL).def SPEF=$@ openroad -threads $(THREADS) -no_splash -exit $(FLOW_DIR)/top_extract.tcl,$@)

.PHONY: eco-source eco-synth eco-layout eco-final eco-picture eco-paths
eco-source: $(SOURCE)/applied
eco-synth: $(NETLIST)
eco-layout: $(RESULTS)/17_eco.odb

eco-final: $(RESULTS)/19_finish.spef
	@$(call rerun,20_gds,$(RESULTS)/19_finish.odb $(FINAL).def $(PARTITION_GDS) $(FLOW_DIR)/top_gds.py,PLATFORM_DIR MACROS,\
	  klayout -zz -rd def=$(FINAL).def -rd gds=$(FINAL).gds -rd platform=$(PLATFORM_DIR) -rd macros='$(MACROS)' \
	  -rd block_lefs='$(EXTRA_LEFS)' -rd blocks='$(PARTITION_GDS)' -r $(FLOW_DIR)/top_gds.py,$(FINAL).gds)

# the ECO's cells over the west column, where all of them lie
ECO_PICTURE ?= $(ROOT)/runs/eco_$(ECO).png
ECO_PICTURE_AREA ?= 0 0 65 100
eco-picture: $(RESULTS)/19_finish.odb
	@$(PYTHON_EXE) $(ECO_DIR)/picture.py --def $(FINAL).def --area $(ECO_PICTURE_AREA) --image $(ECO_PICTURE) \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# slack of the paths into and out of the ECO's registers, on the final extraction
eco-paths: $(RESULTS)/19_finish.spef
	@INPUT_DB=$(RESULTS)/19_finish.odb PATHS_SPEF=$< PATHS_REPORT=$(RESULTS)/reports/19_paths.txt \
	  $(PNR_RUN) $(ECO_DIR)/paths.tcl > $(RESULTS)/logs/19_paths.log 2>&1 || { tail -n 20 $(RESULTS)/logs/19_paths.log; exit 1; }
	@grep -v '^    ' $(RESULTS)/reports/19_paths.txt
