# ==========================================================================
# top.mk   dedup_top targets, included by the root Makefile
# ==========================================================================

.PHONY: top-views top-synth top-floorplan top-place top-detail top-check top-clean

# ==========================================================================
# Lane views
# ==========================================================================

# The views come from the lane's final ECO round, or else from the most
# advanced stage of its base run. Each corner is written in a session of its
# own, the abstract in the slow one.
TOP_LANE_RESULTS = $(CURDIR)/build/flow/dedup_lane/results/asap7/dedup_lane/base
TOP_LANE_ECO     = $(CURDIR)/build/flow/dedup_lane/results/asap7/dedup_lane/eco3/6_final.odb
TOP_LANE_STAGES  = 6_final 5_route 4_cts 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp 2_floorplan
TOP_LANE_DB     ?= $(firstword $(wildcard $(TOP_LANE_ECO) $(foreach stage,$(TOP_LANE_STAGES),$(TOP_LANE_RESULTS)/$(stage).odb)))
TOP_VIEWS        = build/views/dedup_lane

TOP_VIEW_LIBS_slow    = $(TECH_SLOW_LIBS) $(TECH_SRAM_256X128_LIB)
TOP_VIEW_LIBS_fast    = $(TECH_FAST_LIBS) $(TECH_SRAM_256X128_LIB)
TOP_VIEW_LIBS_typical = $(TECH_TYPICAL_LIBS) $(TECH_SRAM_256X128_LIB)

top-views: top-view-slow top-view-fast top-view-typical

top-view-%: $(TECH_MK)
	@test -n "$(TOP_LANE_DB)" || { echo "top-views: no lane database in $(TOP_LANE_RESULTS)"; exit 1; }
	@mkdir -p $(TOP_VIEWS)
	@echo "lane view $* from $(notdir $(TOP_LANE_DB))"
	@VIEW_CORNER=$* \
	VIEW_LIBS='$(TOP_VIEW_LIBS_$*)' \
	VIEW_DIR=$(TOP_VIEWS) \
	VIEW_LEF=$(if $(filter slow,$*),1) \
	LANE_DB=$(TOP_LANE_DB) \
	LANE_SDC=constraints/dedup_lane_flow.sdc \
	LAYER_RC=flow/tech/layer_rc.tcl \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/lane_views.tcl \
	  > $(TOP_VIEWS)/dedup_lane_$*.log 2>&1 || { tail -20 $(TOP_VIEWS)/dedup_lane_$*.log; exit 1; }
	@cat $(TOP_VIEWS)/dedup_lane_$*.source

# make signoff places the top on views of the lane's routed base while the
# lane's ECO rounds run, then writes the views again from the last round
# before the top's global route. The step fails if the lane's LEF, on which
# the top was placed, changed in the ECO.
.PHONY: top-views-again
top-views-again: $(TECH_MK)
	@test -f $(TOP_VIEWS)/dedup_lane.lef || { echo "top-views-again: no $(TOP_VIEWS)/dedup_lane.lef to compare with"; exit 1; }
	cp $(TOP_VIEWS)/dedup_lane.lef $(TOP_VIEWS)/dedup_lane_placed.lef
	$(MAKE) --no-print-directory top-views
	@cmp -s $(TOP_VIEWS)/dedup_lane_placed.lef $(TOP_VIEWS)/dedup_lane.lef || \
	  { echo "top-views-again: the LEF of $(notdir $(TOP_LANE_DB)) differs from the one that the top was placed on ($(TOP_VIEWS)/dedup_lane_placed.lef)"; exit 1; }
	@echo "top-views-again: the LEF of $(notdir $(TOP_LANE_DB)) equals the one that the top was placed on"

# ==========================================================================
# Top flow
# ==========================================================================

TOP_WORK    = $(CURDIR)/build/flow/dedup_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/dedup_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/dedup_top/base
TOP_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/dedup_top/config.mk \
              WORK_HOME=$(TOP_WORK) \
              NUM_CORES=$(NUM_CORES) \
              DONT_USE_CELLS='$(TECH_DONT_USE)'

top-synth: $(TECH_MK)
	@test -f $(TOP_VIEWS)/dedup_lane_slow.lib || { echo "top-synth: no lane views, run make top-views first"; exit 1; }
	$(TOP_ORFS) synth
	DATABASE=$(TOP_RESULTS)/1_synth.odb REPORT=$(TOP_REPORTS)/synth_cells_top.rpt \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/cells_top.tcl

top-floorplan: $(TECH_MK)
	$(TOP_ORFS) floorplan

