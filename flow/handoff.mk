HANDOFF := build/handoff
HANDOFF_OPENROAD := openroad -no_init -exit -threads 2
HANDOFF_RUN := $(FLOW_ENV) $(HANDOFF_OPENROAD)
HANDOFF_CHECKS := check-abstract check-model
MODEL_CORNERS ?= $(VIEW_CORNERS)
MODEL_LIB ?= $(HANDOFF)/sf_slice_$${corner}.lib
MODEL_EARLY_LIB ?= $(HANDOFF)/sf_slice_$${corner}_early.lib
MODEL_LOG ?= $(BACKEND_REPORTS)/check_model.log

.PHONY: handoff check-abstract test-check-abstract check-model test-check-model

# hand-off
# The platform's extraction rules hold one RC corner, so one SPEF is delivered. RELEASE names the release in the
# manifest.
RELEASE ?= 2.1

handoff: views
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF) $(BACKEND_REPORTS) $(FLOW_LOGS)
	cp $(VIEWS)/sf_slice.gds $(VIEWS)/sf_slice.v $(HANDOFF)/
	cp $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sf_slice_$(corner).lib $(VIEWS)/sf_slice_$(corner)_early.lib) $(HANDOFF)/
	cp $(SLICE_BUILD)/final.spef $(HANDOFF)/sf_slice.spef
	cp scripts/setup_platform.tcl $(HANDOFF)/
	tclsh scripts/handoff_abstract.tcl $(VIEWS)/sf_slice.lef $(PLATFORM_BUILD)/lef/asap7_tech_1x_201209.lef $(HANDOFF)/sf_slice.lef
	@for mode in $(CLOCK_MODES); do \
	    echo "handoff: constraints of $$mode"; \
	    $(FLOW_ENV) SIGNOFF_MODE=$$mode $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl \
	        > $(FLOW_LOGS)/handoff_sdc_$$mode.log 2>&1 || { tail -20 $(FLOW_LOGS)/handoff_sdc_$$mode.log; exit 1; }; \
	done
	@failed=0; \
	for check in $(HANDOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { failed=1; echo "handoff: $$check FAILED"; }; \
	done; \
	{ echo "release $(RELEASE)"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  if [ -n "$$(git status --porcelain)" ]; then echo "tree dirty:"; git status --porcelain | sed 's/^/    /'; \
	  else echo "tree clean"; fi; \
	  grep -h "^check_abstract: .* agrees\|^check_abstract: [0-9]* failed" $(BACKEND_REPORTS)/check_abstract.log; \
	  grep -h "^check_model: [A-Z]*: " $(MODEL_LOG); \
	  echo; \
	  ( cd $(HANDOFF) && sha256sum $$(ls | grep -v "^MANIFEST$$") ); \
	} > $(HANDOFF)/MANIFEST; \
	cat $(HANDOFF)/MANIFEST; \
	exit $$failed

# abstract against the database
check-abstract:
	@mkdir -p $(BACKEND_REPORTS)
	@$(HANDOFF_RUN) scripts/check_abstract.tcl > $(BACKEND_REPORTS)/check_abstract.log 2>&1; status=$$?; \
	grep "^check_abstract:" $(BACKEND_REPORTS)/check_abstract.log || tail -20 $(BACKEND_REPORTS)/check_abstract.log; \
	exit $$status

test-check-abstract: $(HANDOFF)/sf_slice.lef
	@mkdir -p build/tests
	sed -f tests/cases/abstract_bad.sed $< > build/tests/abstract_bad.lef
	@if ABSTRACT_LEF=build/tests/abstract_bad.lef $(HANDOFF_RUN) scripts/check_abstract.tcl \
	        > build/tests/check_abstract.log 2>&1; then \
	    cat build/tests/check_abstract.log; echo "test-check-abstract: the bad abstract passed"; exit 1; \
	fi
	@grep "FAIL" build/tests/check_abstract.log
	@grep -q "FAIL SIZE is" build/tests/check_abstract.log
	@grep -q "FAIL pin cfg_ack is on M3" build/tests/check_abstract.log
	@grep -q "FAIL pin prb_rx_valid is on the west side" build/tests/check_abstract.log
	@grep -q "FAIL supply pin VSS is missing" build/tests/check_abstract.log
	@grep -q "FAIL obstructions on LVTN" build/tests/check_abstract.log
	@echo "test-check-abstract: the bad abstract failed as expected"

# timing model against the flat database
# A session of each at every corner: the flat one writes its figures and reference arrivals, and the
# wrapper's compares. Every corner runs, and the target fails if any of them does.
check-model:
	@mkdir -p $(BACKEND_REPORTS) $(dir $(MODEL_LOG))
	@failed=0; \
	for corner in $(MODEL_CORNERS); do \
	    MODEL_CHECK_CORNER=$$corner MODEL_CHECK_ROLE=flat $(HANDOFF_RUN) scripts/check_model.tcl \
	        && MODEL_CHECK_CORNER=$$corner MODEL_CHECK_ROLE=model MODEL_CHECK_LIB=$(MODEL_LIB) \
	            MODEL_CHECK_EARLY_LIB=$(MODEL_EARLY_LIB) sta -no_init -exit -threads 2 scripts/check_model.tcl \
	        || failed=1; \
	done > $(MODEL_LOG) 2>&1; \
	grep "^check_model:" $(MODEL_LOG) || tail -20 $(MODEL_LOG); \
	exit $$failed

# The model's setup of hn_req_valid is raised to 2 ns, about 2.1 ns above its own, so the group's setup
# figure must fall far below the flat one.
test-check-model: $(HANDOFF)/sf_slice_SS.lib
	@mkdir -p build/tests
	sed -f tests/cases/model_slow_arc.sed $< > build/tests/model_slow_arc.lib
	@! cmp -s $< build/tests/model_slow_arc.lib || { echo "test-check-model: the edit changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory check-model MODEL_CORNERS=SS MODEL_LIB=build/tests/model_slow_arc.lib \
	        MODEL_LOG=build/tests/check_model.log > /dev/null 2>&1; then \
	    cat build/tests/check_model.log; echo "test-check-model: the bad model passed"; exit 1; \
	fi
	@grep "FAIL" build/tests/check_model.log
	@awk '/^check_model: FAIL SS hn_req_ setup:/ { found = 1; apart = $$10 - $$7 } \
	    END { exit !(found && apart > 1000) }' build/tests/check_model.log \
	    || { echo "test-check-model: hn_req_ setup did not fall by 1 ns"; exit 1; }
	@echo "test-check-model: the bad model failed as expected"
