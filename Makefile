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

# Each step stops the run on its first failure, so the closing line only
# appears when every step has passed
CI_STEPS = function-lane function-top lane-place lane-floorplan-check early-lane early-top four-state

ci: tech
	@for step in $(CI_STEPS); do \
	  echo "=== ci: $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; exit 1; }; \
	done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

.PHONY: four-state
four-state:
	bash checks/four_state.sh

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
	  openroad -no_init -no_splash -exit flow/scripts/placement_boxes.tcl
	klayout -zz -r flow/scripts/placement_image.py -rd boxes=$(IMAGE_DIR)/dedup_top_placed.boxes \
	  -rd image=runs/images/dedup_top_placed.png -rd width=400
