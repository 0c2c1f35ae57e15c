# ==========================================================================
# latency.mk   Verdict latency check on the RTL, included by the Makefile
# ==========================================================================

.PHONY: latency latency-selftest

LATENCY_OUT  ?= build/latency
LATENCY_JOBS ?= 2

latency:
	python3 -B checks/latency/latency_run.py --out $(LATENCY_OUT) --jobs $(LATENCY_JOBS)

latency-selftest:
	python3 -B checks/latency/latency_selftest.py --out $(LATENCY_OUT)/selftest --jobs $(LATENCY_JOBS)
