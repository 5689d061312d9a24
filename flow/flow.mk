FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_THREADS := 8
PLATFORM_BUILD := build/platform/asap7_7m
SLICE_BUILD := build/sf_slice
STAMPS := $(SLICE_BUILD)/stamps
FLOW_LOGS := $(SLICE_BUILD)/logs
ORFS_WORK := build/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/sf_slice/base

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STAGE_SETTINGS := flow/settings.tcl scripts/flow_checks.tcl

# Yosys's abc hangs under a dumb terminal with a long temporary path.
# The stages time func with scan_en held at 0. The scan flip-flops check SI whatever SE is, so the shift paths
# are still seen by repair, and func has the short core period.
# CORE_PERIOD_PS, when set, replaces the func core period of the SDC's table for a study of another clock grade.
CORE_PERIOD_PS ?=
FLOW_ENV := TMPDIR=/tmp TERM=xterm SIGNOFF_MODE=func CORE_PERIOD_PS=$(CORE_PERIOD_PS)
OPENROAD_RUN := $(FLOW_ENV) openroad -no_init -exit -threads $(FLOW_THREADS)

# The platform assigns DONT_USE_CELLS itself, so the whole list goes on the command line.
# DFFHQx4 has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# A stamp holds the checksums of a stage's inputs and changes only when they do.
define refresh_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; $(if $(CORE_PERIOD_PS),echo 'CORE_PERIOD_PS $(CORE_PERIOD_PS)';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_logged
	@mkdir -p $(FLOW_LOGS)
	@echo "$(1): log in $(FLOW_LOGS)/$(1).log"
	@start=$$(date +%s); \
	if ( $(2) ) > $(FLOW_LOGS)/$(1).log 2>&1; then \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -40 $(FLOW_LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; \
	fi
endef

.PHONY: platform synth floorplan place place-global place-spares early check-floorplan \
	test-platform test-check-floorplan test-flow-checks ci-flow stage-inputs

stage-inputs:

# platform
PLATFORM_MANIFEST := $(PLATFORM_BUILD)/manifest.sha256
KIT := $(FLOW_HOME)/platforms/asap7
KIT_EDITED := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules \
	$(KIT)/KLayout/asap7.lyt $(KIT)/KLayout/asap7.lyp $(KIT)/openRoad/make_tracks.tcl

platform: $(PLATFORM_MANIFEST)

$(STAMPS)/platform: stage-inputs
	$(call refresh_stamp,scripts/setup_platform.tcl $(KIT_EDITED),)

$(PLATFORM_MANIFEST): $(STAMPS)/platform
	$(call run_logged,platform,tclsh scripts/setup_platform.tcl -out $(PLATFORM_BUILD))
	@cd $(PLATFORM_BUILD) && find . -type f ! -name manifest.sha256 | sort | xargs sha256sum > manifest.sha256

test-platform:
	@mkdir -p build/tests
	@if tclsh scripts/setup_platform.tcl -out build/tests/platform \
	        -tech_lef tests/cases/tech_without_m8.lef > build/tests/platform.log 2>&1; then \
	    echo "test-platform: a technology LEF without M8 was accepted"; exit 1; \
	fi
	@grep "ERROR" build/tests/platform.log
	@grep -q "no LAYER M8 section to delete" build/tests/platform.log
	@echo "test-platform: the bad technology LEF was refused as expected"

# synthesis
synth: $(SLICE_BUILD)/synth.v

$(STAMPS)/synth: $(PLATFORM_MANIFEST) stage-inputs
	$(call refresh_stamp,design.json $(RTL_FILES) flow/config.mk constraints/sf_slice.sdc $(PLATFORM_MANIFEST),$(SYNTH_DONT_USE))

$(SLICE_BUILD)/synth.v: $(STAMPS)/synth
	$(call run_logged,synth,$(FLOW_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) \
	    DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth synth)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/sf_slice/base/synth_stat.txt $(SLICE_BUILD)/synth_stat.txt
	@grep -E "[0-9] cells$$|Chip area" $(SLICE_BUILD)/synth_stat.txt | head -2

# floorplan and power grid
floorplan: $(SLICE_BUILD)/power_grid.odb

$(STAMPS)/floorplan: $(SLICE_BUILD)/synth.v stage-inputs
	$(call refresh_stamp,$< constraints/sf_slice.sdc constraints/sf_slice_slot.tcl scripts/floorplan.tcl $(STAGE_SETTINGS) $(PLATFORM_MANIFEST),)

$(SLICE_BUILD)/floorplan.odb: $(STAMPS)/floorplan
	$(call run_logged,floorplan,$(OPENROAD_RUN) scripts/floorplan.tcl)

$(STAMPS)/power_grid: $(SLICE_BUILD)/floorplan.odb stage-inputs
	$(call refresh_stamp,$< scripts/power_grid.tcl $(STAGE_SETTINGS),)

$(SLICE_BUILD)/power_grid.odb: $(STAMPS)/power_grid
	$(call run_logged,power_grid,$(OPENROAD_RUN) scripts/power_grid.tcl)

# placement with scan
place: $(SLICE_BUILD)/placed.odb
place-global: $(SLICE_BUILD)/global_place.odb
place-spares: $(SLICE_BUILD)/spares.odb

$(STAMPS)/scan_swap: $(SLICE_BUILD)/power_grid.odb stage-inputs
	$(call refresh_stamp,$< scripts/scan_swap.tcl $(STAGE_SETTINGS),)

$(SLICE_BUILD)/scan_swap.odb: $(STAMPS)/scan_swap
	$(call run_logged,scan_swap,$(OPENROAD_RUN) scripts/scan_swap.tcl)

$(STAMPS)/global_place: $(SLICE_BUILD)/scan_swap.odb stage-inputs
	$(call refresh_stamp,$< constraints/sf_slice.sdc scripts/global_place.tcl scripts/scan_stitch.tcl scripts/scan_units.tcl $(STAGE_SETTINGS),)

$(SLICE_BUILD)/global_place.odb: $(STAMPS)/global_place
	$(call run_logged,global_place,$(OPENROAD_RUN) scripts/global_place.tcl)

$(STAMPS)/spares: $(SLICE_BUILD)/global_place.odb stage-inputs
	$(call refresh_stamp,$< scripts/spare_cells.tcl scripts/spare_units.tcl $(STAGE_SETTINGS),)

$(SLICE_BUILD)/spares.odb: $(STAMPS)/spares
	$(call run_logged,spares,$(OPENROAD_RUN) scripts/spare_cells.tcl)
	@grep "^spare_cells:" $(FLOW_LOGS)/spares.log

$(STAMPS)/place: $(SLICE_BUILD)/spares.odb stage-inputs
	$(call refresh_stamp,$< constraints/sf_slice.sdc scripts/place.tcl $(STAGE_SETTINGS),)

$(SLICE_BUILD)/placed.odb: $(STAMPS)/place
	$(call run_logged,place,$(OPENROAD_RUN) scripts/place.tcl)

# checks
EARLY_DATABASE ?= $(SLICE_BUILD)/placed.odb

early: $(EARLY_DATABASE)
	signoff run $(CONFIG) --early $(EARLY_DATABASE) --out build/signoff-early

check-floorplan: $(EARLY_DATABASE)
	CHECK_DATABASE=$(EARLY_DATABASE) $(OPENROAD_RUN) scripts/check_floorplan.tcl

test-check-floorplan: $(EARLY_DATABASE)
	@mkdir -p build/tests
	@if CHECK_DATABASE=$(EARLY_DATABASE) CHECK_SETTINGS=tests/cases/floorplan_settings.tcl \
	        $(OPENROAD_RUN) scripts/check_floorplan.tcl > build/tests/check_floorplan.log 2>&1; then \
	    echo "test-check-floorplan: the bad settings passed"; exit 1; \
	fi
	@grep "^FAIL die .*settings ask for 228.096" build/tests/check_floorplan.log
	@grep "^FAIL routing layers" build/tests/check_floorplan.log
	@echo "test-check-floorplan: the bad settings failed as expected"
	@DB=$(EARLY_DATABASE) OUT=build/tests/floorplan_moved.odb $(OPENROAD_RUN) tests/cases/floorplan_moved.tcl \
	    > build/tests/floorplan_moved.log 2>&1 || { tail -20 build/tests/floorplan_moved.log; exit 1; }
	@if CHECK_DATABASE=build/tests/floorplan_moved.odb \
	        $(OPENROAD_RUN) scripts/check_floorplan.tcl > build/tests/check_floorplan_moved.log 2>&1; then \
	    echo "test-check-floorplan: the moved pin and the wrong die passed"; exit 1; \
	fi
	@grep "^FAIL die .*the die is 228.096 x 153.120" build/tests/check_floorplan_moved.log
	@grep "^FAIL .* pins at their places.*hn_req_valid is at" build/tests/check_floorplan_moved.log
	@echo "test-check-floorplan: the moved pin and the wrong die failed as expected"

test-flow-checks: $(SLICE_BUILD)/placed.odb
	@mkdir -p build/tests
	@$(OPENROAD_RUN) tests/cases/flow_checks.tcl > build/tests/flow_checks.log 2>&1 \
	    || { grep -E "refused|NOT REFUSED|flow checks" build/tests/flow_checks.log; exit 1; }
	@grep -E "refused|flow checks" build/tests/flow_checks.log

# continuous integration
ci-flow: platform synth floorplan place early check-floorplan
