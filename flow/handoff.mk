# ==========================================================================
# handoff.mk   Hand-off views for chip integration
# ==========================================================================

.PHONY: handoff handoff-lane handoff-top handoff-check handoff-selftest

LANE_FINAL_VARIANT ?= eco3

HANDOFF_DIR      = build/handoff
HANDOFF_SCRATCH  = build/handoff_scratch
HANDOFF_THREADS  = 2
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_RULES    = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_CORNERS  = slow typical fast

# Every session that loads the top's database, SPEF or GDS waits for this
# lock, so that it never runs beside the top's detailed route
HANDOFF_TOP_LOCK = flock /tmp/frostfish_topdb.lock

# ==========================================================================
# Levels
# ==========================================================================

HANDOFF_LANE_FINAL = $(patsubst $(CURDIR)/%,%,$(LANE_WORK))/results/asap7/dedup_lane/$(LANE_FINAL_VARIANT)
HANDOFF_TOP_FINAL  = $(patsubst $(CURDIR)/%,%,$(TOP_WORK))/results/asap7/dedup_top/$(TOP_FINAL_VARIANT)
HANDOFF_LANE       = $(HANDOFF_DIR)/dedup_lane
HANDOFF_TOP        = $(HANDOFF_DIR)/dedup_top
HANDOFF_LANE_WORK  = $(HANDOFF_SCRATCH)/dedup_lane
HANDOFF_TOP_WORK   = $(HANDOFF_SCRATCH)/dedup_top

# Width and height from DIE_AREA
handoff_die = $(shell awk '/^export DIE_AREA/ {printf "%.3f %.3f", $$6 - $$4, $$7 - $$5}' $(1))
HANDOFF_LANE_DIE := $(call handoff_die,flow/dedup_lane/config.mk)
HANDOFF_TOP_DIE  := $(call handoff_die,flow/dedup_top/config.mk)

# The lane's Liberty by corner is that of its views (top.mk). The top adds
# the bloom SRAM and the lane's boundary views, on which it is signed off.
HANDOFF_TOP_LIBS_slow    = $(TOP_VIEW_LIBS_slow) $(TECH_SRAM_256X64_LIB) $(TOP_BOUNDARY)/dedup_lane_slow.lib
HANDOFF_TOP_LIBS_typical = $(TOP_VIEW_LIBS_typical) $(TECH_SRAM_256X64_LIB) $(TOP_BOUNDARY)/dedup_lane_typical.lib
HANDOFF_TOP_LIBS_fast    = $(TOP_VIEW_LIBS_fast) $(TECH_SRAM_256X64_LIB) $(TOP_BOUNDARY)/dedup_lane_fast.lib

# ==========================================================================
# Sessions
# ==========================================================================

# $(1) log, $(2) command. The log's tail is shown when the command fails.
define handoff_run
	@echo "handoff: $(notdir $(1:.log=))"
	@$(2) > $(1) 2>&1 || { tail -20 $(1); echo "handoff: failed, see $(1)"; exit 1; }
endef

# $(1) level, $(2) final folder, $(3) output folder, $(4) scratch, $(5) LEF
# path, $(6) lock prefix
define handoff_layout
	$(call handoff_run,$(4)/layout.log,LEVEL=$(1) FINAL_DB=$(2)/6_final.odb OUT_DIR=$(3) \
	  PIN_REPORT=$(4)/pins.rpt LEF_OUT=$(5) EXTRACTION_RULES=$(HANDOFF_RULES) \
	  $(6) $(HANDOFF_OPENROAD) flow/scripts/handoff_layout.tcl)
endef

# $(1) level, $(2) final folder, $(3) output folder, $(4) scratch, $(5) corner,
# $(6) Liberty files, $(7) Liberty out, $(8) lock prefix, $(9) input
# transitions or nothing
define handoff_corner
	$(call handoff_run,$(4)/views_$(5).log,LEVEL=$(1) CORNER=$(5) VIEW_LIBS='$(6)' VIEW_TRANSITIONS=$(9) \
	  FINAL_DB=$(2)/6_final.odb SPEF=$(3)/$(1).spef FLOW_SDC=constraints/$(1)_flow.sdc \
	  SCRATCH_DIR=$(4) LATENCY_REPORT=$(4)/latency_$(5).rpt VIEW_LIBERTY=$(7) HANDOFF_SDC=$(3)/$(1)_func.sdc \
	  $(8) $(HANDOFF_OPENROAD) flow/scripts/handoff_views.tcl)
endef