top-place: $(TECH_MK)
	$(TOP_ORFS) 3_3_place_gp
	$(call top_check,$(TOP_RESULTS)/3_3_place_gp.odb)

top-detail: $(TECH_MK)
	$(TOP_ORFS) place
	$(call top_check,$(TOP_RESULTS)/3_place.odb)

# ==========================================================================
# Floorplan rules
# ==========================================================================

top_check = DATABASE=$(1) REPORT=$(TOP_REPORTS)/floorplan_top.rpt \
            openroad -no_init -no_splash -threads $(NUM_CORES) -exit checks/floorplan_top.tcl

TOP_CHECK_DB ?= $(TOP_RESULTS)/3_3_place_gp.odb

top-check:
	$(call top_check,$(TOP_CHECK_DB))

top-clean:
	rm -rf $(TOP_WORK)

# ==========================================================================
# Clock tree, routing and final
# ==========================================================================

# The top's detailed route and ECO rounds run alone, after the lane's
# checks have ended, so they take 12 threads
TOP_ROUTE_CORES = 12
TOP_ROUTE = $(subst NUM_CORES=$(NUM_CORES),NUM_CORES=$(TOP_ROUTE_CORES),$(TOP_ORFS))

.PHONY: top-cts top-route top-final

top-cts: $(TECH_MK)
	$(TOP_ORFS) cts

# From the clock tree on, each step runs alone on the database of the step
# before it. The flow's own targets go back to synthesis whenever the flow
# SDC or a lane view is newer than the netlist, and neither changes what
# synthesis makes of the top.
top-cts-again: $(TECH_MK)
	$(TOP_ORFS) do-cts

top-route: $(TECH_MK)
	$(TOP_ORFS) do-5_1_grt
	$(TOP_ROUTE) do-5_2_route
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

top-final: $(TECH_MK)
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds

# ==========================================================================
# ECO on the routed top
# ==========================================================================

# The last clock-slew, slew, setup and hold misses are mended on the routed
# top by flow/scripts/eco_top.tcl (variant eco), which places only new and
# resized cells and routes only their nets; the marker route
# (eco_markers.tcl) then routes the nets that it left with markers or
# without wires. It starts from the routed
# database, so it does not wait for the base's own final report and GDS
# (top-final), which only the RC correlation check reads.
TOP_ECO_CORES   = $(TOP_ROUTE_CORES)
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/dedup_top/eco
TOP_ECO2_RESULTS = $(TOP_WORK)/results/asap7/dedup_top/eco2
TOP_ECO2_REPORTS = $(TOP_WORK)/reports/asap7/dedup_top/eco2
TOP_ECO3_RESULTS = $(TOP_WORK)/results/asap7/dedup_top/eco3
TOP_ECO4_RESULTS = $(TOP_WORK)/results/asap7/dedup_top/eco4
TOP_ECO5_RESULTS = $(TOP_WORK)/results/asap7/dedup_top/eco5
TOP_ECO6_RESULTS = $(TOP_WORK)/results/asap7/dedup_top/eco6
TOP_ECO7_RESULTS = $(TOP_WORK)/results/asap7/dedup_top/eco7
TOP_ECO7R_RESULTS = $(TOP_WORK)/results/asap7/dedup_top/eco7r
# The final database of the top, which sign-off and every check read: the
# ECO round named by TOP_FINAL_VARIANT. make top-eco builds the rounds up
# to it.
TOP_FINAL_VARIANT ?= eco7r
TOP_FINAL_RESULTS  = $(TOP_WORK)/results/asap7/dedup_top/$(TOP_FINAL_VARIANT)
TOP_ECO_ORFS    = $(subst NUM_CORES=$(NUM_CORES),NUM_CORES=$(TOP_ECO_CORES),$(TOP_ORFS))

