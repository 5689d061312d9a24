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

# spare cells
SPARE_DATABASE ?= build/sf_slice/final.odb

.PHONY: check-spares test-check-spares

check-spares: $(SPARE_DATABASE)
	DB=$(SPARE_DATABASE) $(OPENROAD_RUN) scripts/check_spares.tcl

# A copy of the placed database must fail without one of u_regs's OA22x2 spares, with a spare input open and with
# a spare output connected. The placed database itself must fail against a rule of eleven OA22x2 in every unit.
test-check-spares: $(SLICE_BUILD)/placed.odb
	@mkdir -p $(CHECK_LOGS)
	@$(OPENROAD_RUN) tests/cases/spare_removed.tcl > $(CHECK_LOGS)/spare_removed_db.log 2>&1 \
	    || { cat $(CHECK_LOGS)/spare_removed_db.log; exit 1; }
	@if DB=$(CHECK_LOGS)/spare_removed.odb $(OPENROAD_RUN) scripts/check_spares.tcl \
	        > $(CHECK_LOGS)/spare_removed.log 2>&1; then \
	    cat $(CHECK_LOGS)/spare_removed.log; echo "test-check-spares: the damaged spares passed"; exit 1; \
	fi
	@grep "^FAIL" $(CHECK_LOGS)/spare_removed.log
	@grep -q "^FAIL spares: spare_u_regs_3 (OA22x2_ASAP7_75t_L, u_regs change group 0) was removed$$" \
	    $(CHECK_LOGS)/spare_removed.log
	@grep -q "^FAIL spares: u_regs holds 1 OA22x2 too few in its region$$" $(CHECK_LOGS)/spare_removed.log
	@grep -q "^FAIL spares: spare_u_regs_4 is not dont_touch$$" $(CHECK_LOGS)/spare_removed.log
	@grep -q "^FAIL spares: spare_u_regs_4/A1 is open$$" $(CHECK_LOGS)/spare_removed.log
	@grep -q "^FAIL spares: spare_u_regs_5/Y is connected$$" $(CHECK_LOGS)/spare_removed.log
	@grep -q "^FAIL spares: spare_u_regs_6/A1 is not tied low$$" $(CHECK_LOGS)/spare_removed.log
	@if DB=$(SLICE_BUILD)/placed.odb SPARE_RULE=tests/cases/spare_rule_more.tcl $(OPENROAD_RUN) \
	        scripts/check_spares.tcl > $(CHECK_LOGS)/spare_rule_more.log 2>&1; then \
	    cat $(CHECK_LOGS)/spare_rule_more.log; echo "test-check-spares: a rule of 11 OA22x2 passed"; exit 1; \
	fi
	@grep "^FAIL" $(CHECK_LOGS)/spare_rule_more.log
	@test $$(grep -c "^FAIL spares: u_[a-z0-9_]* holds 1 OA22x2 too few in its region$$" \
	    $(CHECK_LOGS)/spare_rule_more.log) -eq 9
	@echo "test-check-spares: the damaged spares and the larger rule failed as expected"
