ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RESULTS := $(ROOT)/build/handoff
include $(ROOT)/flow/flow.mk
override THREADS := 4
.DEFAULT_GOAL := handoff

HANDOFF := $(RESULTS)
CHECKS_DIR := $(HANDOFF)/checks
PARTITION_BUILD := $(BUILD)/antenna_partition
# the top of the latest release, by default the frozen one
TOP_BUILD ?= $(BUILD)/gondomar
TOP_FINISH ?= 16_finish
LEVELS := antenna_partition gondomar
MODES := func shift
CORNERS := slow typical fast
# speed grades, each with the clk period (ps) that its sign-off configurations give the constraints
GRADES := 1228 1105
PERIOD_1228 := 813.8
PERIOD_1105 := 904
SPEED_1228 := 1228.8 MHz
SPEED_1105 := 1105.92 MHz
antenna_partition_MACROS := fakeram_256x128 fakeram_256x64
gondomar_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_128x64
antenna_partition_RESERVED := M6
gondomar_RESERVED := M7

# sources of the views
antenna_partition_GDS := $(PARTITION_BUILD)/final/antenna_partition.gds
antenna_partition_LEF := $(PARTITION_BUILD)/views/antenna_partition.lef
antenna_partition_NETLIST := $(PARTITION_BUILD)/final/antenna_partition.v
antenna_partition_DEF := $(PARTITION_BUILD)/final/antenna_partition.def
gondomar_GDS := $(TOP_BUILD)/final/gondomar.gds
gondomar_LEF := $(TOP_BUILD)/handoff/gondomar.lef
gondomar_NETLIST := $(TOP_BUILD)/final/gondomar.v
gondomar_SPEF := $(TOP_BUILD)/$(TOP_FINISH).spef
gondomar_DEF := $(TOP_BUILD)/final/gondomar.def

# the top sees each partition by its hand-off abstract and Liberty
antenna_partition_VIEW_LEFS :=
gondomar_VIEW_LEFS := $(HANDOFF)/antenna_partition.lef
# $(call view_libs,LEVEL,GRADE,CORNER)
view_libs = $(if $(filter gondomar,$(1)),$(HANDOFF)/antenna_partition_$(2)_$(3).lib)

mode_sdc = $(ROOT)/constraints/$(1)$(if $(filter shift,$(2)),_shift).sdc

VIEWS_WRITTEN := $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level),.gds .lef .v .spef \
  $(foreach grade,$(GRADES),$(foreach corner,$(CORNERS),_$(grade)_$(corner).lib) \
  $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),_$(grade)_$(mode)_$(corner).sdc)))))
CHECK_REPORTS := $(foreach level,$(LEVELS),$(CHECKS_DIR)/$(level)_lef.txt $(CHECKS_DIR)/$(level)_gds.txt \
  $(foreach grade,$(GRADES),$(foreach corner,$(CORNERS),$(CHECKS_DIR)/$(level)_$(grade)_$(corner)_lib.txt) \
  $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(CHECKS_DIR)/$(level)_$(grade)_$(mode)_$(corner)_sdc.txt))))

.PHONY: handoff handoff-views handoff-selftest handoff-compare

handoff: handoff-views $(CHECK_REPORTS)
	@cat $(CHECK_REPORTS)
	@echo "handoff: $(words $(VIEWS_WRITTEN)) views in $(HANDOFF), $(words $(CHECK_REPORTS)) checks passed"

# A view left from an earlier release, such as an SDC or Liberty file without its grade, is removed,
# so that nobody takes it for a view of this one.
handoff-views: $(VIEWS_WRITTEN)
	@for file in $(addprefix $(HANDOFF)/*,.gds .lef .v .spef .lib .sdc); do \
	  [ -e "$$file" ] || continue; \
	  case " $(VIEWS_WRITTEN) " in *" $$file "*) ;; *) rm -f "$$file"; echo "handoff: $${file##*/} removed";; esac; \
	done

# copies, by content
# $(call copy,SOURCE,TARGET)
define copy
$(2): $(1) FORCE
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || { cp $$< $$@; echo "handoff: $$(@F) copied"; }
endef

$(foreach level,$(LEVELS),$(eval $(call copy,$($(level)_GDS),$(HANDOFF)/$(level).gds)))
$(foreach level,$(LEVELS),$(eval $(call copy,$($(level)_LEF),$(HANDOFF)/$(level).lef)))
$(foreach level,$(LEVELS),$(eval $(call copy,$($(level)_NETLIST),$(HANDOFF)/$(level).v)))
$(eval $(call copy,$(gondomar_SPEF),$(HANDOFF)/gondomar.spef))

