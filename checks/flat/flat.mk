# ==========================================================================
# flat.mk   Flat timing across the lane boundary, included by the Makefile
# ==========================================================================

.PHONY: flat-timing flat-selftest flat-dev-netlist

FLAT_SCRIPTS := checks/flat
FLAT_THREADS := 2
FLAT_JOBS    := 2
FLAT_OUT     ?= build/flat/timing
FLAT_TEST    ?= build/flat/selftest
FLAT_PATHS   ?= 20
FLAT_SKEW_PS ?= 100

FLAT_SLOW_LIBS = $(TECH_SLOW_LIBS) $(TECH_SRAM_256X128_LIB) $(TECH_SRAM_256X64_LIB)
FLAT_FAST_LIBS = $(TECH_FAST_LIBS) $(TECH_SRAM_256X128_LIB) $(TECH_SRAM_256X64_LIB)

# ==========================================================================
# Inputs
# ==========================================================================

# Sign-off's own netlist and per-corner extraction are read when they exist,
# else the flow's final netlist and SPEF at both corners. FLAT_LANE_SPEF or
# FLAT_TOP_SPEF sets one file for both corners.
FLAT_LANE_VARIANT ?= eco3
FLAT_TOP_VARIANT  ?= $(TOP_FINAL_VARIANT)
FLAT_LANE_RESULTS  = build/flow/dedup_lane/results/asap7/dedup_lane/$(FLAT_LANE_VARIANT)
FLAT_TOP_RESULTS   = build/flow/dedup_top/results/asap7/dedup_top/$(FLAT_TOP_VARIANT)
FLAT_LANE_SIGNOFF  = build/signoff/dedup_lane
FLAT_TOP_SIGNOFF   = build/signoff/dedup_top

ifneq ($(wildcard $(FLAT_LANE_SIGNOFF)/layout/final.v),)
FLAT_LANE_NETLIST   ?= $(FLAT_LANE_SIGNOFF)/layout/final.v
FLAT_LANE_SPEF_SLOW ?= $(or $(FLAT_LANE_SPEF),$(FLAT_LANE_SIGNOFF)/parasitics/SS.spef)
FLAT_LANE_SPEF_FAST ?= $(or $(FLAT_LANE_SPEF),$(FLAT_LANE_SIGNOFF)/parasitics/FF.spef)
else
FLAT_LANE_NETLIST   ?= $(FLAT_LANE_RESULTS)/6_final.v
FLAT_LANE_SPEF_SLOW ?= $(or $(FLAT_LANE_SPEF),$(FLAT_LANE_RESULTS)/6_final.spef)
FLAT_LANE_SPEF_FAST ?= $(or $(FLAT_LANE_SPEF),$(FLAT_LANE_RESULTS)/6_final.spef)
endif

ifneq ($(wildcard $(FLAT_TOP_SIGNOFF)/layout/final.v),)
FLAT_TOP_NETLIST   ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF_SLOW ?= $(or $(FLAT_TOP_SPEF),$(FLAT_TOP_SIGNOFF)/parasitics/SS.spef)
FLAT_TOP_SPEF_FAST ?= $(or $(FLAT_TOP_SPEF),$(FLAT_TOP_SIGNOFF)/parasitics/FF.spef)
else
FLAT_TOP_NETLIST   ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF_SLOW ?= $(or $(FLAT_TOP_SPEF),$(FLAT_TOP_RESULTS)/6_final.spef)
FLAT_TOP_SPEF_FAST ?= $(or $(FLAT_TOP_SPEF),$(FLAT_TOP_RESULTS)/6_final.spef)
endif

# The hand-off SDC of each mode: the constraints that chip integration
# receives. Its port budgets count from the top register that the hand-off
# chose at the mean clock arrival of the top's registers, as top sign-off
# counts them with the lanes as macros. The mode SDC, read flat, would
# count them from the mean over the lanes' registers too.
FLAT_SDC_FUNC  ?= build/handoff/dedup_top/dedup_top_func.sdc
FLAT_SDC_SHIFT ?= build/handoff/dedup_top/dedup_top_shift.sdc

# Development only: none times the top's nets without parasitics. The
# report says so and the verdict is always FAIL.
FLAT_TOP_PARASITICS ?= spef

FLAT_ARGUMENTS = --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS) \
                 --slow-libs '$(FLAT_SLOW_LIBS)' --fast-libs '$(FLAT_FAST_LIBS)' \
                 --top-netlist $(FLAT_TOP_NETLIST) \
                 --top-spef-slow $(FLAT_TOP_SPEF_SLOW) --top-spef-fast $(FLAT_TOP_SPEF_FAST) \
                 --top-parasitics $(FLAT_TOP_PARASITICS) \
                 --lane-netlist $(FLAT_LANE_NETLIST) \
                 --lane-spef-slow $(FLAT_LANE_SPEF_SLOW) --lane-spef-fast $(FLAT_LANE_SPEF_FAST) \
                 --skew-target $(FLAT_SKEW_PS) --paths $(FLAT_PATHS)

# ==========================================================================
# Targets
# ==========================================================================

# Four sessions, slow and fast by func and shift, two at a time
flat-timing: $(TECH_MK)
	python3 $(FLAT_SCRIPTS)/flat_run.py --out $(FLAT_OUT) $(FLAT_ARGUMENTS) \
	  --sdc-func $(FLAT_SDC_FUNC) --sdc-shift $(FLAT_SDC_SHIFT)

flat-selftest: $(TECH_MK)
	python3 $(FLAT_SCRIPTS)/flat_selftest.py --out $(FLAT_TEST) $(FLAT_ARGUMENTS)

# --------------------------------------------------------------------------
# Development netlist
# --------------------------------------------------------------------------

# A placed top for trying the scripts before the top is routed. Its clocks
# have no tree yet.
FLAT_DEV_DB      ?= $(FLAT_TOP_RESULTS)/3_place.odb
FLAT_DEV_NETLIST ?= build/flat/dev/dedup_top_place.v

flat-dev-netlist:
	mkdir -p $(dir $(FLAT_DEV_NETLIST))
	DATABASE=$(FLAT_DEV_DB) NETLIST=$(FLAT_DEV_NETLIST) \
	openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPTS)/write_netlist.tcl