# $(1) level, $(2) final folder, $(3) output folder, $(4) scratch, $(5) mode,
# $(6) lane views or nothing, $(7) lock prefix
define handoff_sdc
	$(call handoff_run,$(4)/sdc_$(5).log,LIBERTY_TCL=$(TECH_LIBERTY_TCL) LANE_VIEWS=$(6) \
	  FINAL_DB=$(2)/6_final.odb SPEF=$(3)/$(1).spef MODE_SDC=constraints/$(1)_$(5).sdc \
	  OUT_SDC=$(3)/$(1)_$(5).sdc $(7) $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl)
endef

# Manifest entries. $(1) manifest, $(2) file, $(3) view, $(4) source,
# $(5) command.
HANDOFF_CORNER_NAME_slow    = SS 0.63 V 100 C
HANDOFF_CORNER_NAME_typical = TT 0.70 V 25 C
HANDOFF_CORNER_NAME_fast    = FF 0.77 V 0 C
comma := ,
handoff_entry = printf '%s\n  View     %s\n  Source   %s\n  Command  %s\n\n' '$(2)' '$(3)' '$(4)' '$(5)' >> $(1)

# ==========================================================================
# Lane
# ==========================================================================

# The lane's LEF is the one that the top was built and signed off on, its
# Liberty the boundary views that the top was signed off on (top.mk). Both
# are written again from the final database here, the Liberty at the
# boundary transitions, and must equal those views byte for byte, or the
# hand-off stops.
define handoff_lane_steps
	@test -f $(HANDOFF_LANE_FINAL)/6_final.odb || { echo "handoff-lane: no $(HANDOFF_LANE_FINAL)/6_final.odb"; exit 1; }
	@rm -rf $(HANDOFF_LANE) $(HANDOFF_LANE_WORK)
	@mkdir -p $(HANDOFF_LANE) $(HANDOFF_LANE_WORK)
	cp $(HANDOFF_LANE_FINAL)/6_final.gds $(HANDOFF_LANE)/dedup_lane.gds
	$(call handoff_layout,dedup_lane,$(HANDOFF_LANE_FINAL),$(HANDOFF_LANE),$(HANDOFF_LANE_WORK),$(HANDOFF_LANE_WORK)/dedup_lane.lef,)
	$(foreach mode,func shift,$(call handoff_sdc,dedup_lane,$(HANDOFF_LANE_FINAL),$(HANDOFF_LANE),$(HANDOFF_LANE_WORK),$(mode),,)
	)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner,dedup_lane,$(HANDOFF_LANE_FINAL),$(HANDOFF_LANE),$(HANDOFF_LANE_WORK),$(corner),$(TOP_VIEW_LIBS_$(corner)),$(HANDOFF_LANE_WORK)/dedup_lane_$(corner).lib,,$(TOP_BOUNDARY)/transitions_$(corner).sdc)
	)
	@cmp -s $(HANDOFF_LANE_WORK)/dedup_lane.lef $(TOP_VIEWS)/dedup_lane.lef || \
	  { echo "handoff-lane: dedup_lane.lef of $(HANDOFF_LANE_FINAL) differs from $(TOP_VIEWS)/dedup_lane.lef, on which the top was built"; exit 1; }
	cp $(TOP_VIEWS)/dedup_lane.lef $(HANDOFF_LANE)/dedup_lane.lef
	@for view in $(foreach corner,$(HANDOFF_CORNERS),dedup_lane_$(corner).lib); do \
	  cmp -s $(HANDOFF_LANE_WORK)/$$view $(TOP_BOUNDARY)/$$view || \
	    { echo "handoff-lane: $$view of $(HANDOFF_LANE_FINAL) differs from $(TOP_BOUNDARY)/$$view, on which the top was signed off"; exit 1; }; \
	  cp $(TOP_BOUNDARY)/$$view $(HANDOFF_LANE)/$$view; \
	done
	@manifest=$(HANDOFF_LANE)/manifest.txt; \
	echo "# manifest.txt   dedup_lane hand-off views, written by make handoff-lane (flow/handoff.mk)" > $$manifest; \
	echo "" >> $$manifest; \
	$(call handoff_entry,$$manifest,dedup_lane.gds,GDS,$(HANDOFF_LANE_FINAL)/6_final.gds,cp of the flow final GDS); \
	$(call handoff_entry,$$manifest,dedup_lane.lef,LEF abstract,$(TOP_VIEWS)/dedup_lane.lef (make top-views) from $(HANDOFF_LANE_FINAL)/6_final.odb,write_abstract_lef -bloat_occupied_layers in flow/scripts/lane_views.tcl$(comma) equal to flow/scripts/handoff_layout.tcl output); \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_entry,$$manifest,dedup_lane_$(corner).lib,Liberty $(HANDOFF_CORNER_NAME_$(corner))$(comma) setup arcs at the input transitions of the top,$(TOP_BOUNDARY)/dedup_lane_$(corner).lib (make lane-boundary-views) from $(HANDOFF_LANE_FINAL)/6_final.odb and $(TOP_BOUNDARY)/transitions_$(corner).sdc,write_timing_model in flow/scripts/lane_views.tcl$(comma) equal to flow/scripts/handoff_views.tcl output on dedup_lane.spef);) \
	$(call handoff_entry,$$manifest,dedup_lane.v,Netlist with scan$(comma) no power pins$(comma) no tap$(comma) fill or decap cells,$(HANDOFF_LANE_FINAL)/6_final.odb,write_verilog in flow/scripts/handoff_layout.tcl); \
	$(call handoff_entry,$$manifest,dedup_lane.spef,SPEF$(comma) the kit single RC corner$(comma) for SS$(comma) TT and FF,$(HANDOFF_LANE_FINAL)/6_final.odb,extract_parasitics with rcx_patterns.rules and the sign-off via resistances in flow/scripts/handoff_layout.tcl); \
	$(foreach mode,func shift,$(call handoff_entry,$$manifest,dedup_lane_$(mode).sdc,SDC$(comma) $(mode) mode,constraints/dedup_lane_$(mode).sdc on $(HANDOFF_LANE_FINAL)/6_final.odb with dedup_lane.spef,write_sdc in flow/scripts/handoff_sdc.tcl);) \
	true
	$(handoff_lane_check)
