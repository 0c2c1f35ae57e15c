# ==========================================================================
# Makefile   Frostfish-DEDUP build targets
# ==========================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4

.PHONY: tech lane-synth lane-floorplan lane-place lane-check lane-cts lane-route \
        lane-gds lane-final lane-clean

# ==========================================================================
# Technology set-up
# ==========================================================================

TECH_MK := build/tech/tech.mk

tech: $(TECH_MK)

$(TECH_MK): flow/tech/make_tech.py
	python3 flow/tech/make_tech.py --platform $(FLOW_HOME)/platforms/asap7 --out build/tech

-include $(TECH_MK)

# ==========================================================================
# Lane partition
# ==========================================================================

# The platform overwrites DONT_USE_CELLS, so it must come from the command line
LANE_WORK    = $(CURDIR)/build/flow/dedup_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/dedup_lane/base
LANE_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/dedup_lane/config.mk \
               WORK_HOME=$(LANE_WORK) \
               NUM_CORES=$(NUM_CORES) \
               DONT_USE_CELLS='$(TECH_DONT_USE)'

lane-synth: $(TECH_MK)
	$(LANE_ORFS) synth

lane-floorplan: $(TECH_MK)
	$(LANE_ORFS) floorplan

lane-place: $(TECH_MK)
	$(LANE_ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory lane-check
	$(MAKE) --no-print-directory lane-floorplan-check

lane-check: $(TECH_MK)
	LIBERTY_TCL=$(TECH_LIBERTY_TCL) \
	DATABASE=$(LANE_RESULTS)/3_3_place_gp.odb \
	SDC=constraints/dedup_lane_flow.sdc \
	REPORT=$(LANE_WORK)/reports/check_placed.rpt \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit checks/check_placed.tcl

# Settings come from the flow's print targets, as the stage scripts see them
.PHONY: lane-floorplan-check
lane-floorplan-check: $(TECH_MK)
	mkdir -p $(LANE_WORK)/reports
	$(LANE_ORFS) print-SCAN_CHAINS print-SCAN_SYNC_FIRST_STAGE \
	  print-MACRO_ROWS_HALO_X print-MACRO_ROWS_HALO_Y \
	  print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-TECH_LANE_SUPPLY_LAYER \
	  print-DIE_AREA print-CORE_AREA > $(LANE_WORK)/reports/floorplan_lane.settings
	DATABASE=$(LANE_RESULTS)/3_3_place_gp.odb \
	SETTINGS=$(LANE_WORK)/reports/floorplan_lane.settings \
	REPORT=$(LANE_WORK)/reports/floorplan_lane.rpt \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit checks/floorplan_lane.tcl

lane-cts: $(TECH_MK)
	$(LANE_ORFS) cts

# Detailed routing takes 8 threads, every other step 4
ROUTE_CORES = 8
LANE_ROUTE  = $(subst NUM_CORES=$(NUM_CORES),NUM_CORES=$(ROUTE_CORES),$(LANE_ORFS))

lane-route: $(TECH_MK)
	$(LANE_ORFS) grt
	$(LANE_ROUTE) $(LANE_RESULTS)/5_2_route.odb
	$(LANE_ORFS) route

lane-gds: $(TECH_MK)
	$(LANE_ORFS) gds

lane-final: $(TECH_MK)
	$(LANE_ORFS) finish

# ==========================================================================
# Lane ECO on the routed database
# ==========================================================================

# The last clock-slew, port-skew, slew and hold misses are mended on the
# routed lane in three rounds. Each starts from the routed database before
# it and its own extraction, made with the sign-off rules in a session of
# its own. Only new cells are placed and only their
# nets are routed again. Each round is an ORFS variant (eco, eco2, eco3),
# finished by the stock report and GDS steps.
LANE_ECO_CORES    = 6
LANE_ECO_RESULTS  = $(LANE_WORK)/results/asap7/dedup_lane/eco
LANE_ECO_REPORTS  = $(LANE_WORK)/reports/asap7/dedup_lane/eco
LANE_ECO2_RESULTS = $(LANE_WORK)/results/asap7/dedup_lane/eco2
LANE_ECO_SPEF     = $(LANE_ECO_RESULTS)/base_extracted.spef
LANE_ECO_ORFS     = $(subst NUM_CORES=$(NUM_CORES),NUM_CORES=$(LANE_ECO_CORES),$(LANE_ORFS))
LANE_ECO_ENV      = LIBERTY_TCL=$(TECH_LIBERTY_TCL) \
                    ECO_DB=$(LANE_RESULTS)/6_final.odb \
                    ECO_SPEF=$(LANE_ECO_SPEF) \
                    ECO_SDC=constraints/dedup_lane_flow.sdc \
                    LAYER_RC=flow/tech/layer_rc.tcl \
                    SINKS=$(LANE_ECO_REPORTS)/clock_slew_sinks.txt
LANE_ECO_ROUTE    = HOLD_CELLS='$(TECH_HOLD_CELLS)' FILL_CELLS='$(TECH_FILL_CELLS)' \
                    ROUTE_THREADS=$(LANE_ECO_CORES) \
                    MIN_ROUTING_LAYER=$(TECH_LANE_MIN_LAYER) MAX_ROUTING_LAYER=$(TECH_LANE_MAX_LAYER) \
                    MIN_CLK_ROUTING_LAYER=$(TECH_LANE_MIN_CLOCK_LAYER)

# Marker route after an ECO round's route: passes of eco_markers.tcl, each
# in a session of its own, until one ends clean; the step fails after the
# third. Arguments: input database, output database, report root of the
# route before, reports folder, route settings, threads.
define eco_markers
	for pass in 1 2 3; do \
	  if [ $$pass = 1 ]; then db=$(1); before=$(3); else db=$(2); before=$(4)/markers$$((pass - 1)); fi; \
	  ECO_DB=$$db ECO_OUT=$(2) ECO_MARKERS=$${before}_drc.rpt ECO_STOPPED=$${before}_stopped.txt \
	  REPORT=$(4)/markers$$pass.rpt ECO_LOG=$(4)/markers$$pass.log $(5) \
	  openroad -no_init -no_splash -threads $(6) -exit flow/scripts/eco_markers.tcl \
	    > $(4)/markers$$pass.log 2>&1 || { tail -20 $(4)/markers$$pass.log; exit 1; }; \
	  if tail -1 $(4)/markers$$pass.rpt | grep -qx "Result: clean"; then break; fi; \
	  if [ $$pass = 3 ]; then echo "eco_markers: $(2) is not clean after 3 passes"; tail -3 $(4)/markers$$pass.rpt; exit 1; fi; \
	done
endef

# Later rounds: extraction of the round before in a session of its own,
# then the round's script, then the stock report and GDS steps.
# Arguments: input variant, output variant, script.
define lane_eco_round
	mkdir -p $(LANE_WORK)/results/asap7/dedup_lane/$(2) $(LANE_WORK)/reports/asap7/dedup_lane/$(2)
	ECO_DB=$(LANE_WORK)/results/asap7/dedup_lane/$(1)/6_final.odb \
	ECO_SPEF=$(LANE_WORK)/results/asap7/dedup_lane/$(2)/eco_extracted.spef \
	EXTRACTION_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	openroad -no_init -no_splash -threads $(LANE_ECO_CORES) -exit flow/scripts/eco_lane_extract.tcl \
	  > $(LANE_WORK)/reports/asap7/dedup_lane/$(2)/eco_extract.log 2>&1 \
	  || { tail -20 $(LANE_WORK)/reports/asap7/dedup_lane/$(2)/eco_extract.log; exit 1; }
	LIBERTY_TCL=$(TECH_LIBERTY_TCL) ECO_DB=$(LANE_WORK)/results/asap7/dedup_lane/$(1)/6_final.odb \
	ECO_SPEF=$(LANE_WORK)/results/asap7/dedup_lane/$(2)/eco_extracted.spef ECO_SDC=constraints/dedup_lane_flow.sdc \
	LAYER_RC=flow/tech/layer_rc.tcl ECO_OUT=$(LANE_WORK)/results/asap7/dedup_lane/$(2)/6_1_fill.odb \
	REPORT=$(LANE_WORK)/reports/asap7/dedup_lane/$(2)/eco.rpt ECO_LOG=$(LANE_WORK)/reports/asap7/dedup_lane/$(2)/eco.log \
	HOLD_MARGIN=15 CLOCK_SLEW_TARGET=58 SLEW_TARGET=300 PORT_SKEW_TARGET=45 $(LANE_ECO_ROUTE) \
	openroad -no_init -no_splash -threads $(LANE_ECO_CORES) -exit flow/scripts/$(3) \
	  > $(LANE_WORK)/reports/asap7/dedup_lane/$(2)/eco.log 2>&1 \
	  || { tail -20 $(LANE_WORK)/reports/asap7/dedup_lane/$(2)/eco.log; exit 1; }
	$(call eco_markers,$(LANE_WORK)/results/asap7/dedup_lane/$(2)/6_1_fill.odb,$(LANE_WORK)/results/asap7/dedup_lane/$(2)/6_1_fill.odb,$(LANE_WORK)/reports/asap7/dedup_lane/$(2)/eco,$(LANE_WORK)/reports/asap7/dedup_lane/$(2),$(LANE_ECO_ROUTE),$(LANE_ECO_CORES))
	cp $(LANE_RESULTS)/5_route.sdc $(LANE_WORK)/results/asap7/dedup_lane/$(2)/5_route.sdc
	cp $(LANE_RESULTS)/5_route.sdc $(LANE_WORK)/results/asap7/dedup_lane/$(2)/6_1_fill.sdc
	$(LANE_ECO_ORFS) FLOW_VARIANT=$(2) do-6_final.sdc do-6_report do-gds
endef

.PHONY: lane-eco
lane-eco: $(LANE_ECO2_RESULTS)/6_final.odb
	$(call lane_eco_round,eco2,eco3,eco_lane_round3.tcl)

$(LANE_ECO2_RESULTS)/6_final.odb: $(LANE_ECO_RESULTS)/6_final.odb flow/scripts/eco_lane_extract.tcl \
                                  flow/scripts/eco_lane_round2.tcl flow/scripts/eco_clock_split.tcl \
                                  flow/scripts/eco_route.tcl flow/scripts/eco_markers.tcl
	$(call lane_eco_round,eco,eco2,eco_lane_round2.tcl)

$(LANE_ECO_RESULTS)/6_final.odb: $(TECH_MK) $(LANE_RESULTS)/6_final.odb flow/scripts/eco_lane.tcl \
                                 flow/scripts/eco_clock_slew.tcl flow/scripts/eco_lane_extract.tcl \
                                 flow/scripts/eco_clock_split.tcl flow/scripts/eco_slew.tcl flow/scripts/eco_port.tcl \
                                 flow/scripts/eco_route.tcl flow/scripts/eco_markers.tcl
	mkdir -p $(LANE_ECO_RESULTS) $(LANE_ECO_REPORTS)
	ECO_DB=$(LANE_RESULTS)/6_final.odb ECO_SPEF=$(LANE_ECO_SPEF) \
	EXTRACTION_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	openroad -no_init -no_splash -threads $(LANE_ECO_CORES) -exit flow/scripts/eco_lane_extract.tcl \
	  > $(LANE_ECO_REPORTS)/eco_extract.log 2>&1 || { tail -20 $(LANE_ECO_REPORTS)/eco_extract.log; exit 1; }
	$(LANE_ECO_ENV) SLEW_LIMIT=60 \
	openroad -no_init -no_splash -threads $(LANE_ECO_CORES) -exit flow/scripts/eco_clock_slew.tcl \
	  > $(LANE_ECO_REPORTS)/eco_clock_slew.log 2>&1
	$(LANE_ECO_ENV) ECO_OUT=$(LANE_ECO_RESULTS)/6_1_fill.odb REPORT=$(LANE_ECO_REPORTS)/eco.rpt \
	ECO_LOG=$(LANE_ECO_REPORTS)/eco.log HOLD_MARGIN=12 SLEW_TARGET=300 PORT_SKEW_TARGET=45 $(LANE_ECO_ROUTE) \
	openroad -no_init -no_splash -threads $(LANE_ECO_CORES) -exit flow/scripts/eco_lane.tcl \
	  > $(LANE_ECO_REPORTS)/eco.log 2>&1 || { tail -20 $(LANE_ECO_REPORTS)/eco.log; exit 1; }
	$(call eco_markers,$(LANE_ECO_RESULTS)/6_1_fill.odb,$(LANE_ECO_RESULTS)/6_1_fill.odb,$(LANE_ECO_REPORTS)/eco,$(LANE_ECO_REPORTS),$(LANE_ECO_ROUTE),$(LANE_ECO_CORES))
	cp $(LANE_RESULTS)/5_route.sdc $(LANE_ECO_RESULTS)/5_route.sdc
	cp $(LANE_RESULTS)/5_route.sdc $(LANE_ECO_RESULTS)/6_1_fill.sdc
	$(LANE_ECO_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

lane-clean:
	rm -rf $(LANE_WORK)

# ==========================================================================
# Top level
# ==========================================================================

include flow/dedup_top/top.mk

# ==========================================================================
# Project checks of the final databases
# ==========================================================================

include checks/scan/scan.mk
include checks/targets/targets.mk
include checks/flat/flat.mk
include checks/boundary/boundary.mk
include checks/freeze/freeze.mk
include checks/latency/latency.mk
include flow/handoff.mk

# ==========================================================================
# Protocol models
# ==========================================================================

.PHONY: model
model:
	$(MAKE) --no-print-directory -C model/murphi model

# ==========================================================================
# Sign-off checks of CI
# ==========================================================================

SIGNOFF_CORES := 8
SIGNOFF_OUT   := build/signoff

.PHONY: ci function-lane function-top early-lane early-top

function-lane:
	signoff run signoff/dedup_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_function_lane

function-top:
	signoff run signoff/dedup_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_function_top

early-lane: lane-place
	signoff run signoff/dedup_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_early_lane

early-top: top-views top-synth
	signoff run signoff/dedup_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_early_top

# Two streams run side by side, the function checks at -j $(SIGNOFF_CORES)
# beside the lane flow at $(NUM_CORES) threads with its early sign-off at
# -j $(CI_FLOW_SIGNOFF_CORES). Each stream stops on its first failure and
# writes build/logs/ci_<stream>.log, which is printed once both have ended.
CI_FUNCTION_STEPS     = function-lane function-top freeze-check four-state
CI_FLOW_STEPS         = lane-place lane-floorplan-check early-lane early-top
CI_FLOW_SIGNOFF_CORES = 4

# Arguments: stream name, steps, make variables of the stream
define ci_stream
( log=build/logs/ci_$(1).log; : > $$log; \
  for step in $(2); do \
    echo "=== ci $(1): $$step $$(date -u +%H:%M:%S)" >> $$log; \
    $(MAKE) --no-print-directory $(3) $$step >> $$log 2>&1 || { echo "ci: $$step failed" >> $$log; exit 1; }; \
  done; \
  echo "=== ci $(1): done $$(date -u +%H:%M:%S)" >> $$log )
endef

ci: tech
	@mkdir -p build/logs
	@$(call ci_stream,function,$(CI_FUNCTION_STEPS)) & function=$$!; \
	$(call ci_stream,flow,$(CI_FLOW_STEPS),SIGNOFF_CORES=$(CI_FLOW_SIGNOFF_CORES)); flow=$$?; \
	wait $$function; function=$$?; \
	cat build/logs/ci_function.log build/logs/ci_flow.log; \
	failed=$$(grep -h "^ci: .* failed" build/logs/ci_function.log build/logs/ci_flow.log | sed 's/^ci: //; s/ failed$$//' | tr '\n' ' '); \
	if [ $$function -ne 0 ] || [ $$flow -ne 0 ]; then echo "ci: failed: $$failed"; exit 1; fi; \
	echo "ci: $(words $(CI_FUNCTION_STEPS) $(CI_FLOW_STEPS)) passed, 0 failed"

.PHONY: four-state
four-state:
	bash checks/four_state.sh

# ==========================================================================
# Full build and sign-off
# ==========================================================================

# Every level from a clean checkout to GDS, then sign-off and the project's
# own checks of the final databases, in four stages:
#   1. the lane's build to its routed base;
#   2. the lane's ECO rounds, with the top's build to its clock tree beside
#      them on views of the lane's routed base (the ECO rounds keep the
#      lane's pins and outline) and the checks that need no database;
#   3. the lane views written again from the lane's last ECO round (the step
#      fails if the lane's LEF changed), then the top's global route, detailed route and ECO rounds on them, the lane's
#      boundary views and the hand-off views, with the lane's sign-off (at
#      -j 4) and checks beside;
#   4. the top's sign-off, then flat timing and the boundary check, which
#      read sign-off's netlist and SPEF, with the top's other checks beside.
# The top's global-route step balances the lanes' clock pins again on the
# insertion delay of the views that it reads, and its ECO rounds, sign-off
# and every check read the views of the lane's last round. Each stream
# writes build/logs/signoff_<stream>.log. A build step that fails stops its
# stream, a failed check is counted, and the run fails if any step did.
# Thread counts are pinned: the flows 4, the lane's ECO rounds 6, the top's
# detailed route and ECO rounds 12, the side streams 4.
SIGNOFF_LANE_BUILD  = lane-synth lane-floorplan lane-place lane-cts lane-route lane-final
SIGNOFF_LANE_ECO    = lane-eco
SIGNOFF_TOP_EARLY   = top-views top-synth top-floorplan top-place top-detail top-cts
SIGNOFF_TOP_BUILD   = top-views-again top-route top-final top-eco lane-boundary-views handoff
SIGNOFF_LANE_CHECKS = signoff-lane targets-lane scan-lane
SIGNOFF_FREE_CHECKS = targets-selftest scan-selftest flat-selftest four-state latency latency-selftest \
                      handoff-selftest
SIGNOFF_TOP_CHECKS  = targets-top scan-top scan-func-inputs scan-func-inputs-selftest handoff-check \
                      boundary-selftest
SIGNOFF_TOP_SIGNOFF = signoff-top flat-timing boundary-check
SIGNOFF_BUILD       = $(SIGNOFF_LANE_BUILD) $(SIGNOFF_LANE_ECO) $(SIGNOFF_TOP_EARLY) $(SIGNOFF_TOP_BUILD)
SIGNOFF_CHECKS      = $(SIGNOFF_LANE_CHECKS) $(SIGNOFF_TOP_SIGNOFF) $(SIGNOFF_FREE_CHECKS) $(SIGNOFF_TOP_CHECKS)

# Runs the make steps of one stream in order, logging to its file.
# Arguments: stream name, steps, 1 to stop at the first failure, make
# variables of the stream.
define signoff_stream
( log=build/logs/signoff_$(1).log; : > $$log; failed=""; \
  for step in $(2); do \
    echo "=== signoff $(1): $$step $$(date -u +%H:%M:%S)" | tee -a $$log; \
    if ! $(MAKE) --no-print-directory $(4) $$step >> $$log 2>&1; then \
      failed="$$failed $$step"; echo "signoff $(1): $$step failed" | tee -a $$log; \
      if [ "$(3)" = 1 ]; then break; fi; \
    fi; \
  done; \
  echo "=== signoff $(1): done $$(date -u +%H:%M:%S)" >> $$log; \
  [ -z "$$failed" ] || { echo "$$failed" > build/logs/signoff_$(1).failed; exit 1; } )
endef

.PHONY: signoff signoff-lane signoff-top
signoff: tech
	@mkdir -p build/logs && rm -f build/logs/signoff_*.failed
	@$(call signoff_stream,lane_build,$(SIGNOFF_LANE_BUILD),1) || { echo "signoff: the lane's build failed"; exit 1; }
	@$(call signoff_stream,lane_eco,$(SIGNOFF_LANE_ECO),1) & eco=$$!; \
	$(call signoff_stream,free_checks,$(SIGNOFF_FREE_CHECKS),0) & free=$$!; \
	$(call signoff_stream,top_early,$(SIGNOFF_TOP_EARLY),1,TOP_LANE_DB=$(LANE_RESULTS)/6_final.odb); top=$$?; \
	wait $$eco; eco=$$?; wait $$free; \
	[ $$eco -eq 0 ] || { echo "signoff: the lane's ECO failed"; exit 1; }; \
	[ $$top -eq 0 ] || { echo "signoff: the top's build failed"; exit 1; }
	@$(call signoff_stream,lane_checks,$(SIGNOFF_LANE_CHECKS),0,SIGNOFF_CORES=4) & side=$$!; \
	$(call signoff_stream,top_build,$(SIGNOFF_TOP_BUILD),1,TOP_LANE_DB=$(LANE_WORK)/results/asap7/dedup_lane/eco3/6_final.odb); top=$$?; \
	wait $$side; \
	[ $$top -eq 0 ] || { echo "signoff: the top's build failed"; exit 1; }
	@$(call signoff_stream,top_checks,$(SIGNOFF_TOP_CHECKS),0) & checks=$$!; \
	$(call signoff_stream,top_signoff,$(SIGNOFF_TOP_SIGNOFF),0); wait $$checks; \
	failed=$$(cat build/logs/signoff_*.failed 2>/dev/null | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi
	@echo "signoff: every step passed"

signoff-lane:
	signoff run signoff/dedup_lane.toml -j $(SIGNOFF_CORES)

signoff-top:
	signoff run signoff/dedup_top.toml -D top_variant=$(TOP_FINAL_VARIANT) -j $(SIGNOFF_CORES)

# ==========================================================================
# Layout pictures for runs/
# ==========================================================================

.PHONY: images
IMAGE_DIR = build/images

images:
	mkdir -p $(IMAGE_DIR) runs/images
	DATABASE=$(LANE_RESULTS)/3_place.odb BOXES=$(IMAGE_DIR)/dedup_lane_placed.boxes \
	  openroad -no_init -no_splash -exit flow/scripts/placement_boxes.tcl
	klayout -zz -r flow/scripts/placement_image.py -rd boxes=$(IMAGE_DIR)/dedup_lane_placed.boxes \
	  -rd image=runs/images/dedup_lane_placed.png -rd width=300
	DATABASE=$(TOP_RESULTS)/3_place.odb BOXES=$(IMAGE_DIR)/dedup_top_placed.boxes \
	  flock /tmp/frostfish_topdb.lock openroad -no_init -no_splash -exit flow/scripts/placement_boxes.tcl
	klayout -zz -r flow/scripts/placement_image.py -rd boxes=$(IMAGE_DIR)/dedup_top_placed.boxes \
	  -rd image=runs/images/dedup_top_placed.png -rd width=500
	klayout -zz -r flow/scripts/layout_image_routed.py -rd gds=$(LANE_WORK)/results/asap7/dedup_lane/eco3/6_final.gds \
	  -rd image=runs/images/dedup_lane_routed.png -rd width=600 -rd height=1200
	klayout -zz -r flow/scripts/layout_image_routed.py -rd gds=$(TOP_FINAL_RESULTS)/6_final.gds \
	  -rd image=runs/images/dedup_top_routed.png -rd width=600 -rd height=842