# Timing models of each grade, by the flow's own scripts. The writer gives each clock pin a minimum
# period that follows the period of the SDC it reads, so the partition's slow model of one grade can
# fail the other grade's minimum period check.
MODELS := $(HANDOFF)/models

# $(call partition_model,GRADE,CORNER)
define partition_model
$(MODELS)/$(1)/views/antenna_partition_$(2).lib: $(PARTITION_BUILD)/16_fill.odb FORCE
	@mkdir -p $$(@D)
	@grep -v set_driving_cell $(ROOT)/constraints/antenna_partition.sdc > $(MODELS)/antenna_partition.sdc
	@$$(call rerun,liberty_antenna_partition_$(1)_$(2),$(PARTITION_BUILD)/16_fill.odb $(PARTITION_BUILD)/final/antenna_partition.spef \
	  $(MODELS)/antenna_partition.sdc $(FLOW_DIR)/load.tcl $(FLOW_DIR)/liberty.tcl,PLATFORM_SUM PERIOD_$(1),CLK_PERIOD_PS=$(PERIOD_$(1)) \
	  RESULTS=$(MODELS)/$(1) DESIGN=antenna_partition MACROS='$(antenna_partition_MACROS)' EXTRA_LEFS= CORNER=$(2) LIB_CORNER=$(2) \
	  SDC=$(MODELS)/antenna_partition.sdc INPUT_DB=$(PARTITION_BUILD)/16_fill.odb SPEF=$(PARTITION_BUILD)/final/antenna_partition.spef \
	  $(PNR_RUN) $(FLOW_DIR)/liberty.tcl,$$@)
endef

# the top's model of a grade holds the partition's model of the same grade
# $(call top_model,GRADE,CORNER)
define top_model
$(MODELS)/$(1)/handoff/gondomar_$(2).lib: $(HANDOFF)/antenna_partition_$(1)_$(2).lib FORCE
	@mkdir -p $$(@D)
	@grep -v set_driving_cell $(ROOT)/constraints/gondomar.sdc > $(MODELS)/gondomar.sdc
	@$$(call rerun,liberty_gondomar_$(1)_$(2),$(TOP_BUILD)/$(TOP_FINISH).odb $(gondomar_SPEF) $(MODELS)/gondomar.sdc $$< \
	  $(antenna_partition_LEF) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/top_views.tcl,PLATFORM_SUM PERIOD_$(1),CLK_PERIOD_PS=$(PERIOD_$(1)) \
	  RESULTS=$(MODELS)/$(1) DESIGN=gondomar MACROS='$(gondomar_MACROS)' EXTRA_LEFS=$(antenna_partition_LEF) \
	  PARTITION_VIEWS=$(HANDOFF)/antenna_partition_$(1) CORNER=$(2) LIB_CORNER=$(2) SDC=$(MODELS)/gondomar.sdc \
	  INPUT_DB=$(TOP_BUILD)/$(TOP_FINISH).odb SPEF=$(gondomar_SPEF) $(PNR_RUN) $(FLOW_DIR)/top_views.tcl,$$@)
endef

$(foreach grade,$(GRADES),$(foreach corner,$(CORNERS),$(eval $(call partition_model,$(grade),$(corner)))))
$(foreach grade,$(GRADES),$(foreach corner,$(CORNERS),$(eval $(call top_model,$(grade),$(corner)))))
$(foreach grade,$(GRADES),$(foreach corner,$(CORNERS),\
  $(eval $(call copy,$(MODELS)/$(grade)/views/antenna_partition_$(corner).lib,$(HANDOFF)/antenna_partition_$(grade)_$(corner).lib))\
  $(eval $(call copy,$(MODELS)/$(grade)/handoff/gondomar_$(corner).lib,$(HANDOFF)/gondomar_$(grade)_$(corner).lib))))

# The partition's own SPEF comes from the router's extraction, which differs from the sign-off's, so the
# hand-off takes the top's extraction script, which matches the sign-off, on the partition's final DEF.
$(HANDOFF)/antenna_partition.spef: $(antenna_partition_DEF) FORCE
	@$(call rerun,extract_antenna_partition,$< $(FLOW_DIR)/top_extract.tcl,PLATFORM_SUM,\
	  DEF=$< SPEF=$@ MACROS='$(antenna_partition_MACROS)' EXTRA_LEFS= openroad -threads $(THREADS) -no_splash -exit \
	  $(FLOW_DIR)/top_extract.tcl,$@)

