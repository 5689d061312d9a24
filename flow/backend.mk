BACKEND_THREADS := 4
OPENROAD_BACKEND := openroad -no_init -exit -threads $(BACKEND_THREADS)
BACKEND_RUN := $(FLOW_ENV) $(OPENROAD_BACKEND)
BACKEND_REPORTS := $(SLICE_BUILD)/reports
VIEWS := build/views
VIEW_CORNERS := SS TT FF
CLOCK_MODES := func shift
CLOCK_CORNERS := SS TT FF
CLOCK_DATABASE ?= $(SLICE_BUILD)/final.odb
BACKEND_SETTINGS := $(STAGE_SETTINGS) scripts/libraries.tcl constraints/sf_slice.sdc $(PLATFORM_BUILD)/config.mk

.PHONY: cts route eco eco-vias finish views clock-report test-clock-report

# clock tree
cts: $(SLICE_BUILD)/cts.odb

$(STAMPS)/cts: $(SLICE_BUILD)/placed.odb stage-inputs
	$(call refresh_stamp,$< scripts/cts.tcl scripts/scan_restitch.tcl scripts/scan_units.tcl $(BACKEND_SETTINGS),)

$(SLICE_BUILD)/cts.odb: $(STAMPS)/cts
	$(call run_logged,cts,$(BACKEND_RUN) scripts/cts.tcl)

# routing
route: $(SLICE_BUILD)/routed.odb

$(STAMPS)/route: $(SLICE_BUILD)/cts.odb stage-inputs
	$(call refresh_stamp,$< scripts/route.tcl $(BACKEND_SETTINGS),)

$(SLICE_BUILD)/routed.odb: $(STAMPS)/route
	$(call run_logged,route_trunk,ROUTE_PASS=trunk $(BACKEND_RUN) scripts/route.tcl)
	@grep -E "^trunk:" $(FLOW_LOGS)/route_trunk.log
	$(call run_logged,route,$(BACKEND_RUN) scripts/route.tcl)
	@grep -E "detailed route:|GRT-0018|^trunk:" $(FLOW_LOGS)/route.log

# ECO
eco: $(SLICE_BUILD)/final.odb

$(STAMPS)/eco: $(SLICE_BUILD)/routed.odb stage-inputs
	$(call refresh_stamp,$< $(SLICE_BUILD)/routed.spef scripts/eco.tcl scripts/eco_extract.tcl $(BACKEND_SETTINGS),$(ECO_SPEF))

$(SLICE_BUILD)/final.odb: $(STAMPS)/eco
	$(call run_logged,eco,$(BACKEND_RUN) scripts/eco.tcl)
	@grep -E "^eco|^routed:|^trunk:" $(FLOW_LOGS)/eco.log

# V1 corner spacing
# The step edits final.odb in place, so its own mark follows the database that it wrote.
eco-vias: $(SLICE_BUILD)/eco_vias.done

$(STAMPS)/eco_vias: $(STAMPS)/eco stage-inputs
	$(call refresh_stamp,$(STAMPS)/eco scripts/eco_vias.tcl $(BACKEND_SETTINGS),)

$(SLICE_BUILD)/eco_vias.done: $(STAMPS)/eco_vias $(SLICE_BUILD)/final.odb
	$(call run_logged,eco_vias,$(BACKEND_RUN) scripts/eco_vias.tcl)
	@grep -E "^eco_vias:" $(FLOW_LOGS)/eco_vias.log
	@touch $@

# finishing: checks, DEF, parasitics and GDS
finish: $(SLICE_BUILD)/final.gds

$(STAMPS)/finish: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/eco_vias.done stage-inputs
	$(call refresh_stamp,$< scripts/finish.tcl scripts/stream_gds.py $(BACKEND_SETTINGS),)

$(SLICE_BUILD)/final.gds: $(STAMPS)/finish
	$(call run_logged,finish,$(BACKEND_RUN) scripts/finish.tcl)
	$(call run_logged,stream_gds,$(PYTHON_EXE) scripts/stream_gds.py --def $(SLICE_BUILD)/final.def \
	    --platform $(PLATFORM_BUILD) --macro-lef $(PLATFORM_BUILD)/lef/fakeram_256x128.lef --out $@)

# hand-off views
views: $(VIEWS)/sf_slice.lef

$(STAMPS)/views: $(SLICE_BUILD)/final.gds stage-inputs
	$(call refresh_stamp,$< $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.spef scripts/views.tcl \
	    scripts/timing_model.tcl $(BACKEND_SETTINGS),)

# The timing model of each corner is characterized in a session of its own, the three side by side.
$(VIEWS)/sf_slice.lef: $(STAMPS)/views
	@mkdir -p $(VIEWS)
	$(call run_logged,views,$(BACKEND_RUN) scripts/views.tcl)
	@for corner in $(VIEW_CORNERS); do \
	    echo "views: timing model $$corner, log in $(FLOW_LOGS)/timing_model_$$corner.log"; \
	    VIEW_CORNER=$$corner $(BACKEND_RUN) scripts/timing_model.tcl > $(FLOW_LOGS)/timing_model_$$corner.log 2>&1 & \
	done; \
	failed=0; \
	for corner in $(VIEW_CORNERS); do wait -n || failed=1; done; \
	for corner in $(VIEW_CORNERS); do \
	    grep "^timing_model:" $(FLOW_LOGS)/timing_model_$$corner.log || tail -20 $(FLOW_LOGS)/timing_model_$$corner.log; \
	done; \
	if [ $$failed -ne 0 ]; then rm -f $@; exit 1; fi
	$(PYTHON_EXE) scripts/check_upper_metal.py --gds $(VIEWS)/sf_slice.gds --lef $(VIEWS)/sf_slice.lef

# clock tree figures
# One session for each mode and corner. Every one runs, and the target fails if any of them does.
clock-report: $(CLOCK_DATABASE)
	@mkdir -p $(BACKEND_REPORTS)
	@failed=0; \
	for mode in $(CLOCK_MODES); do \
	    for corner in $(CLOCK_CORNERS); do \
	        report=$(BACKEND_REPORTS)/clock_$${mode}_$$corner.rpt; \
	        $(FLOW_ENV) SIGNOFF_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_DATABASE=$(CLOCK_DATABASE) \
	            $(OPENROAD_BACKEND) scripts/clock_report.tcl > $$report 2>&1 || failed=1; \
	        grep "^clock_report:" $$report || { tail -5 $$report; failed=1; }; \
	    done; \
	done; \
	exit $$failed

test-clock-report: $(SLICE_BUILD)/cts.odb
	@mkdir -p build/tests
	@if CLOCK_DATABASE=$(SLICE_BUILD)/cts.odb CLOCK_CORNER=SS CLOCK_LIMITS=tests/cases/clock_limits_tight.tcl \
	        $(BACKEND_RUN) scripts/clock_report.tcl > build/tests/clock_report.log 2>&1; then \
	    echo "test-clock-report: the tight limits passed"; exit 1; \
	fi
	@grep "FAIL" build/tests/clock_report.log | head -8
	@grep -q "FAIL func SS insertion" build/tests/clock_report.log
	@grep -q "FAIL func SS skew" build/tests/clock_report.log
	@grep -q "FAIL func SS clock slew" build/tests/clock_report.log
	@echo "test-clock-report: the tight limits failed as expected"
