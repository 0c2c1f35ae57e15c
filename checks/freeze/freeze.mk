# ==========================================================================
# freeze.mk   Formal check of the RTL changes after the freeze
# ==========================================================================

FREEZE_OUT := build/freeze

# The runs work on a copy, since sby writes its folders beside each file
.PHONY: freeze-check
freeze-check:
	@rm -rf $(FREEZE_OUT)
	@mkdir -p $(dir $(FREEZE_OUT))
	@cp -r checks/freeze $(FREEZE_OUT)
	@sed -i 's|@ROOT@|$(CURDIR)|g' $(FREEZE_OUT)/*.sby $(FREEZE_OUT)/seed_faults.sh
	@rm -f $(FREEZE_OUT)/freeze.mk
	$(FREEZE_OUT)/run_all.sh $(FREEZE_ARGS)
