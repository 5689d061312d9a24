LOCKSTEP_BASE ?= 7350c4e
LOCKSTEP_LOGS := build/tests

.PHONY: lockstep test-lockstep

# port comparison with the RTL before the 937.5 ps restructuring
lockstep:
	python3 tests/lockstep/lockstep.py --base $(LOCKSTEP_BASE)

define expect_mismatch
	@mkdir -p $(LOCKSTEP_LOGS)
	@if python3 tests/lockstep/lockstep.py --base $(LOCKSTEP_BASE) --patch rtl/$(1).sv tests/cases/$(2).sed \
	        --seeds 1 --random-start-seeds --work build/lockstep/$(2) > $(LOCKSTEP_LOGS)/$(2).log 2>&1; then \
	    cat $(LOCKSTEP_LOGS)/$(2).log; echo "test-lockstep: $(2) passed"; exit 1; \
	fi
	@grep -q "lockstep: MISMATCH" $(LOCKSTEP_LOGS)/$(2).log \
	    || { cat $(LOCKSTEP_LOGS)/$(2).log; echo "test-lockstep: $(2) failed without a mismatch"; exit 1; }
	@grep -m 4 -E "lockstep: (MISMATCH|  )" $(LOCKSTEP_LOGS)/$(2).log
	@echo "test-lockstep: $(2) failed as expected"
endef

test-lockstep:
	$(call expect_mismatch,sf_biq,lockstep_no_retired_bypass)
	$(call expect_mismatch,sf_egress,lockstep_late_probe_credit)
