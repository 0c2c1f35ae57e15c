# ==========================================================================
# context.mk   Lane input transitions against the context views
# ==========================================================================

.PHONY: context-check context-selftest

CONTEXT_OUT     ?= build/context/check
CONTEXT_TEST    ?= build/context/selftest
CONTEXT_CORNERS  = slow fast typical
CONTEXT_SIGNOFF  = build/signoff/dedup_top/parasitics
CONTEXT_SPEF_slow    = $(CONTEXT_SIGNOFF)/SS.spef
CONTEXT_SPEF_fast    = $(CONTEXT_SIGNOFF)/FF.spef
CONTEXT_SPEF_typical = $(CONTEXT_SIGNOFF)/TT.spef

# The transitions at the lane inputs are measured again on sign-off's SPEF
# of each corner (lane_context.tcl, no margin) and each must be at most the
# one at which the context view of that corner was written
context-check: $(TECH_MK)
	@mkdir -p $(CONTEXT_OUT)
	@rm -f $(CONTEXT_OUT)/*
	@for corner in $(CONTEXT_CORNERS); do \
	  case $$corner in slow) spef=$(CONTEXT_SPEF_slow); libs='$(TOP_CONTEXT_LIBS_slow)';; \
	    fast) spef=$(CONTEXT_SPEF_fast); libs='$(TOP_CONTEXT_LIBS_fast)';; \
	    typical) spef=$(CONTEXT_SPEF_typical); libs='$(TOP_CONTEXT_LIBS_typical)';; esac; \
	  CORNER=$$corner VIEW_LIBS="$$libs" \
	  TOP_DB=$(TOP_FINAL_RESULTS)/6_final.odb TOP_SPEF=$$spef \
	  TOP_SDCS='constraints/dedup_top_func.sdc constraints/dedup_top_shift.sdc' MARGIN=0 \
	  TRANSITIONS=$(CONTEXT_OUT)/measured_$$corner.sdc REPORT=$(CONTEXT_OUT)/measured_$$corner.rpt \
	  flock /tmp/frostfish_topdb.lock openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/lane_context.tcl \
	    > $(CONTEXT_OUT)/measured_$$corner.log 2>&1 || { tail -5 $(CONTEXT_OUT)/measured_$$corner.log; }; \
	done
	python3 checks/context/context_check.py --report $(CONTEXT_OUT)/context_check.rpt \
	  $(foreach corner,$(CONTEXT_CORNERS),--corner $(corner):$(TOP_CONTEXT)/transitions_$(corner).sdc:$(CONTEXT_OUT)/measured_$(corner).rpt)

# The comparison on broken inputs, from make top-context's own files: its
# report against its fragment passes, and a fragment at half the values, a
# fragment with a line that does not parse and a missing report each fail,
# each for its own reason as the log gives it
context-selftest:
	@mkdir -p $(CONTEXT_TEST)
	@rm -f $(CONTEXT_TEST)/*
	@test -f $(TOP_CONTEXT)/transitions_slow.rpt || { echo "context-selftest: no $(TOP_CONTEXT)/transitions_slow.rpt, run make top-context first"; exit 1; }
	@awk '/^set_input_transition/ {$$3 = int($$3 / 2) + 1} {print}' $(TOP_CONTEXT)/transitions_slow.sdc > $(CONTEXT_TEST)/halved.sdc
	@{ cat $(TOP_CONTEXT)/transitions_slow.sdc; echo "set_input_transition 100 [get_ports {scan_in[0]}]"; } > $(CONTEXT_TEST)/garbled.sdc
	@failures=0; \
	for case in baseline:pass:PASS:$(TOP_CONTEXT)/transitions_slow.sdc:$(TOP_CONTEXT)/transitions_slow.rpt \
	            halved:fail:written.at:$(CONTEXT_TEST)/halved.sdc:$(TOP_CONTEXT)/transitions_slow.rpt \
	            garbled:fail:cannot.read:$(CONTEXT_TEST)/garbled.sdc:$(TOP_CONTEXT)/transitions_slow.rpt \
	            missing:fail:No.such.file:$(TOP_CONTEXT)/transitions_slow.sdc:$(CONTEXT_TEST)/absent.rpt; do \
	  name=$${case%%:*}; rest=$${case#*:}; expected=$${rest%%:*}; rest=$${rest#*:}; reason=$${rest%%:*}; files=$${rest#*:}; \
	  if python3 checks/context/context_check.py --report $(CONTEXT_TEST)/$$name.rpt --corner slow:$$files \
	       > $(CONTEXT_TEST)/$$name.log 2>&1; then seen=pass; else seen=fail; fi; \
	  if [ $$seen = $$expected ] && grep -q "$$reason" $(CONTEXT_TEST)/$$name.log; then result=ok; \
	  else result=WRONG; failures=$$((failures + 1)); fi; \
	  printf '  %-10s expected %-5s seen %-5s %s\n' $$name $$expected $$seen $$result | tee -a $(CONTEXT_TEST)/selftest.rpt; \
	done; \
	if [ $$failures = 0 ]; then echo "PASS context-selftest" | tee -a $(CONTEXT_TEST)/selftest.rpt; \
	else echo "FAIL context-selftest, $$failures cases wrong" | tee -a $(CONTEXT_TEST)/selftest.rpt; exit 1; fi