endef

# ==========================================================================
# Top
# ==========================================================================

# The top's final GDS already holds the lanes' layout. Its timing models
# see each lane through the lane views of the same corner.
define handoff_top_steps
	@test -f $(HANDOFF_TOP_FINAL)/6_final.odb || { echo "handoff-top: no $(HANDOFF_TOP_FINAL)/6_final.odb"; exit 1; }
	@test -f $(HANDOFF_LANE)/check.rpt || { echo "handoff-top: no lane hand-off, run make handoff-lane first"; exit 1; }
	@rm -rf $(HANDOFF_TOP) $(HANDOFF_TOP_WORK)
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_TOP_WORK)
	cp $(HANDOFF_TOP_FINAL)/6_final.gds $(HANDOFF_TOP)/dedup_top.gds
	$(call handoff_layout,dedup_top,$(HANDOFF_TOP_FINAL),$(HANDOFF_TOP),$(HANDOFF_TOP_WORK),$(HANDOFF_TOP)/dedup_top.lef,$(HANDOFF_TOP_LOCK))
	$(foreach mode,func shift,$(call handoff_sdc,dedup_top,$(HANDOFF_TOP_FINAL),$(HANDOFF_TOP),$(HANDOFF_TOP_WORK),$(mode),$(TOP_BOUNDARY),$(HANDOFF_TOP_LOCK))
	)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner,dedup_top,$(HANDOFF_TOP_FINAL),$(HANDOFF_TOP),$(HANDOFF_TOP_WORK),$(corner),$(HANDOFF_TOP_LIBS_$(corner)),$(HANDOFF_TOP)/dedup_top_$(corner).lib,$(HANDOFF_TOP_LOCK),)
	)
	@manifest=$(HANDOFF_TOP)/manifest.txt; \
	echo "# manifest.txt   dedup_top hand-off views, written by make handoff-top (flow/handoff.mk)" > $$manifest; \
	echo "" >> $$manifest; \
	$(call handoff_entry,$$manifest,dedup_top.gds,GDS with the four lanes merged in,$(HANDOFF_TOP_FINAL)/6_final.gds,cp of the flow final GDS); \
	$(call handoff_entry,$$manifest,dedup_top.lef,LEF abstract,$(HANDOFF_TOP_FINAL)/6_final.odb,write_abstract_lef -bloat_occupied_layers in flow/scripts/handoff_layout.tcl); \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_entry,$$manifest,dedup_top_$(corner).lib,Liberty $(HANDOFF_CORNER_NAME_$(corner)),$(HANDOFF_TOP_FINAL)/6_final.odb with dedup_top.spef and $(TOP_BOUNDARY)/dedup_lane_$(corner).lib,write_timing_model in flow/scripts/handoff_views.tcl);) \
	$(call handoff_entry,$$manifest,dedup_top.v,Netlist with scan$(comma) no power pins$(comma) no tap$(comma) fill or decap cells,$(HANDOFF_TOP_FINAL)/6_final.odb,write_verilog in flow/scripts/handoff_layout.tcl); \
	$(call handoff_entry,$$manifest,dedup_top.spef,SPEF$(comma) the kit single RC corner$(comma) for SS$(comma) TT and FF,$(HANDOFF_TOP_FINAL)/6_final.odb,extract_parasitics with rcx_patterns.rules and the sign-off via resistances in flow/scripts/handoff_layout.tcl); \
	$(foreach mode,func shift,$(call handoff_entry,$$manifest,dedup_top_$(mode).sdc,SDC$(comma) $(mode) mode,constraints/dedup_top_$(mode).sdc on $(HANDOFF_TOP_FINAL)/6_final.odb with dedup_top.spef,write_sdc in flow/scripts/handoff_sdc.tcl);) \
	true
	$(handoff_top_check)
