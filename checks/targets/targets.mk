# ==========================================================================
# targets.mk   Project target checks, included by the root Makefile
# ==========================================================================

.PHONY: targets-lane targets-top targets-selftest \
        targets-lane-utilization targets-lane-gating targets-lane-slvt \
        targets-lane-idle targets-lane-rc targets-lane-margins \
        targets-top-channels targets-top-gating targets-top-slvt \
        targets-top-idle targets-top-rc targets-top-margins

TARGET_VARIANT  ?= base
TARGET_THREADS  := 2
TARGET_SCRIPTS  := checks/targets
TARGET_OPENROAD := openroad -no_init -no_splash -threads $(TARGET_THREADS) -exit
TARGET_STAGES   := synth:1_synth floorplan:2_floorplan place:3_place cts:4_cts grt:5_1_grt

# ==========================================================================
# Levels
# ==========================================================================

LANE_TARGET_RESULTS = build/flow/dedup_lane/results/asap7/dedup_lane/$(TARGET_VARIANT)

# The lane's final database, the last ECO round
LANE_TARGET_FINAL  ?= build/flow/dedup_lane/results/asap7/dedup_lane/eco3
LANE_TARGET_OUT     = build/targets/lane/$(TARGET_VARIANT)
LANE_TARGET_SDC     = constraints/dedup_lane_func.sdc
LANE_TARGET_SLOW    = $(TECH_SLOW_LIBS) $(TECH_SRAM_256X128_LIB)
LANE_TARGET_TYPICAL = $(TECH_TYPICAL_LIBS) $(TECH_SRAM_256X128_LIB)

TOP_TARGET_RESULTS  = build/flow/dedup_top/results/asap7/dedup_top/$(TARGET_VARIANT)
TOP_TARGET_OUT      = build/targets/top/$(TARGET_VARIANT)
TOP_TARGET_SDC      = constraints/dedup_top_func.sdc
TOP_TARGET_MACROS   = $(TECH_SRAM_256X128_LIB) $(TECH_SRAM_256X64_LIB)
TOP_TARGET_SLOW     = $(TECH_SLOW_LIBS) $(TOP_TARGET_MACROS) build/views/dedup_lane_boundary/dedup_lane_slow.lib
TOP_TARGET_TYPICAL  = $(TECH_TYPICAL_LIBS) $(TOP_TARGET_MACROS) build/views/dedup_lane_boundary/dedup_lane_typical.lib

# The top's final database, its ECO on the routed database
TOP_TARGET_FINAL   ?= build/flow/dedup_top/results/asap7/dedup_top/$(TOP_FINAL_VARIANT)

# The top channels are measured on the final database unless another is given
TOP_TARGET_DB      ?= $(TOP_TARGET_FINAL)/6_final.odb

# ==========================================================================
# Runner
# ==========================================================================

# $(1) name, $(2) report, $(3) command. Only the verdict line is printed,
# and a run that leaves no verdict fails.
define target_run
	@mkdir -p $(dir $(2))
	@rm -f $(2)
	@$(3) > $(2:.rpt=.log) 2>&1; \
	if [ -s $(2) ]; then tail -n 1 $(2); else echo "FAIL $(1) none (no report, see $(2:.rpt=.log))"; fi; \
	tail -n 1 $(2) 2>/dev/null | grep -q '^PASS '
endef