# one SDC for each level, grade, mode and corner, its latency measured on the hand-off views of that corner
# $(call handoff_sdc,LEVEL,GRADE,MODE,CORNER)
define handoff_sdc
$(HANDOFF)/$(1)_$(2)_$(3)_$(4).sdc: $(HANDOFF)/$(1).v $(HANDOFF)/$(1).spef $($(1)_VIEW_LEFS) $(call view_libs,$(1),$(2),$(4)) FORCE
	@$$(call rerun,sdc_$(1)_$(2)_$(3)_$(4),$(call mode_sdc,$(1),$(3)) $(HANDOFF)/$(1).v $(HANDOFF)/$(1).spef $($(1)_VIEW_LEFS) \
	  $(call view_libs,$(1),$(2),$(4)) $(FLOW_DIR)/handoff_load.tcl $(FLOW_DIR)/handoff_sdc.tcl,PLATFORM_SUM PERIOD_$(2) SPEED_$(2),\
	  CLK_PERIOD_PS=$(PERIOD_$(2)) SPEED='$(SPEED_$(2))' DESIGN=$(1) CORNER=$(4) MODE_SDC=$(call mode_sdc,$(1),$(3)) SDC_OUT=$$@ \
	  MACROS='$($(1)_MACROS)' VIEW_LEFS='$($(1)_VIEW_LEFS)' VIEW_LIBS='$(call view_libs,$(1),$(2),$(4))' NETLIST=$(HANDOFF)/$(1).v \
	  SPEF=$(HANDOFF)/$(1).spef $(PNR_RUN) $(FLOW_DIR)/handoff_sdc.tcl,$$@)
endef

$(foreach level,$(LEVELS),$(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(grade),$(mode),$(corner)))))))

# Each view is loaded by the tool an integrator would use: the SDC and Liberty by OpenSTA, the
# abstract by OpenROAD and the GDS by KLayout. A check writes its report only when it passes.
# $(call sdc_check,LEVEL,GRADE,CORNER,SDC,REPORT,NAME)
define sdc_check
mkdir -p $(CHECKS_DIR); \
$(call rerun,$(6),$(4) $(HANDOFF)/$(1).v $(HANDOFF)/$(1).spef $(call view_libs,$(1),$(2),$(3)) $(ROOT)/scripts/handoff_check.tcl,\
  PLATFORM_SUM,CHECK=sdc DESIGN=$(1) CORNER=$(3) SDC_FILE=$(4) CHECK_REPORT=$(5) MACROS='$($(1)_MACROS)' \
  VIEW_LIBS='$(call view_libs,$(1),$(2),$(3))' NETLIST=$(HANDOFF)/$(1).v SPEF=$(HANDOFF)/$(1).spef \
  sta -no_splash -exit $(ROOT)/scripts/handoff_check.tcl,$(5))
endef

# $(call sdc_check_rule,LEVEL,GRADE,MODE,CORNER)
define sdc_check_rule
$(CHECKS_DIR)/$(1)_$(2)_$(3)_$(4)_sdc.txt: $(HANDOFF)/$(1)_$(2)_$(3)_$(4).sdc FORCE
	@$$(call sdc_check,$(1),$(2),$(4),$$<,$$@,check_sdc_$(1)_$(2)_$(3)_$(4))
endef

# a model's minimum period is held to the clocks of the functional SDC of its grade and corner
# $(call lib_check_rule,LEVEL,GRADE,CORNER)
define lib_check_rule
$(CHECKS_DIR)/$(1)_$(2)_$(3)_lib.txt: $(HANDOFF)/$(1)_$(2)_$(3).lib $(HANDOFF)/$(1).lef $(HANDOFF)/$(1)_$(2)_func_$(3).sdc FORCE
	@mkdir -p $(CHECKS_DIR)
	@$$(call rerun,check_lib_$(1)_$(2)_$(3),$$< $(HANDOFF)/$(1).lef $(HANDOFF)/$(1)_$(2)_func_$(3).sdc $(ROOT)/scripts/handoff_check.tcl,,\
	  CHECK=liberty DESIGN=$(1) CORNER=$(3) LIBERTY_FILE=$$< LEF_FILE=$(HANDOFF)/$(1).lef SDC_FILE=$(HANDOFF)/$(1)_$(2)_func_$(3).sdc \
	  CHECK_REPORT=$$@ sta -no_splash -exit $(ROOT)/scripts/handoff_check.tcl,$$@)
endef

