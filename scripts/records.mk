ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/flow/flow.mk
.DEFAULT_GOAL := counts

PYTHON_EXE ?= python3
TOP_FINAL ?= $(BUILD)/gondomar/final/gondomar
PARTITION_FINAL ?= $(BUILD)/antenna_partition/final/antenna_partition

.PHONY: picture spares-picture counts

# floorplan of the routed top, drawn without the grid
PICTURE ?= $(ROOT)/runs/gondomar_floorplan.png
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)

picture:
	@$(PYTHON_EXE) $(FLOW_DIR)/floorplan_picture.py --top-def $(TOP_FINAL).def --partition-def $(PARTITION_FINAL).def \
	  --lef $(PICTURE_LEFS) --image $(PICTURE)

# spare groups of each routed level, the top's own only
PARTITION_LEF ?= $(BUILD)/antenna_partition/views/antenna_partition.lef

spares-picture:
	@$(PYTHON_EXE) $(FLOW_DIR)/spares_picture.py --def $(PARTITION_FINAL).def --lef $(PICTURE_LEFS) \
	  --image $(ROOT)/runs/antenna_partition_spares.png --title "antenna_partition, routed: spare groups" --width 800
	@$(PYTHON_EXE) $(FLOW_DIR)/spares_picture.py --def $(TOP_FINAL).def --lef $(PICTURE_LEFS) $(PARTITION_LEF) \
	  --image $(ROOT)/runs/gondomar_spares.png --title "gondomar, routed: spare groups of the top" --width 1600

# placed instances of both routed levels, beside the synthesized netlists and the estimates
SIZE_DIR ?= $(BUILD)/size
PARTITION_ESTIMATE ?= 27000
TOP_ESTIMATE ?= 17000

counts:
	@mkdir -p $(SIZE_DIR)
	@rm -f $(SIZE_DIR)/*.counts
	@INPUT_DB=$(PARTITION_FINAL).odb COUNTS=$(SIZE_DIR)/antenna_partition.counts \
	  $(PNR_RUN) $(ROOT)/scripts/instance_counts.tcl > $(SIZE_DIR)/antenna_partition.log 2>&1 \
	  || { tail -n 3 $(SIZE_DIR)/antenna_partition.log; exit 1; }
	@INPUT_DB=$(TOP_FINAL).odb COUNTS=$(SIZE_DIR)/gondomar.counts PARTITION_MASTERS=antenna_partition \
	  $(PNR_RUN) $(ROOT)/scripts/instance_counts.tcl > $(SIZE_DIR)/gondomar.log 2>&1 \
	  || { tail -n 3 $(SIZE_DIR)/gondomar.log; exit 1; }
	@python3 $(ROOT)/scripts/size_table.py --table $(SIZE_DIR)/table.txt \
	  --level antenna_partition $(SIZE_DIR)/antenna_partition.counts $(BUILD)/antenna_partition/synth/antenna_partition.v $(PARTITION_ESTIMATE) \
	  --level gondomar $(SIZE_DIR)/gondomar.counts $(BUILD)/gondomar/synth/gondomar.v $(TOP_ESTIMATE)

# worst setup path of each class at the slow corner: placed with ideal clocks and estimated wires,
# or routed with the tree and the final extraction (CLASS_STAGE=placed or routed)
CLASS_STAGE ?= routed
CLASS_DIR ?= $(BUILD)/classes
CLASS_TOP_LIB = $(if $(filter placed,$(CLASS_STAGE)),$(BUILD)/gondomar/partition/antenna_partition_slow.lib,$(BUILD)/antenna_partition/views/antenna_partition_slow.lib)

.PHONY: path-classes
path-classes:
	@mkdir -p $(CLASS_DIR)
	@DESIGN=antenna_partition MACROS='fakeram_256x128 fakeram_256x64' EXTRA_LEFS= PARTITION_LIB= SDC=$(ROOT)/constraints/antenna_partition.sdc \
	  INPUT_DB=$(BUILD)/antenna_partition/$(if $(filter placed,$(CLASS_STAGE)),10_place,16_fill).odb \
	  CLOCK_TREE_BUILT=$(if $(filter placed,$(CLASS_STAGE)),0,1) SPEF=$(if $(filter placed,$(CLASS_STAGE)),,$(PARTITION_FINAL).spef) \
	  $(PNR_RUN) $(ROOT)/scripts/path_classes.tcl > $(CLASS_DIR)/antenna_partition_$(CLASS_STAGE).log 2>&1 \
	  || { tail -n 12 $(CLASS_DIR)/antenna_partition_$(CLASS_STAGE).log; exit 1; }
	@sed -n '/^class /,$$p' $(CLASS_DIR)/antenna_partition_$(CLASS_STAGE).log
	@DESIGN=gondomar MACROS='fakeram_256x128 fakeram_256x64 fakeram7_128x64' EXTRA_LEFS=$(PARTITION_LEF) \
	  PARTITION_LIB=$(CLASS_TOP_LIB) SDC=$(ROOT)/constraints/gondomar.sdc \
	  INPUT_DB=$(BUILD)/gondomar/$(if $(filter placed,$(CLASS_STAGE)),10_place,16_finish).odb \
	  CLOCK_TREE_BUILT=$(if $(filter placed,$(CLASS_STAGE)),0,1) SPEF=$(if $(filter placed,$(CLASS_STAGE)),,$(BUILD)/gondomar/16_finish.spef) \
	  $(PNR_RUN) $(ROOT)/scripts/path_classes.tcl > $(CLASS_DIR)/gondomar_$(CLASS_STAGE).log 2>&1 \
	  || { tail -n 12 $(CLASS_DIR)/gondomar_$(CLASS_STAGE).log; exit 1; }
	@sed -n '/^class /,$$p' $(CLASS_DIR)/gondomar_$(CLASS_STAGE).log
