# ==========================================================================
# scan.mk   Scan shift simulation and scan input proof
# ==========================================================================

FLOW_HOME ?= /opt/orfs/flow

.PHONY: scan-lane scan-top scan-selftest scan-func-inputs scan-func-inputs-selftest

SCAN_LANE_NETLIST ?= build/flow/dedup_lane/results/asap7/dedup_lane/eco3/6_final.v
SCAN_TOP_NETLIST  ?= build/flow/dedup_top/results/asap7/dedup_top/$(TOP_FINAL_VARIANT)/6_final.v
SCAN_WORK         ?= build/scan
SCAN_JOBS         ?= 2
SCAN_KIT          ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACROS       := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

# Chain clocks of the interface specification, lane N carrying chains 4N to 4N+3
SCAN_LANE_CLOCKS := 0:clk 1:clk 2:clk 3:ring_clk
SCAN_TOP_CLOCKS  := 0:clk  1:clk  2:clk  3:ring_clk  4:clk  5:clk  6:clk  7:ring_clk \
                    8:clk  9:clk  10:clk 11:ring_clk 12:clk 13:clk 14:clk 15:ring_clk \
                    16:clk 17:clk 18:clk 19:ring_clk

SCAN_COMMON := --macros $(SCAN_MACROS) --kit $(SCAN_KIT) --jobs $(SCAN_JOBS)

# ==========================================================================
# Targets
# ==========================================================================

scan-lane:
	python3 -B checks/scan/scan_run.py --netlist $(SCAN_LANE_NETLIST) --top dedup_lane \
	  --clocks "$(SCAN_LANE_CLOCKS)" $(SCAN_COMMON) --work $(SCAN_WORK)/lane

# The lane is simulated from its own netlist, four times
scan-top:
	python3 -B checks/scan/scan_run.py --netlist $(SCAN_TOP_NETLIST) --top dedup_top \
	  --lane-netlist $(SCAN_LANE_NETLIST) --lane-clocks "$(SCAN_LANE_CLOCKS)" \
	  --clocks "$(SCAN_TOP_CLOCKS)" $(SCAN_COMMON) --work $(SCAN_WORK)/top

scan-selftest:
	python3 -B checks/scan/scan_selftest.py --netlist $(SCAN_LANE_NETLIST) \
	  --clocks "$(SCAN_LANE_CLOCKS)" $(SCAN_COMMON) --work $(SCAN_WORK)/selftest

# Proof behind the functional-mode multicycle path from scan_in
scan-func-inputs:
	python3 -B checks/scan/scan_func_inputs.py --netlist $(SCAN_TOP_NETLIST) \
	  --lane-netlist $(SCAN_LANE_NETLIST) --kit $(SCAN_KIT) --macros $(SCAN_MACROS)

scan-func-inputs-selftest:
	python3 -B checks/scan/scan_func_inputs_selftest.py --netlist $(SCAN_TOP_NETLIST) \
	  --lane-netlist $(SCAN_LANE_NETLIST) --kit $(SCAN_KIT) --macros $(SCAN_MACROS) \
	  --work $(SCAN_WORK)/func_inputs_selftest