define layout_check_rules
$(CHECKS_DIR)/$(1)_lef.txt: $(HANDOFF)/$(1).lef $($(1)_DEF) FORCE
	@mkdir -p $(CHECKS_DIR)
	@$$(call rerun,check_lef_$(1),$(HANDOFF)/$(1).lef $($(1)_DEF) $(ROOT)/scripts/handoff_lef.tcl,PLATFORM_SUM,DESIGN=$(1) \
	  LEF_FILE=$(HANDOFF)/$(1).lef DEF_FILE=$($(1)_DEF) RESERVED_LAYER=$($(1)_RESERVED) CHECK_REPORT=$$@ \
	  openroad -threads $(THREADS) -no_splash -exit $(ROOT)/scripts/handoff_lef.tcl,$$@)

$(CHECKS_DIR)/$(1)_gds.txt: $(HANDOFF)/$(1).gds $(HANDOFF)/$(1).lef FORCE
	@mkdir -p $(CHECKS_DIR)
	@$$(call rerun,check_gds_$(1),$(HANDOFF)/$(1).gds $(HANDOFF)/$(1).lef $(ROOT)/scripts/handoff_gds.py,,\
	  $(PYTHON_EXE) $(ROOT)/scripts/handoff_gds.py --gds $(HANDOFF)/$(1).gds --lef $(HANDOFF)/$(1).lef --design $(1) \
	  --memories '$($(1)_MACROS)' --blocks '$(if $(filter gondomar,$(1)),antenna_partition:4)' --report $$@,$$@)
endef

$(foreach level,$(LEVELS),$(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call sdc_check_rule,$(level),$(grade),$(mode),$(corner)))))))
$(foreach level,$(LEVELS),$(foreach grade,$(GRADES),$(foreach corner,$(CORNERS),\
  $(eval $(call lib_check_rule,$(level),$(grade),$(corner))))))
$(foreach level,$(LEVELS),$(eval $(call layout_check_rules,$(level))))

# Each check must fail on a damaged copy: a misspelt port and an unknown command in an SDC, a
# truncated Liberty, a minimum period above the grade's clock, an obstruction over a reserved track
# and an emptied cell in the GDS.
SELFTEST := $(HANDOFF)/selftest
# $(call expect_failure,NAME,COMMAND,LOG,PATTERN)
define expect_failure
if $(2) > $(3) 2>&1; then echo "handoff-selftest: $(1) passed"; exit 1; fi; \
grep -q -- "$(4)" $(3) || { tail -n 5 $(3); echo "handoff-selftest: $(1) failed without '$(4)'"; exit 1; }; \
echo "handoff-selftest: $(1) fails as it should: $$(grep -m1 '^FAIL' $(3) | cut -c1-160)"
endef

