# ==========================================================================
# boundary.mk   Lane input transitions against the boundary views
# ==========================================================================

.PHONY: boundary-check boundary-selftest

BOUNDARY_OUT     ?= build/boundary/check
BOUNDARY_TEST    ?= build/boundary/selftest
BOUNDARY_CORNERS  = slow fast typical
BOUNDARY_SIGNOFF  = build/signoff/dedup_top/parasitics
BOUNDARY_SPEF_slow    = $(BOUNDARY_SIGNOFF)/SS.spef
BOUNDARY_SPEF_fast    = $(BOUNDARY_SIGNOFF)/FF.spef
BOUNDARY_SPEF_typical = $(BOUNDARY_SIGNOFF)/TT.spef

# The transitions at the lane inputs are measured again on sign-off's SPEF
# of each corner (lane_transitions.tcl, no margin), and each must be at
# most the one at which the boundary view of that corner was written
boundary-check: $(TECH_MK)
	@mkdir -p $(BOUNDARY_OUT)
	@rm -f $(BOUNDARY_OUT)/*
	@for corner in $(BOUNDARY_CORNERS); do \
	  case $$corner in slow) spef=$(BOUNDARY_SPEF_slow); libs='$(TOP_BOUNDARY_LIBS_slow)';; \
	    fast) spef=$(BOUNDARY_SPEF_fast); libs='$(TOP_BOUNDARY_LIBS_fast)';; \
	    typical) spef=$(BOUNDARY_SPEF_typical); libs='$(TOP_BOUNDARY_LIBS_typical)';; esac; \
	  CORNER=$$corner VIEW_LIBS="$$libs" \
	  TOP_DB=$(TOP_FINAL_RESULTS)/6_final.odb TOP_SPEF=$$spef \
	  TOP_SDCS='constraints/dedup_top_func.sdc constraints/dedup_top_shift.sdc' MARGIN=0 \
	  TRANSITIONS=$(BOUNDARY_OUT)/measured_$$corner.sdc REPORT=$(BOUNDARY_OUT)/measured_$$corner.rpt \
	  flock /tmp/frostfish_topdb.lock openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/lane_transitions.tcl \
	    > $(BOUNDARY_OUT)/measured_$$corner.log 2>&1 || { tail -5 $(BOUNDARY_OUT)/measured_$$corner.log; }; \
	done
	python3 checks/boundary/boundary_check.py --report $(BOUNDARY_OUT)/boundary_check.rpt \
	  $(foreach corner,$(BOUNDARY_CORNERS),--corner $(corner):$(TOP_BOUNDARY)/transitions_$(corner).sdc:$(BOUNDARY_OUT)/measured_$(corner).rpt)

# The comparison on broken inputs, from make lane-boundary-views's own files: its
# report against its fragment passes, and a fragment at half the values, a
# fragment with a line that does not parse and a missing report each fail,
# each for its own reason as the log gives it
boundary-selftest:
	@mkdir -p $(BOUNDARY_TEST)
	@rm -f $(BOUNDARY_TEST)/*
	@test -f $(TOP_BOUNDARY)/transitions_slow.rpt || { echo "boundary-selftest: no $(TOP_BOUNDARY)/transitions_slow.rpt, run make lane-boundary-views first"; exit 1; }
	@awk '/^set_input_transition/ {$$3 = int($$3 / 2) + 1} {print}' $(TOP_BOUNDARY)/transitions_slow.sdc > $(BOUNDARY_TEST)/halved.sdc
	@{ cat $(TOP_BOUNDARY)/transitions_slow.sdc; echo "set_input_transition 100 [get_ports {scan_in[0]}]"; } > $(BOUNDARY_TEST)/garbled.sdc
	@failures=0; \
	for case in baseline:pass:PASS:$(TOP_BOUNDARY)/transitions_slow.sdc:$(TOP_BOUNDARY)/transitions_slow.rpt \
	            halved:fail:written.at:$(BOUNDARY_TEST)/halved.sdc:$(TOP_BOUNDARY)/transitions_slow.rpt \
	            garbled:fail:cannot.read:$(BOUNDARY_TEST)/garbled.sdc:$(TOP_BOUNDARY)/transitions_slow.rpt \
	            missing:fail:No.such.file:$(TOP_BOUNDARY)/transitions_slow.sdc:$(BOUNDARY_TEST)/absent.rpt; do \
	  name=$${case%%:*}; rest=$${case#*:}; expected=$${rest%%:*}; rest=$${rest#*:}; reason=$${rest%%:*}; files=$${rest#*:}; \
	  if python3 checks/boundary/boundary_check.py --report $(BOUNDARY_TEST)/$$name.rpt --corner slow:$$files \
	       > $(BOUNDARY_TEST)/$$name.log 2>&1; then seen=pass; else seen=fail; fi; \
	  if [ $$seen = $$expected ] && grep -q "$$reason" $(BOUNDARY_TEST)/$$name.log; then result=ok; \
	  else result=WRONG; failures=$$((failures + 1)); fi; \
	  printf '  %-10s expected %-5s seen %-5s %s\n' $$name $$expected $$seen $$result | tee -a $(BOUNDARY_TEST)/selftest.rpt; \
	done; \
	if [ $$failures = 0 ]; then echo "PASS boundary-selftest" | tee -a $(BOUNDARY_TEST)/selftest.rpt; \
	else echo "FAIL boundary-selftest, $$failures cases wrong" | tee -a $(BOUNDARY_TEST)/selftest.rpt; exit 1; fi