# One round: extraction of its input in a session of its own, the round's
# script, then the stock report and GDS steps of its variant.
# Arguments: input database, output variant, script.
define top_eco_round
	mkdir -p $(TOP_WORK)/results/asap7/dedup_top/$(2) $(TOP_WORK)/reports/asap7/dedup_top/$(2)
	ECO_DB=$(1) ECO_SPEF=$(TOP_WORK)/results/asap7/dedup_top/$(2)/eco_extracted.spef \
	EXTRACTION_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	openroad -no_init -no_splash -threads $(TOP_ECO_CORES) -exit flow/scripts/eco_lane_extract.tcl \
	  > $(TOP_WORK)/reports/asap7/dedup_top/$(2)/eco_extract.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/reports/asap7/dedup_top/$(2)/eco_extract.log; exit 1; }
	LIBERTY_TCL=$(TECH_LIBERTY_TCL) LANE_VIEWS=$(TOP_VIEWS) \
	ECO_DB=$(1) ECO_SPEF=$(TOP_WORK)/results/asap7/dedup_top/$(2)/eco_extracted.spef \
	ECO_SDC=constraints/dedup_top_flow.sdc LAYER_RC=flow/tech/layer_rc.tcl \
	ECO_OUT=$(TOP_WORK)/results/asap7/dedup_top/$(2)/6_1_fill.odb \
	REPORT=$(TOP_WORK)/reports/asap7/dedup_top/$(2)/eco.rpt ECO_LOG=$(TOP_WORK)/reports/asap7/dedup_top/$(2)/eco.log \
	HOLD_CELLS='$(TECH_HOLD_CELLS)' FILL_CELLS='$(TECH_FILL_CELLS)' \
	HOLD_MARGIN=12 SETUP_MARGIN=10 SLEW_TARGET=300 CLOCK_SLEW_TARGET=52 PORT_SKEW_TARGET=45 \
	CLOCK_BUFFER=$(firstword $(TECH_CTS_BUFFERS)) ROUTE_THREADS=$(TOP_ECO_CORES) \
	MIN_ROUTING_LAYER=$(TECH_TOP_MIN_LAYER) MAX_ROUTING_LAYER=$(TECH_TOP_MAX_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(TECH_TOP_MIN_CLOCK_LAYER) \
	openroad -no_init -no_splash -threads $(TOP_ECO_CORES) -exit flow/scripts/$(3) \
	  > $(TOP_WORK)/reports/asap7/dedup_top/$(2)/eco.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/reports/asap7/dedup_top/$(2)/eco.log; exit 1; }
	$(call eco_markers,$(TOP_WORK)/results/asap7/dedup_top/$(2)/6_1_fill.odb,$(TOP_WORK)/results/asap7/dedup_top/$(2)/6_1_fill.odb,$(TOP_WORK)/reports/asap7/dedup_top/$(2)/eco,$(TOP_WORK)/reports/asap7/dedup_top/$(2),FILL_CELLS='$(TECH_FILL_CELLS)' ROUTE_THREADS=$(TOP_ECO_CORES) MIN_ROUTING_LAYER=$(TECH_TOP_MIN_LAYER) MAX_ROUTING_LAYER=$(TECH_TOP_MAX_LAYER) MIN_CLK_ROUTING_LAYER=$(TECH_TOP_MIN_CLOCK_LAYER),$(TOP_ECO_CORES))
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_WORK)/results/asap7/dedup_top/$(2)/5_route.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_WORK)/results/asap7/dedup_top/$(2)/6_1_fill.sdc
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(2) do-6_final.sdc do-6_report do-gds
endef

.PHONY: top-eco top-eco-trial
top-eco: $(TOP_FINAL_RESULTS)/6_final.odb

# The fifth round, a trial that the final database does not take
# (runs/top_eco_05.rst)
top-eco-trial: $(TOP_ECO5_RESULTS)/6_final.odb

$(TOP_ECO_RESULTS)/6_final.odb: | $(TECH_MK)
	$(call top_eco_round,$(TOP_RESULTS)/5_route.odb,eco,eco_top.tcl)

# ==========================================================================
# Second ECO round
# ==========================================================================