handoff-selftest: handoff-views
	@rm -rf $(SELFTEST); mkdir -p $(SELFTEST)
	@sed 's/get_ports fft_ready\]/get_ports fft_raedy]/' $(HANDOFF)/gondomar_1228_func_slow.sdc > $(SELFTEST)/misspelt_port.sdc
	@$(call expect_failure,misspelt port,$(MAKE) --no-print-directory -f $(ROOT)/flow/handoff.mk SDC_CASE=misspelt_port \
	  sdc-case-gondomar-1228,$(SELFTEST)/misspelt_port.log,FAIL sdc misspelt_port.sdc: .*fft_raedy)
	@{ cat $(HANDOFF)/antenna_partition_1105_func_fast.sdc; echo 'set_input_dealy -clock clk -max 100 [all_inputs]'; } \
	  > $(SELFTEST)/unknown_command.sdc
	@$(call expect_failure,unknown command,$(MAKE) --no-print-directory -f $(ROOT)/flow/handoff.mk SDC_CASE=unknown_command \
	  sdc-case-antenna_partition-1105,$(SELFTEST)/unknown_command.log,FAIL sdc unknown_command.sdc: .*set_input_dealy)
	@head -c 200000 $(HANDOFF)/gondomar_1228_slow.lib > $(SELFTEST)/gondomar_1228_slow.lib
	@$(call expect_failure,truncated Liberty,CHECK=liberty DESIGN=gondomar CORNER=slow LIBERTY_FILE=$(SELFTEST)/gondomar_1228_slow.lib \
	  LEF_FILE=$(HANDOFF)/gondomar.lef SDC_FILE=$(HANDOFF)/gondomar_1228_func_slow.sdc CHECK_REPORT=$(SELFTEST)/lib.txt \
	  sta -no_splash -exit $(ROOT)/scripts/handoff_check.tcl,$(SELFTEST)/lib.log,FAIL liberty gondomar_1228_slow.lib)
	@awk '/timing_type : minimum_period/ { count = 2 } count && /values\(/ { sub(/values\("[^"]*"\)/, "values(\"900\")"); count-- } \
	  { print }' $(HANDOFF)/antenna_partition_1228_slow.lib > $(SELFTEST)/antenna_partition_1228_slow.lib
	@$(call expect_failure,minimum period above the clock,CHECK=liberty DESIGN=antenna_partition CORNER=slow \
	  LIBERTY_FILE=$(SELFTEST)/antenna_partition_1228_slow.lib LEF_FILE=$(HANDOFF)/antenna_partition.lef \
	  SDC_FILE=$(HANDOFF)/antenna_partition_1228_func_slow.sdc CHECK_REPORT=$(SELFTEST)/period.txt \
	  sta -no_splash -exit $(ROOT)/scripts/handoff_check.tcl,$(SELFTEST)/period.log,minimum period of clk 900.000 ps)
	@awk '{ print } /^    LAYER M7 DESIGNRULEWIDTH/ { print "      RECT 100.000 0.000 101.000 198.720 ;" }' $(HANDOFF)/gondomar.lef \
	  > $(SELFTEST)/gondomar.lef
	@$(call expect_failure,obstructed M7 track,DESIGN=gondomar LEF_FILE=$(SELFTEST)/gondomar.lef DEF_FILE=$(gondomar_DEF) \
	  RESERVED_LAYER=M7 CHECK_REPORT=$(SELFTEST)/lef.txt openroad -threads $(THREADS) -no_splash -exit $(ROOT)/scripts/handoff_lef.tcl,\
	  $(SELFTEST)/lef.log,reserved track at 100.368 um obstructed)
	@$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell("BUFx2_ASAP7_75t_L").clear(); layout.write(sys.argv[2])' \
	  $(HANDOFF)/antenna_partition.gds $(SELFTEST)/antenna_partition.gds
	@$(call expect_failure,emptied cell,$(PYTHON_EXE) $(ROOT)/scripts/handoff_gds.py --gds $(SELFTEST)/antenna_partition.gds \
	  --lef $(HANDOFF)/antenna_partition.lef --design antenna_partition --memories '$(antenna_partition_MACROS)' \
	  --report $(SELFTEST)/gds.txt,$(SELFTEST)/gds.log,empty cells: BUFx2_ASAP7_75t_L)

# a bad SDC through the same check, keyed apart from the real ones (sdc-case-LEVEL-GRADE)
CASE_LEVEL = $(firstword $(subst -, ,$*))
CASE_GRADE = $(lastword $(subst -, ,$*))
CASE_CORNER = $(if $(filter gondomar,$(CASE_LEVEL)),slow,fast)
sdc-case-%:
	@$(call sdc_check,$(CASE_LEVEL),$(CASE_GRADE),$(CASE_CORNER),$(SELFTEST)/$(SDC_CASE).sdc,$(SELFTEST)/$(SDC_CASE).txt,selftest_$(SDC_CASE))

# worst port slack at each grade with the committed SDC, as the sign-off resolves it, beside the hand-off SDC
COMPARE_CORNERS ?= slow fast
COMPARE_GRADES ?= $(GRADES)
handoff-compare: handoff-views
	@rm -f $(HANDOFF)/compare.txt
	@for grade in $(foreach grade,$(COMPARE_GRADES),$(grade):$(PERIOD_$(grade))); do period=$${grade#*:}; grade=$${grade%:*}; \
	  for level in $(LEVELS); do for corner in $(COMPARE_CORNERS); do \
	  for sdc in $(ROOT)/constraints/$$level.sdc $(HANDOFF)/$${level}_$${grade}_func_$$corner.sdc; do \
	    macros='$(antenna_partition_MACROS)'; lefs=; libs=; \
	    if [ $$level = gondomar ]; then macros='$(gondomar_MACROS)'; lefs='$(gondomar_VIEW_LEFS)'; \
	      libs=$(HANDOFF)/antenna_partition_$${grade}_$$corner.lib; fi; \
	    log=$(HANDOFF)/logs/compare_$${level}_$${grade}_$$corner.log; \
	    CLK_PERIOD_PS=$$period DESIGN=$$level CORNER=$$corner MACROS="$$macros" VIEW_LEFS="$$lefs" VIEW_LIBS="$$libs" \
	      NETLIST=$(HANDOFF)/$$level.v SPEF=$(HANDOFF)/$$level.spef TEST_SDC=$$sdc COMPARE_REPORT=$(HANDOFF)/compare.txt \
	      $(PNR_RUN) $(ROOT)/scripts/handoff_compare.tcl > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	  done; done; done; done
	@cat $(HANDOFF)/compare.txt