# $(1) results folder, $(2) output folder, $(3) Liberty, $(4) SDC
define stage_slacks
	@mkdir -p $(2)
	@test -f $(1)/6_final.odb || echo "stage slacks: no $(1)/6_final.odb, stages skipped"
	@test ! -f $(1)/6_final.odb || for item in $(TARGET_STAGES); do \
	  stage=$${item%%:*}; database=$(1)/$${item##*:}.odb; \
	  rm -f $(2)/slack_$$stage.tsv; \
	  if [ ! -f $$database ]; then echo "stage $$stage: no $$database, not compared"; continue; fi; \
	  STAGE=$$stage DATABASE=$$database LIBERTY='$(3)' SDC=$(4) LAYER_RC=flow/tech/layer_rc.tcl \
	  REPORT=$(2)/slack_$$stage.tsv $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/stage_slack.tcl \
	    > $(2)/slack_$$stage.log 2>&1 || echo "stage $$stage: no slack, see $(2)/slack_$$stage.log"; \
	done
endef

# $(1) output folder, $(2) final slack file, $(3) report
define stage_compare
	MARGINS=flow/tech/stage_margins.mk FINAL_SLACK=$(2) \
	STAGE_SLACKS="$$(for file in $(1)/slack_*.tsv; do stage=$${file##*/slack_}; stage=$${stage%.tsv}; \
	  [ $$stage != final ] && [ -s $$file ] && printf '%s=%s ' $$stage $$file; done)" \
	REPORT=$(3) python3 $(TARGET_SCRIPTS)/stage_margins.py
endef

# ==========================================================================
# Lane
# ==========================================================================

targets-lane:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k targets-lane-utilization targets-lane-gating targets-lane-slvt \
	  targets-lane-idle targets-lane-rc targets-lane-margins

targets-lane-utilization:
	$(call target_run,lane_utilization,$(LANE_TARGET_OUT)/utilization.rpt, \
	  DATABASE=$(LANE_TARGET_FINAL)/6_final.odb PLACED_DATABASE=$(LANE_TARGET_RESULTS)/3_place.odb \
	  REPORT=$(LANE_TARGET_OUT)/utilization.rpt $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/lane_utilization.tcl)

targets-lane-gating:
	$(call target_run,gated_flops,$(LANE_TARGET_OUT)/gated_flops.rpt, \
	  DATABASE=$(LANE_TARGET_FINAL)/6_final.odb REPORT=$(LANE_TARGET_OUT)/gated_flops.rpt \
	  $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/gated_flops.tcl)

targets-lane-slvt:
	$(call target_run,slvt_share,$(LANE_TARGET_OUT)/slvt_share.rpt, \
	  DATABASE=$(LANE_TARGET_FINAL)/6_final.odb REPORT=$(LANE_TARGET_OUT)/slvt_share.rpt \
	  $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/slvt_share.tcl)

targets-lane-idle:
	$(call target_run,idle_power,$(LANE_TARGET_OUT)/idle_power.rpt, \
	  LIBERTY='$(LANE_TARGET_TYPICAL)' DATABASE=$(LANE_TARGET_FINAL)/6_final.odb \
	  SPEF=$(LANE_TARGET_FINAL)/6_final.spef SDC=$(LANE_TARGET_SDC) \
	  REPORT=$(LANE_TARGET_OUT)/idle_power.rpt $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/idle_power.tcl)

# The global route and the extraction come from the same run, before the
# ECO reroutes some of its nets
targets-lane-rc:
	$(call target_run,rc_correlation,$(LANE_TARGET_OUT)/rc_correlation.rpt, \
	  LIBERTY='$(LANE_TARGET_SLOW)' GRT_DATABASE=$(LANE_TARGET_RESULTS)/5_1_grt.odb \
	  FINAL_DATABASE=$(LANE_TARGET_RESULTS)/6_final.odb SPEF=$(LANE_TARGET_RESULTS)/6_final.spef \
	  LAYER_RC=flow/tech/layer_rc.tcl REPORT=$(LANE_TARGET_OUT)/rc_correlation.rpt \
	  $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/rc_correlation.tcl)

targets-lane-margins:
	$(call stage_slacks,$(LANE_TARGET_RESULTS),$(LANE_TARGET_OUT),$(LANE_TARGET_SLOW),$(LANE_TARGET_SDC))
	$(call target_run,stage_margins,$(LANE_TARGET_OUT)/stage_margins.rpt, \
	  rm -f $(LANE_TARGET_OUT)/slack_final.tsv; \
	  STAGE=final DATABASE=$(LANE_TARGET_FINAL)/6_final.odb SPEF=$(LANE_TARGET_FINAL)/6_final.spef \
	  LIBERTY='$(LANE_TARGET_SLOW)' SDC=$(LANE_TARGET_SDC) LAYER_RC=flow/tech/layer_rc.tcl \
	  REPORT=$(LANE_TARGET_OUT)/slack_final.tsv $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/stage_slack.tcl \
	    > $(LANE_TARGET_OUT)/slack_final.log 2>&1; \
	  $(call stage_compare,$(LANE_TARGET_OUT),$(LANE_TARGET_OUT)/slack_final.tsv,$(LANE_TARGET_OUT)/stage_margins.rpt))

# ==========================================================================
# Top
# ==========================================================================

targets-top:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k targets-top-channels targets-top-gating targets-top-slvt \
	  targets-top-idle targets-top-rc targets-top-margins

targets-top-channels:
	$(call target_run,top_channels,$(TOP_TARGET_OUT)/top_channels.rpt, \
	  DATABASE=$(TOP_TARGET_DB) REPORT=$(TOP_TARGET_OUT)/top_channels.rpt \
	  $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/top_channels.tcl)

targets-top-gating:
	$(call target_run,gated_flops,$(TOP_TARGET_OUT)/gated_flops.rpt, \
	  DATABASE=$(TOP_TARGET_DB) REPORT=$(TOP_TARGET_OUT)/gated_flops.rpt \
	  $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/gated_flops.tcl)

targets-top-slvt:
	$(call target_run,slvt_share,$(TOP_TARGET_OUT)/slvt_share.rpt, \
	  DATABASE=$(TOP_TARGET_DB) REPORT=$(TOP_TARGET_OUT)/slvt_share.rpt \
	  $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/slvt_share.tcl)

targets-top-idle:
	$(call target_run,idle_power,$(TOP_TARGET_OUT)/idle_power.rpt, \
	  LIBERTY='$(TOP_TARGET_TYPICAL)' DATABASE=$(TOP_TARGET_FINAL)/6_final.odb \
	  SPEF=$(TOP_TARGET_FINAL)/6_final.spef SDC=$(TOP_TARGET_SDC) \
	  REPORT=$(TOP_TARGET_OUT)/idle_power.rpt $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/idle_power.tcl)

targets-top-rc:
	$(call target_run,rc_correlation,$(TOP_TARGET_OUT)/rc_correlation.rpt, \
	  LIBERTY='$(TOP_TARGET_SLOW)' GRT_DATABASE=$(TOP_TARGET_RESULTS)/5_1_grt.odb \
	  FINAL_DATABASE=$(TOP_TARGET_RESULTS)/6_final.odb SPEF=$(TOP_TARGET_RESULTS)/6_final.spef \
	  LAYER_RC=flow/tech/layer_rc.tcl REPORT=$(TOP_TARGET_OUT)/rc_correlation.rpt \
	  $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/rc_correlation.tcl)

targets-top-margins:
	$(call stage_slacks,$(TOP_TARGET_RESULTS),$(TOP_TARGET_OUT),$(TOP_TARGET_SLOW),$(TOP_TARGET_SDC))
	$(call target_run,stage_margins,$(TOP_TARGET_OUT)/stage_margins.rpt, \
	  rm -f $(TOP_TARGET_OUT)/slack_final.tsv; \
	  STAGE=final DATABASE=$(TOP_TARGET_FINAL)/6_final.odb SPEF=$(TOP_TARGET_FINAL)/6_final.spef \
	  LIBERTY='$(TOP_TARGET_SLOW)' SDC=$(TOP_TARGET_SDC) LAYER_RC=flow/tech/layer_rc.tcl \
	  REPORT=$(TOP_TARGET_OUT)/slack_final.tsv $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/stage_slack.tcl \
	    > $(TOP_TARGET_OUT)/slack_final.log 2>&1; \
	  $(call stage_compare,$(TOP_TARGET_OUT),$(TOP_TARGET_OUT)/slack_final.tsv,$(TOP_TARGET_OUT)/stage_margins.rpt))

# ==========================================================================
# Self-test on broken inputs
# ==========================================================================

# Every script must fail with a figure on its broken input. A run that
# passes, or fails only for want of an input, fails the self-test.
SELFTEST_OUT   = build/targets/selftest/$(TARGET_VARIANT)
SELFTEST_LANE  = $(LANE_TARGET_FINAL)/6_final.odb
SELFTEST_SPEF  = $(LANE_TARGET_FINAL)/6_final.spef
SELFTEST_SCALE = 1.5

# $(1) name, $(2) report, $(3) command
define selftest_run
	@rm -f $(2)
	@$(3) > $(2:.rpt=.log) 2>&1; \
	verdict=$$(tail -n 1 $(2) 2>/dev/null); \
	case "$$verdict" in \
	  "FAIL $(1) none"*|"") echo "selftest $(1): did not run, see $(2:.rpt=.log)"; echo $(1) >> $(SELFTEST_OUT)/broken ;; \
	  "FAIL $(1) "*)        echo "selftest $(1): fails as required, $$verdict" ;; \
	  *)                    echo "selftest $(1): not caught, $$verdict"; echo $(1) >> $(SELFTEST_OUT)/broken ;; \
	esac