# The second round (variant eco2) works on the extraction of the first
# round's routed result. It takes hold buffers off setup paths, balances
# the lanes' clock pins on their boundary registers' latency, measured on
# the lane's final database, sizes up the clock splits of late port registers,
# mends slew and repairs setup, then hold off the critical nets. Every net
# that it changes is made again inside the incremental global route, so one
# detailed route serves.
# One round on the extraction of the round before; its route ends with the
# marker route, as the first round's does.
# Arguments: input variant, output variant, setup guard of the hold repair,
# round script, setup margin in ps, port skew target in ps.
define top_eco_extracted_round
	mkdir -p $(TOP_WORK)/results/asap7/dedup_top/$(2) $(TOP_WORK)/reports/asap7/dedup_top/$(2)
	ECO_DB=$(TOP_WORK)/results/asap7/dedup_top/$(1)/6_final.odb ECO_SPEF=$(TOP_WORK)/results/asap7/dedup_top/$(2)/eco_extracted.spef \
	EXTRACTION_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	openroad -no_init -no_splash -threads $(TOP_ECO_CORES) -exit flow/scripts/eco_lane_extract.tcl \
	  > $(TOP_WORK)/reports/asap7/dedup_top/$(2)/eco_extract.log 2>&1 || { tail -20 $(TOP_WORK)/reports/asap7/dedup_top/$(2)/eco_extract.log; exit 1; }
	LIBERTY_TCL=$(TECH_LIBERTY_TCL) LANE_DB=$(TOP_LANE_ECO) LANE_SPEF=$(dir $(TOP_LANE_ECO))6_final.spef \
	LANE_SDC=constraints/dedup_lane_flow.sdc REPORT=$(TOP_WORK)/reports/asap7/dedup_top/$(2)/lane_boundary.txt \
	openroad -no_init -no_splash -threads $(TOP_ECO_CORES) -exit flow/scripts/lane_boundary_latency.tcl \
	  > $(TOP_WORK)/reports/asap7/dedup_top/$(2)/lane_boundary.log 2>&1 || { tail -20 $(TOP_WORK)/reports/asap7/dedup_top/$(2)/lane_boundary.log; exit 1; }
	LIBERTY_TCL=$(TECH_LIBERTY_TCL) LANE_VIEWS=$(TOP_VIEWS) LANE_BOUNDARY=$(TOP_WORK)/reports/asap7/dedup_top/$(2)/lane_boundary.txt \
	ECO_DB=$(TOP_WORK)/results/asap7/dedup_top/$(1)/6_final.odb ECO_SPEF=$(TOP_WORK)/results/asap7/dedup_top/$(2)/eco_extracted.spef \
	ECO_SDC=constraints/dedup_top_flow.sdc LAYER_RC=flow/tech/layer_rc.tcl \
	ECO_OUT=$(TOP_WORK)/results/asap7/dedup_top/$(2)/6_1_fill.odb REPORT=$(TOP_WORK)/reports/asap7/dedup_top/$(2)/eco.rpt ECO_LOG=$(TOP_WORK)/reports/asap7/dedup_top/$(2)/eco.log \
	ECO_MARKERS=$(TOP_WORK)/reports/asap7/dedup_top/$(1)/eco_drc.rpt \
	HOLD_CELLS='$(TECH_HOLD_CELLS)' FILL_CELLS='$(TECH_FILL_CELLS)' DONT_USE='$(TECH_DONT_USE)' \
	HOLD_MARGIN=12 SETUP_MARGIN=$(5) SETUP_GUARD=$(3) SLEW_TARGET=300 PORT_SKEW_TARGET=$(6) \
	DELAY_BUFFER=$(firstword $(TECH_CTS_BUFFERS)) CLOCK_REPEATER=$(lastword $(TECH_CTS_BUFFERS)) \
	ROUTE_THREADS=$(TOP_ECO_CORES) \
	MIN_ROUTING_LAYER=$(TECH_TOP_MIN_LAYER) MAX_ROUTING_LAYER=$(TECH_TOP_MAX_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(TECH_TOP_MIN_CLOCK_LAYER) \
	openroad -no_init -no_splash -threads $(TOP_ECO_CORES) -exit flow/scripts/$(4) \
	  > $(TOP_WORK)/reports/asap7/dedup_top/$(2)/eco.log 2>&1 || { tail -20 $(TOP_WORK)/reports/asap7/dedup_top/$(2)/eco.log; exit 1; }
	@test -f $(TOP_WORK)/results/asap7/dedup_top/$(2)/6_1_fill.odb || { echo "top-eco: the round wrote no database"; tail -20 $(TOP_WORK)/reports/asap7/dedup_top/$(2)/eco.log; exit 1; }
	$(call eco_markers,$(TOP_WORK)/results/asap7/dedup_top/$(2)/6_1_fill.odb,$(TOP_WORK)/results/asap7/dedup_top/$(2)/6_1_fill.odb,$(TOP_WORK)/reports/asap7/dedup_top/$(2)/eco,$(TOP_WORK)/reports/asap7/dedup_top/$(2),FILL_CELLS='$(TECH_FILL_CELLS)' ROUTE_THREADS=$(TOP_ECO_CORES) MIN_ROUTING_LAYER=$(TECH_TOP_MIN_LAYER) MAX_ROUTING_LAYER=$(TECH_TOP_MAX_LAYER) MIN_CLK_ROUTING_LAYER=$(TECH_TOP_MIN_CLOCK_LAYER),$(TOP_ECO_CORES))
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_WORK)/results/asap7/dedup_top/$(2)/5_route.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_WORK)/results/asap7/dedup_top/$(2)/6_1_fill.sdc
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(2) do-6_final.sdc do-6_report do-gds
endef

