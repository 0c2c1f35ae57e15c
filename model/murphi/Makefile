# ==========================================================================
# Makefile   Murphi models of the index exchange and pipeline
# ==========================================================================

SOURCE  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD   := $(abspath $(SOURCE)/../../build/murphi)
MODELS  := messages pipeline

RUMUR   := rumur
THREADS := 4
LIMIT   := 300
CC      := cc
CFLAGS  := -O2 -mcx16

.PHONY: model faults clean

# ==========================================================================
# Checks
# ==========================================================================

# A model passes only if the verifier exits 0 within LIMIT seconds and says
# that no error was found. RESULT starts with PASS only when both pass.
model: $(MODELS:%=$(BUILD)/%)
	@status=PASS; \
	rm -f $(BUILD)/RESULT.rows; \
	for m in $(MODELS); do \
	  start=$$(date +%s.%N); \
	  timeout $(LIMIT) $(BUILD)/$$m > $(BUILD)/$$m.log 2>&1; rc=$$?; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$start $$end" | awk '{printf "%.0f", $$2 - $$1}'); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 \2/p' $(BUILD)/$$m.log | tail -1); \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(BUILD)/$$m.log; then verdict=pass; \
	  elif [ $$rc -eq 124 ]; then verdict=timeout; status=FAIL; \
	  else verdict=fail; status=FAIL; fi; \
	  set -- $$states; \
	  printf '%-10s %-8s %12s %14s %8s\n' $$m $$verdict "$${1:-?}" "$${2:-?}" $$seconds >> $(BUILD)/RESULT.rows; \
	  echo "$$m: $$verdict, $${1:-?} states, $$seconds s"; \
	done; \
	{ echo $$status; \
	  printf '%-10s %-8s %12s %14s %8s\n' model result states "rules fired" seconds; \
	  cat $(BUILD)/RESULT.rows; \
	  echo "$$($(RUMUR) --version), $(THREADS) threads, $(CC) $(CFLAGS)"; } > $(BUILD)/RESULT; \
	rm -f $(BUILD)/RESULT.rows; \
	cat $(BUILD)/RESULT; \
	[ $$status = PASS ]

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: $(SOURCE)/%.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off $< --output $@

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ==========================================================================
# Seeded faults
# ==========================================================================

# Two faults of the first pipeline design and a fill port that waits for the
# request port. Each must be caught, and one that passes fails this target.
FAULTS := bloom_by_row no_follower_hold fill_waits_for_requests

$(BUILD)/fault_bloom_by_row.m: $(SOURCE)/pipeline.m | $(BUILD)
	sed 's/^  BLOOM_BY_ROW  : false;/  BLOOM_BY_ROW  : true; /' $< > $@
	grep -q '^  BLOOM_BY_ROW  : true;' $@

$(BUILD)/fault_no_follower_hold.m: $(SOURCE)/pipeline.m | $(BUILD)
	sed 's/^  FOLLOWER_HOLD : true; /  FOLLOWER_HOLD : false;/' $< > $@
	grep -q '^  FOLLOWER_HOLD : false;' $@

$(BUILD)/fault_fill_waits_for_requests.m: $(SOURCE)/messages.m | $(BUILD)
	sed 's/^  phase != ROWS_INIT & im_out_count > 0$$/& \& request_count = 0/' $< > $@
	grep -q 'request_count = 0$$' $@

$(BUILD)/fault_%.c: $(BUILD)/fault_%.m
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off $< --output $@

faults: $(FAULTS:%=$(BUILD)/fault_%)
	@status=0; \
	for f in $(FAULTS); do \
	  timeout $(LIMIT) $(BUILD)/fault_$$f > $(BUILD)/fault_$$f.log 2>&1; rc=$$?; \
	  message=$$(grep -A2 'error trace for the error' $(BUILD)/fault_$$f.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && [ -n "$$message" ]; then echo "$$f: caught, $$message"; \
	  else echo "$$f: NOT caught (exit $$rc)"; status=1; fi; \
	done; \
	exit $$status

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log) \
	      $(BUILD)/fault_* $(BUILD)/RESULT