endef

selftest_bad = KIND=$(1) DATABASE=$(2) OUTPUT=$(3) $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/bad_inputs.tcl \
               > $(3:.odb=.log) 2>&1 || { tail -5 $(3:.odb=.log); exit 1; }

targets-selftest:
	@mkdir -p $(SELFTEST_OUT)
	@rm -f $(SELFTEST_OUT)/broken

	@echo "selftest: writing broken inputs to $(SELFTEST_OUT)"
	@$(call selftest_bad,utilization,$(SELFTEST_LANE),$(SELFTEST_OUT)/lane_extra_macro.odb)
	@$(call selftest_bad,gating,$(SELFTEST_LANE),$(SELFTEST_OUT)/lane_no_gates.odb)
	@$(call selftest_bad,slvt,$(SELFTEST_LANE),$(SELFTEST_OUT)/lane_all_slvt.odb)
	@$(call selftest_bad,channel,$(TOP_TARGET_DB),$(SELFTEST_OUT)/top_wide_channel.odb)
	@python3 $(TARGET_SCRIPTS)/scale_spef.py $(SELFTEST_SPEF) $(SELFTEST_OUT)/lane_scaled.spef \
	  --factor $(SELFTEST_SCALE) > $(SELFTEST_OUT)/lane_scaled.log

	$(call selftest_run,lane_utilization,$(SELFTEST_OUT)/lane_utilization.rpt, \
	  DATABASE=$(SELFTEST_OUT)/lane_extra_macro.odb REPORT=$(SELFTEST_OUT)/lane_utilization.rpt \
	  $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/lane_utilization.tcl)
	$(call selftest_run,top_channels,$(SELFTEST_OUT)/top_channels.rpt, \
	  DATABASE=$(SELFTEST_OUT)/top_wide_channel.odb REPORT=$(SELFTEST_OUT)/top_channels.rpt \
	  $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/top_channels.tcl)
	$(call selftest_run,gated_flops,$(SELFTEST_OUT)/gated_flops.rpt, \
	  DATABASE=$(SELFTEST_OUT)/lane_no_gates.odb REPORT=$(SELFTEST_OUT)/gated_flops.rpt \
	  $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/gated_flops.tcl)
	$(call selftest_run,idle_power,$(SELFTEST_OUT)/idle_power.rpt, \
	  LIBERTY='$(LANE_TARGET_TYPICAL)' DATABASE=$(SELFTEST_OUT)/lane_no_gates.odb \
	  SPEF=$(SELFTEST_SPEF) SDC=$(LANE_TARGET_SDC) REPORT=$(SELFTEST_OUT)/idle_power.rpt \
	  $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/idle_power.tcl)
	$(call selftest_run,slvt_share,$(SELFTEST_OUT)/slvt_share.rpt, \
	  DATABASE=$(SELFTEST_OUT)/lane_all_slvt.odb REPORT=$(SELFTEST_OUT)/slvt_share.rpt \
	  $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/slvt_share.tcl)
	$(call selftest_run,rc_correlation,$(SELFTEST_OUT)/rc_correlation.rpt, \
	  LIBERTY='$(LANE_TARGET_SLOW)' GRT_DATABASE=$(LANE_TARGET_RESULTS)/5_1_grt.odb \
	  FINAL_DATABASE=$(SELFTEST_LANE) SPEF=$(SELFTEST_OUT)/lane_scaled.spef \
	  LAYER_RC=flow/tech/layer_rc.tcl REPORT=$(SELFTEST_OUT)/rc_correlation.rpt \
	  $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/rc_correlation.tcl)

	@# Stage slacks of the good run are reused, only sign-off sees the scaled SPEF
	@ls $(LANE_TARGET_OUT)/slack_*.tsv > /dev/null 2>&1 || \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) targets-lane-margins > /dev/null || true
	@mkdir -p $(SELFTEST_OUT)/stages
	@cp $(LANE_TARGET_OUT)/slack_*.tsv $(SELFTEST_OUT)/stages/ 2>/dev/null || true
	@rm -f $(SELFTEST_OUT)/stages/slack_final.tsv
	$(call selftest_run,stage_margins,$(SELFTEST_OUT)/stage_margins.rpt, \
	  STAGE=final DATABASE=$(SELFTEST_LANE) SPEF=$(SELFTEST_OUT)/lane_scaled.spef \
	  LIBERTY='$(LANE_TARGET_SLOW)' SDC=$(LANE_TARGET_SDC) LAYER_RC=flow/tech/layer_rc.tcl \
	  REPORT=$(SELFTEST_OUT)/stages/slack_final.tsv $(TARGET_OPENROAD) $(TARGET_SCRIPTS)/stage_slack.tcl \
	    > $(SELFTEST_OUT)/stages/slack_final.log 2>&1; \
	  $(call stage_compare,$(SELFTEST_OUT)/stages,$(SELFTEST_OUT)/stages/slack_final.tsv,$(SELFTEST_OUT)/stage_margins.rpt))

	@if [ -s $(SELFTEST_OUT)/broken ]; then \
	  echo "selftest: FAIL, not caught or not run: $$(tr '\n' ' ' < $(SELFTEST_OUT)/broken)"; exit 1; fi
	@echo "selftest: PASS, every script fails on its broken input"