$(TOP_ECO2_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/6_final.odb
	$(call top_eco_extracted_round,eco,eco2,20,eco_top_round2.tcl,10,40)


# ==========================================================================
# Third ECO round
# ==========================================================================

# The third round (variant eco3) works on the extraction of the second. It
# puts the repeaters on long nets first, bypasses the split stage ahead of
# late port registers, moves the buffers of setup paths to their loads,
# steps hold cells on setup paths down, puts every net but the changed ones
# back on the extraction, and repairs hold with one delay cell a pin: at the
# endpoint's own pin, or at the pin of its hold path with the most setup
# slack.
$(TOP_ECO3_RESULTS)/6_final.odb: $(TOP_ECO2_RESULTS)/6_final.odb
	$(call top_eco_extracted_round,eco2,eco3,0,eco_top_round3.tcl,15,50)

# ==========================================================================
# Fourth ECO round
# ==========================================================================

# The fourth round (variant eco4) works on the extraction of the third. It
# repeats long nets and the nets into the lanes' pins, which the lanes'
# views limit, legalizing each repeater before it is judged; bypasses split
# stages ahead of late port registers; and repairs hold at the pin. It
# leaves the issue path as the third round left it.
$(TOP_ECO4_RESULTS)/6_final.odb: $(TOP_ECO3_RESULTS)/6_final.odb
	$(call top_eco_extracted_round,eco3,eco4,0,eco_top_round4.tcl,15,50)

# ==========================================================================
# Fifth ECO round
# ==========================================================================

# The fifth round (variant eco5), a trial, works on the extraction of the
# fourth. It sizes the buffers of high fanout on setup paths up to BUFx12f,
# each legalized and judged where it stays, then repairs hold at the pin.
$(TOP_ECO5_RESULTS)/6_final.odb: $(TOP_ECO4_RESULTS)/6_final.odb
	$(call top_eco_extracted_round,eco4,eco5,0,eco_top_round5.tcl,15,50)

# ==========================================================================
# Sixth ECO round
# ==========================================================================

# The sixth round (variant eco6) works on the extraction of the
# fourth. It moves the setup-path loads of hold cells ahead of them, swaps
# the cells of setup paths to SLVT in place, sizes cells up where the row
# has room beside them, puts repeaters along the channels for the nets over
# the slew target, and repairs hold at the pin.
$(TOP_ECO6_RESULTS)/6_final.odb: $(TOP_ECO4_RESULTS)/6_final.odb
	$(call top_eco_extracted_round,eco4,eco6,0,eco_top_round6.tcl,15,50)

# ==========================================================================
# Seventh ECO round
# ==========================================================================

# The seventh round (variant eco7) works on the extraction of the sixth. It
# makes the nets with router markers again, clones the driver of a net
# over the slew target for its farther loads, swaps setup-path cells and
# their capture registers to SLVT, and repairs hold at the pin.
$(TOP_ECO7_RESULTS)/6_final.odb: $(TOP_ECO6_RESULTS)/6_final.odb
	$(call top_eco_extracted_round,eco6,eco7,0,eco_top_round7.tcl,15,50)

# The seventh round's route restarted after a pin without access point and
# stalled at 249 markers; variant eco7r makes the marked nets again and
# routes them in a first detailed route of its own, then gives a net that
# shares an instance's name (the round's driver clone) a name of its own
$(TOP_ECO7R_RESULTS)/6_final.odb: $(TOP_ECO7_RESULTS)/6_final.odb
	mkdir -p $(TOP_ECO7R_RESULTS) $(TOP_WORK)/reports/asap7/dedup_top/eco7r
	$(call eco_markers,$(TOP_ECO7_RESULTS)/6_final.odb,$(TOP_ECO7R_RESULTS)/6_1_fill.odb,$(TOP_WORK)/reports/asap7/dedup_top/eco7/eco,$(TOP_WORK)/reports/asap7/dedup_top/eco7r,FILL_CELLS='$(TECH_FILL_CELLS)' ROUTE_THREADS=$(TOP_ECO_CORES) MIN_ROUTING_LAYER=$(TECH_TOP_MIN_LAYER) MAX_ROUTING_LAYER=$(TECH_TOP_MAX_LAYER) MIN_CLK_ROUTING_LAYER=$(TECH_TOP_MIN_CLOCK_LAYER),$(TOP_ECO_CORES))
	ECO_DB=$(TOP_ECO7R_RESULTS)/6_1_fill.odb ECO_OUT=$(TOP_ECO7R_RESULTS)/6_1_fill.odb \
	openroad -no_init -no_splash -threads $(TOP_ECO_CORES) -exit flow/scripts/eco_names.tcl \
	  > $(TOP_WORK)/reports/asap7/dedup_top/eco7r/names.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/reports/asap7/dedup_top/eco7r/names.log; exit 1; }
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO7R_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO7R_RESULTS)/6_1_fill.sdc
	$(TOP_ECO_ORFS) FLOW_VARIANT=eco7r do-6_final.sdc do-6_report do-gds

