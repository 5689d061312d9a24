LOCKSTEP_BASE ?= 7350c4e
LOCKSTEP_LOGS := build/tests

# the base carries the three interface mends that came after release 2.0, so that both copies keep one rule
LOCKSTEP_BASE_PATCH ?= tests/lockstep/interface_mends.patch
LOCKSTEP_BASE_FLAGS := --base $(LOCKSTEP_BASE) $(if $(LOCKSTEP_BASE_PATCH),--base-patch $(LOCKSTEP_BASE_PATCH))

.PHONY: lockstep test-lockstep

# port comparison with the RTL before the 937.5 ps restructuring
lockstep:
	python3 tests/lockstep/lockstep.py $(LOCKSTEP_BASE_FLAGS)

define expect_mismatch
	@mkdir -p $(LOCKSTEP_LOGS)
	@if python3 tests/lockstep/lockstep.py $(LOCKSTEP_BASE_FLAGS) --patch rtl/$(1).sv tests/cases/$(2).sed \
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