endef

# ==========================================================================
# Read-back checks
# ==========================================================================

# The top's check reads its GDS, netlist and SPEF, so it runs under the lock
define handoff_lane_check
	@mkdir -p $(HANDOFF_LANE_WORK)
	@$(HANDOFF_PYTHON) flow/scripts/handoff_check.py --level dedup_lane --dir $(HANDOFF_LANE) \
	  --out $(HANDOFF_LANE_WORK)/check --tech-lef $(HANDOFF_TECH_LEF) --die-size '$(HANDOFF_LANE_DIE)' \
	  --slow-libs '$(TOP_VIEW_LIBS_slow)' --fast-libs '$(TOP_VIEW_LIBS_fast)' --threads $(HANDOFF_THREADS) \
	  > $(HANDOFF_LANE_WORK)/check.log 2>&1 || { cat $(HANDOFF_LANE)/check.rpt; exit 1; }
	@tail -n 1 $(HANDOFF_LANE)/check.rpt
endef

define handoff_top_check
	@mkdir -p $(HANDOFF_TOP_WORK)
	@$(HANDOFF_TOP_LOCK) $(HANDOFF_PYTHON) flow/scripts/handoff_check.py --level dedup_top --dir $(HANDOFF_TOP) \
	  --out $(HANDOFF_TOP_WORK)/check --tech-lef $(HANDOFF_TECH_LEF) --die-size '$(HANDOFF_TOP_DIE)' \
	  --slow-libs '$(TOP_VIEW_LIBS_slow) $(TECH_SRAM_256X64_LIB) $(HANDOFF_LANE)/dedup_lane_slow.lib' \
	  --fast-libs '$(TOP_VIEW_LIBS_fast) $(TECH_SRAM_256X64_LIB) $(HANDOFF_LANE)/dedup_lane_fast.lib' \
	  --gds-children dedup_lane:4 --threads $(HANDOFF_THREADS) \
	  > $(HANDOFF_TOP_WORK)/check.log 2>&1 || { cat $(HANDOFF_TOP)/check.rpt; exit 1; }
	@tail -n 1 $(HANDOFF_TOP)/check.rpt
endef

# ==========================================================================
# Targets
# ==========================================================================

handoff-lane: $(TECH_MK)
	$(handoff_lane_steps)

handoff-top: $(TECH_MK)
	$(handoff_top_steps)

handoff: $(TECH_MK)
	$(handoff_lane_steps)
	$(handoff_top_steps)

handoff-check: $(TECH_MK)
	$(handoff_lane_check)
	$(handoff_top_check)

# The check against broken copies of the lane's hand-off folder
handoff-selftest: $(TECH_MK)
	@test -f $(HANDOFF_LANE)/manifest.txt || { echo "handoff-selftest: no lane hand-off, run make handoff-lane first"; exit 1; }
	@$(HANDOFF_PYTHON) flow/scripts/handoff_check.py --selftest --level dedup_lane --dir $(HANDOFF_LANE) \
	  --out $(HANDOFF_SCRATCH)/selftest --tech-lef $(HANDOFF_TECH_LEF) --die-size '$(HANDOFF_LANE_DIE)' \
	  --slow-libs '$(TOP_VIEW_LIBS_slow)' --fast-libs '$(TOP_VIEW_LIBS_fast)' --threads $(HANDOFF_THREADS) \
	  > $(HANDOFF_SCRATCH)/selftest.log 2>&1 || { cat $(HANDOFF_SCRATCH)/selftest/selftest.rpt; exit 1; }
	@tail -n 1 $(HANDOFF_SCRATCH)/selftest/selftest.rpt
