ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# A metal-only ECO on the routed top of the frozen release. Its RTL, model and bench changes are
# patches in eco/NAME, applied to a copy of the sources under the ECO's build folder; its layout
# script rewires spare cells of a copy of the frozen top's final database.
ECO ?= start_guard
ECO_DIR := $(ROOT)/eco/$(ECO)
ECO_DESIGN := $(ROOT)/designs/gondomar_$(ECO).json
DESIGN := gondomar
RESULTS := $(ROOT)/build/gondomar_$(ECO)
FINISH_STAGE := 18_finish
RTL_FILES := $(addprefix $(ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)))
include $(ROOT)/flow/flow.mk

SOURCE := $(RESULTS)/source
PATCHES := $(addprefix $(ECO_DIR)/,rtl.patch model.patch tb.patch)
FROZEN := $(BUILD)/gondomar
FROZEN_SOURCES := $(sort $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/model/*.sv $(ROOT)/tb/*.sv $(ROOT)/tb/macros/*.v))

# the frozen sources copied and patched in that order; a patch that does not apply stops the build
$(SOURCE)/applied: FORCE
	@mkdir -p $(RESULTS)
	@$(call rerun,eco_source,$(FROZEN_SOURCES) $(PATCHES) $(FLOW_DIR)/eco_source.sh,ECO,bash $(FLOW_DIR)/eco_source.sh $(ROOT) $(SOURCE) $(PATCHES),$@)

$(NETLIST): $(SOURCE)/applied

.PHONY: eco-source eco-synth
eco-source: $(SOURCE)/applied
eco-synth: $(NETLIST)

# The ECO's own stage on the frozen top's final database, then the top's finishing steps with its
# fill kept. The query reads the frozen netlist; the stage rewires spares and routes the touched nets.
ECO_LAYERS ?= M2-M5
export ECO_LAYERS

$(RESULTS)/17_query.tcl: $(FROZEN)/16_finish.odb FORCE
	@mkdir -p $(RESULTS)
	@$(call rerun,17_query,$(FROZEN)/final/$(DESIGN).v $(ECO_DIR)/query.py,PLATFORM_SUM,\
	  python3 $(ECO_DIR)/query.py --netlist $(FROZEN)/final/$(DESIGN).v --liberty $(PLATFORM_DIR)/lib/NLDM --out $@,$@)

$(RESULTS)/17_eco.odb: $(RESULTS)/17_query.tcl FORCE
	@$(call rerun,17_eco,$(FROZEN)/16_finish.odb $< $(TOP_INPUTS) $(ECO_DIR)/eco.tcl,PLATFORM_SUM MACROS TOP_SIGNAL_LAYERS \
	  TOP_CLOCK_LAYERS ECO_LAYERS,STAGE=17_eco INPUT_DB=$(FROZEN)/16_finish.odb ECO_QUERY=$< $(PNR_RUN) $(ECO_DIR)/eco.tcl,$@)

$(RESULTS)/18_finish.odb: $(RESULTS)/17_eco.odb FORCE
	@$(call rerun,18_finish,$< $(TOP_INPUTS) $(FLOW_DIR)/top_finish.tcl,PLATFORM_SUM MACROS,STAGE=18_finish KEEP_FILL=1 \
	  INPUT_DB=$< $(PNR_RUN) $(FLOW_DIR)/top_finish.tcl,$@)

$(RESULTS)/18_finish.spef: $(RESULTS)/18_finish.odb
	@$(call rerun,18_extract,$(FINAL).def $(EXTRA_LEFS) $(FLOW_DIR)/top_extract.tcl,PLATFORM_SUM MACROS,\
	  DEF=$(FINAL).def SPEF=$@ openroad -threads $(THREADS) -no_splash -exit $(FLOW_DIR)/top_extract.tcl,$@)

.PHONY: eco-layout eco-final
eco-layout: $(RESULTS)/17_eco.odb

eco-final: $(RESULTS)/18_finish.spef $(NETLIST)
	@$(call rerun,19_gds,$(RESULTS)/18_finish.odb $(FINAL).def $(PARTITION_GDS) $(FLOW_DIR)/top_gds.py,PLATFORM_SUM MACROS,\
	  klayout -zz -rd def=$(FINAL).def -rd gds=$(FINAL).gds -rd platform=$(PLATFORM_DIR) -rd macros='$(MACROS)' \
	  -rd block_lefs='$(EXTRA_LEFS)' -rd blocks='$(PARTITION_GDS)' -r $(FLOW_DIR)/top_gds.py,$(FINAL).gds)

# slack of the paths through the used spares, on the final extraction
.PHONY: eco-paths
eco-paths: $(RESULTS)/18_finish.spef
	@INPUT_DB=$(RESULTS)/18_finish.odb PATHS_SPEF=$< PATHS_REPORT=$(RESULTS)/reports/18_paths.txt \
	  $(PNR_RUN) $(ECO_DIR)/paths.tcl > $(RESULTS)/logs/18_paths.log 2>&1 || { tail -n 20 $(RESULTS)/logs/18_paths.log; exit 1; }
	@grep -v '^    ' $(RESULTS)/reports/18_paths.txt

# Changed masks: an XOR by layer of the ECO top's GDS against the frozen top's. A metal-only fix may
# change the wires and vias of V1 to M5 alone.
ECO_MASKS ?= V1 M2 V2 M3 V3 M4 V4 M5
.PHONY: eco-masks eco-masks-selftest
eco-masks: eco-final
	@mkdir -p $(RESULTS)/reports
	@$(PYTHON_EXE) $(ROOT)/scripts/mask_xor.py --before $(FROZEN)/final/$(DESIGN).gds --after $(FINAL).gds \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --report $(RESULTS)/reports/19_masks.txt --threads $(THREADS) \
	  --allowed '$(ECO_MASKS)' > $(RESULTS)/logs/19_masks.log 2>&1 || { tail -n 20 $(RESULTS)/logs/19_masks.log; exit 1; }
	@tail -n 2 $(RESULTS)/reports/19_masks.txt

# two small layouts, the second with one more M1 and M2 shape, must fail
eco-masks-selftest:
	@mkdir -p $(RESULTS)/masks_selftest
	@$(PYTHON_EXE) $(ROOT)/tests/cases/mask_pair.py $(RESULTS)/masks_selftest/before.gds $(RESULTS)/masks_selftest/after.gds
	@if $(PYTHON_EXE) $(ROOT)/scripts/mask_xor.py --before $(RESULTS)/masks_selftest/before.gds \
	  --after $(RESULTS)/masks_selftest/after.gds --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --report $(RESULTS)/masks_selftest/report.txt --allowed '$(ECO_MASKS)' > /dev/null; then \
	  echo "eco-masks-selftest: the damaged pair passed"; exit 1; fi
	@grep -q '^masks: FAIL (changed outside .*: M1)$$' $(RESULTS)/masks_selftest/report.txt \
	  || { echo "eco-masks-selftest: M1 not named"; exit 1; }
	@echo "eco-masks-selftest: the added M1 shape fails as it should"

# the ECO's area with the used groups marked
ECO_PICTURE ?= $(ROOT)/runs/eco_$(ECO).png
ECO_PICTURE_AREA ?= 0 0 65 62
.PHONY: eco-picture
eco-picture: $(RESULTS)/18_finish.odb
	@$(PYTHON_EXE) $(ECO_DIR)/picture.py --def $(FINAL).def --area $(ECO_PICTURE_AREA) --image $(ECO_PICTURE) \
	  --table $(ECO_DIR)/spares_used.txt --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