# ==========================================================================
# Lane boundary views
# ==========================================================================

# The lane views on which the top is built carry setup arcs taken at an
# ideal input transition. Once the top is final, the transition that it
# delivers at each lane input (the worst of the four lanes, both edges and
# both modes, on the final SPEF) is measured at each corner and the lane's
# Liberty is written again at it (lane_transitions.tcl, then lane_views.tcl).
# Top sign-off, the hand-off and the target scripts read these boundary
# views; make boundary-check measures again on sign-off's SPEF that no lane
# input sees more than its boundary transition. TOP_BOUNDARY_MARGIN: the flow's SPEF and
# sign-off's gave the same transitions within 0.1% at every lane input on
# eco7r at SS, and 5% covers a later metal-only edit of a few ps.
TOP_BOUNDARY        = build/views/dedup_lane_boundary
TOP_BOUNDARY_MARGIN = 0.05
TOP_BOUNDARY_LIBS_slow    = $(TOP_VIEW_LIBS_slow) $(TECH_SRAM_256X64_LIB) $(TOP_VIEWS)/dedup_lane_slow.lib
TOP_BOUNDARY_LIBS_typical = $(TOP_VIEW_LIBS_typical) $(TECH_SRAM_256X64_LIB) $(TOP_VIEWS)/dedup_lane_typical.lib
TOP_BOUNDARY_LIBS_fast    = $(TOP_VIEW_LIBS_fast) $(TECH_SRAM_256X64_LIB) $(TOP_VIEWS)/dedup_lane_fast.lib

.PHONY: lane-boundary-views
lane-boundary-views: lane-boundary-views-slow lane-boundary-views-fast lane-boundary-views-typical

lane-boundary-views-%: $(TECH_MK)
	@test -f $(TOP_FINAL_RESULTS)/6_final.spef || { echo "lane-boundary-views: no $(TOP_FINAL_RESULTS)/6_final.spef"; exit 1; }
	@test -n "$(TOP_LANE_DB)" || { echo "lane-boundary-views: no lane database"; exit 1; }
	@mkdir -p $(TOP_BOUNDARY)
	@CORNER=$* VIEW_LIBS='$(TOP_BOUNDARY_LIBS_$*)' \
	TOP_DB=$(TOP_FINAL_RESULTS)/6_final.odb TOP_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef \
	TOP_SDCS='constraints/dedup_top_func.sdc constraints/dedup_top_shift.sdc' MARGIN=$(TOP_BOUNDARY_MARGIN) \
	TRANSITIONS=$(TOP_BOUNDARY)/transitions_$*.sdc REPORT=$(TOP_BOUNDARY)/transitions_$*.rpt \
	flock /tmp/frostfish_topdb.lock openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/lane_transitions.tcl \
	  > $(TOP_BOUNDARY)/transitions_$*.log 2>&1 || { tail -20 $(TOP_BOUNDARY)/transitions_$*.log; exit 1; }
	@tail -1 $(TOP_BOUNDARY)/transitions_$*.log
	@VIEW_CORNER=$* \
	VIEW_LIBS='$(TOP_VIEW_LIBS_$*)' \
	VIEW_DIR=$(TOP_BOUNDARY) \
	VIEW_TRANSITIONS=$(TOP_BOUNDARY)/transitions_$*.sdc \
	LANE_DB=$(TOP_LANE_DB) \
	LANE_SDC=constraints/dedup_lane_flow.sdc \
	LAYER_RC=flow/tech/layer_rc.tcl \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/lane_views.tcl \
	  > $(TOP_BOUNDARY)/dedup_lane_$*.log 2>&1 || { tail -20 $(TOP_BOUNDARY)/dedup_lane_$*.log; exit 1; }
	@cat $(TOP_BOUNDARY)/dedup_lane_$*.source
