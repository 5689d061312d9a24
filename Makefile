SHELL := /bin/bash
CONFIG := signoff/sf_slice.toml
export TMPDIR ?= /tmp

.PHONY: all bench bench-eco1 bench-eco1-full model ci signoff slvt hold-classes test-gds-compare rebuilt-1.0 test-rebuilt-1.0

all: bench

-include flow/flow.mk
-include flow/backend.mk
-include flow/checks.mk
-include flow/handoff.mk
-include flow/eco.mk

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench -j 6

# the patched sources of release 1.1
bench-eco1: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff-bench-eco1 -j 6

bench-eco1-full: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench-eco1 -j 6

model:
	bash model/run.sh

# no shape above M7
upper-metal:
	$(PYTHON_EXE) scripts/check_upper_metal.py --gds build/views/sf_slice.gds --lef build/views/sf_slice.lef

test-upper-metal:
	@mkdir -p build/tests
	$(PYTHON_EXE) tests/cases/upper_metal_gds.py build/tests/upper_metal_bad.gds
	@if $(PYTHON_EXE) scripts/check_upper_metal.py --gds build/tests/upper_metal_bad.gds \
	        --lef tests/cases/upper_metal_bad.lef > build/tests/upper_metal.log 2>&1; then \
	    cat build/tests/upper_metal.log; echo "test-upper-metal: shapes on V7 and M8 passed"; exit 1; \
	fi
	@cat build/tests/upper_metal.log
	@test $$(grep -c "^FAIL" build/tests/upper_metal.log) -eq 2
	@echo "test-upper-metal: shapes on V7 and M8 failed as expected"

# continuous integration
CI_STEPS := bench test-platform test-upper-metal test-flow-checks test-check-floorplan \
	reset-xcheck test-reset-xcheck ci-flow scan-shift-placed test-scan-shift-placed bench-eco1

scan-shift-placed:
	$(MAKE) --no-print-directory scan-shift CHECK_NETLIST=build/sf_slice/placed.odb

test-scan-shift-placed:
	$(MAKE) --no-print-directory test-scan-shift CHECK_NETLIST=build/sf_slice/placed.odb

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# layout picture
picture-%:
	DB=build/sf_slice/$*.odb DUMP=build/sf_slice/$*.dump openroad -no_init -exit scripts/layout_dump.tcl > build/sf_slice/logs/picture_$*.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py --dump build/sf_slice/$*.dump --png runs/$*.png
	$(PYTHON_EXE) scripts/layout_picture.py --dump build/sf_slice/$*.dump --png runs/$*_small.png --width 600

# sign-off
# Builds every stage from the committed files, release 1.0 and the ECO of release 1.1 on it, then runs the
# project's own checks on both final databases and the whole sign-off command on both configurations, each in
# a folder of its own. Release 1.0's sign-off runs while the ECO is built. Every part runs, and the target fails
# if any of them does. SIGNOFF_FLAGS=--record writes both runs' figures to runs/signoff.csv.
SIGNOFF_OUT := build/signoff/sf_slice
ECO_SIGNOFF_OUT := build/signoff/sf_slice-eco1
SIGNOFF_FLAGS ?=
OWN_CHECKS := clock-report scan-shift reset-xcheck slvt check-floorplan upper-metal

slvt: build/sf_slice/final.odb
	DB=build/sf_slice/final.odb openroad -no_init -exit scripts/check_slvt.tcl

# hold buffers by path class
HOLD_DATABASE ?= build/sf_slice/final.odb
hold-classes: $(HOLD_DATABASE)
	DB=$(HOLD_DATABASE) openroad -no_init -exit scripts/hold_classes.tcl

signoff: views
	@failed=0; \
	signoff run $(CONFIG) --out $(SIGNOFF_OUT) -j 6 $(SIGNOFF_FLAGS) > build/signoff-sf_slice.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory eco-views || failed=1; \
	$(MAKE) --no-print-directory rebuilt-1.0 || failed=1; \
	for check in $(OWN_CHECKS); do \
	    echo "signoff: $$check"; \
	    $(MAKE) --no-print-directory $$check || { failed=1; echo "signoff: $$check FAILED"; }; \
	done; \
	for check in $(OWN_CHECKS); do \
	    echo "signoff: $$check of release 1.1"; \
	    $(ECO_MAKE) -o build/sf_slice/final.odb EARLY_DATABASE=build/sf_slice/final.odb $$check \
	        || { failed=1; echo "signoff: $$check of release 1.1 FAILED"; }; \
	done; \
	wait $$release || failed=1; \
	cat build/signoff-sf_slice.log; \
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) -j 6 $(SIGNOFF_FLAGS) || failed=1; \
	exit $$failed

# gds comparison on one added shape and on the same file
COMPARE_GDS ?= build/views/sf_slice.gds

test-gds-compare:
	@mkdir -p build/tests
	$(PYTHON_EXE) tests/cases/gds_extra_shape.py $(COMPARE_GDS) build/tests/gds_extra_shape.gds 50/0
	$(PYTHON_EXE) scripts/gds_compare.py --old $(COMPARE_GDS) --new build/tests/gds_extra_shape.gds \
	    --report build/tests/gds_compare_extra.log > /dev/null
	@grep -v unchanged build/tests/gds_compare_extra.log
	@grep -qxE "gds_compare: 50/0( M5)? changed 1 shapes in the XOR, area 1.0000 um2" build/tests/gds_compare_extra.log \
	    && grep -qxE "gds_compare: 1 of [0-9]+ layers changed: 50/0( M5)?" build/tests/gds_compare_extra.log \
	    || { echo "test-gds-compare: the added M5 shape was not found as the only change"; exit 1; }
	$(PYTHON_EXE) scripts/gds_compare.py --old $(COMPARE_GDS) --new $(COMPARE_GDS) \
	    --report build/tests/gds_compare_same.log > /dev/null
	@tail -n 1 build/tests/gds_compare_same.log
	@grep -qxE "gds_compare: 0 of [0-9]+ layers changed: none" build/tests/gds_compare_same.log \
	    || { echo "test-gds-compare: the file differs from itself"; exit 1; }
	@echo "test-gds-compare: the added M5 shape was found alone and the file equals itself"

# release 1.0 rebuilt
# Every stage database of a rebuild must carry the SHA-256 of release 1.0's (run r15).
RELEASE_SUMS ?= runs/release_1.0.sha256

rebuilt-1.0:
	@sha256sum -c $(RELEASE_SUMS) | sed 's/^/rebuilt-1.0: /'; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "rebuilt-1.0: every stage database equals release 1.0's"; \
	else echo "rebuilt-1.0: FAIL, a stage database differs from release 1.0's"; fi; exit $$status

test-rebuilt-1.0:
	@mkdir -p build/tests
	sed '3s/^./0/; 3s/^00/11/' $(RELEASE_SUMS) > build/tests/release_bad.sha256
	@! cmp -s $(RELEASE_SUMS) build/tests/release_bad.sha256 || { echo "test-rebuilt-1.0: the edit changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory rebuilt-1.0 RELEASE_SUMS=build/tests/release_bad.sha256 > build/tests/rebuilt.log 2>&1; then \
	    cat build/tests/rebuilt.log; echo "test-rebuilt-1.0: a wrong sum passed"; exit 1; fi
	@grep "FAIL" build/tests/rebuilt.log
	@echo "test-rebuilt-1.0: a wrong sum failed as expected"
