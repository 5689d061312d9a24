CHECK_NETLIST ?= $(firstword $(wildcard build/sf_slice/final.v) build/sf_slice/final.odb)
CHECK_LOGS := build/tests

.PHONY: scan-shift test-scan-shift reset-xcheck test-reset-xcheck

# scan shift
scan-shift:
	python3 scripts/scan_shift.py $(CHECK_NETLIST)

# a tied SI cuts chain 3 for the trace too. A tied SE leaves the chain whole to the trace, so that only the
# shift itself can find it.
define expect_shift_failure
	@mkdir -p $(CHECK_LOGS)
	@if python3 scripts/scan_shift.py $(CHECK_NETLIST) --tie 3:500:$(1) --work build/checks/scan_shift_$(1) \
	        > $(CHECK_LOGS)/scan_shift_$(1).log 2>&1; then \
	    cat $(CHECK_LOGS)/scan_shift_$(1).log; echo "test-scan-shift: chain 3 with $(1) tied low passed"; exit 1; \
	fi
	@grep -E "^scan_shift: (chain 3 |scan_out\[3\])" $(CHECK_LOGS)/scan_shift_$(1).log
	@grep -qE "^scan_shift: chain 3 length [0-9]+ .* FAIL$$" $(CHECK_LOGS)/scan_shift_$(1).log \
	    || { cat $(CHECK_LOGS)/scan_shift_$(1).log; echo "test-scan-shift: the shift did not fail chain 3"; exit 1; }
	@test $$(grep -cE "^scan_shift: chain [0-7] length .* PASS$$" $(CHECK_LOGS)/scan_shift_$(1).log) -eq 7 \
	    || { cat $(CHECK_LOGS)/scan_shift_$(1).log; echo "test-scan-shift: chains other than 3 failed"; exit 1; }
	@echo "test-scan-shift: chain 3 with $(1) tied low failed as expected"
endef

test-scan-shift:
	$(call expect_shift_failure,SI)
	$(call expect_shift_failure,SE)

# four-state reset check
reset-xcheck:
	python3 scripts/reset_xcheck.py
	@if [ -e "$(CHECK_NETLIST)" ] || [ "$(origin CHECK_NETLIST)" != file ]; then \
	    python3 scripts/reset_xcheck.py --netlist $(CHECK_NETLIST); \
	else \
	    echo "reset-xcheck: no $(CHECK_NETLIST) yet, so the RTL alone was checked"; \
	fi

define expect_unknown
	@mkdir -p $(CHECK_LOGS)
	@if python3 scripts/reset_xcheck.py --patch rtl/$(1).sv tests/cases/$(2).sed --work build/checks/$(2) \
	        > $(CHECK_LOGS)/$(2).log 2>&1; then \
	    cat $(CHECK_LOGS)/$(2).log; echo "test-reset-xcheck: $(2) passed"; exit 1; \
	fi
	@grep -E "^reset_xcheck: $(3) unknown .* FAIL$$" $(CHECK_LOGS)/$(2).log \
	    || { cat $(CHECK_LOGS)/$(2).log; echo "test-reset-xcheck: $(2) left $(3) known"; exit 1; }
	@echo "test-reset-xcheck: $(2) failed as expected"
endef

test-reset-xcheck:
	$(call expect_unknown,sf_egress,reset_xcheck_lost_reset,prb_rx_credit)
	$(call expect_unknown,sf_biq,reset_xcheck_gate_without_reset,prb_tx_valid)
