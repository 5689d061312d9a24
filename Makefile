SHELL := /bin/bash
CONFIG := signoff/sf_slice_8533.toml
export TMPDIR ?= /tmp

.PHONY: all bench model ci signoff slvt hold-classes endpoint-classes

all: bench

-include flow/flow.mk
-include flow/backend.mk
-include flow/checks.mk
-include flow/handoff.mk
-include flow/lockstep.mk

# Each bench build peaks near 5 GB in one compiler process, and the faults check builds its eleven copies at
# once, so twelve jobs ran past 48 GB.
BENCH_JOBS ?= 6

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff-bench -j $(BENCH_JOBS)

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
CI_STEPS := bench test-platform test-upper-metal test-flow-checks test-check-floorplan test-check-spares \
	reset-xcheck test-reset-xcheck ci-flow scan-shift-placed test-scan-shift-placed check-spares-placed

scan-shift-placed:
	$(MAKE) --no-print-directory scan-shift CHECK_NETLIST=build/sf_slice/placed.odb

test-scan-shift-placed:
	$(MAKE) --no-print-directory test-scan-shift CHECK_NETLIST=build/sf_slice/placed.odb

check-spares-placed:
	$(MAKE) --no-print-directory check-spares SPARE_DATABASE=build/sf_slice/placed.odb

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
# Builds every stage from the committed files, then runs the project's own checks on the final database while
# the whole sign-off command runs in a folder of its own. Every part runs, and the target fails if any of them
# does. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT := build/signoff/sf_slice_8533
SIGNOFF_FLAGS ?=
OWN_CHECKS := clock-report scan-shift reset-xcheck slvt check-floorplan upper-metal check-spares

slvt: build/sf_slice/final.odb
	DB=build/sf_slice/final.odb openroad -no_init -exit scripts/check_slvt.tcl

# hold buffers by path class
HOLD_DATABASE ?= build/sf_slice/final.odb
hold-classes: $(HOLD_DATABASE)
	DB=$(HOLD_DATABASE) openroad -no_init -exit scripts/hold_classes.tcl

# the worst endpoints by class and unit, at placement unless another database is named
ENDPOINT_DATABASE ?= build/sf_slice/placed.odb
endpoint-classes: $(ENDPOINT_DATABASE)
	DB=$(ENDPOINT_DATABASE) $(OPENROAD_RUN) scripts/endpoint_classes.tcl

signoff: views
	@failed=0; \
	signoff run $(CONFIG) --out $(SIGNOFF_OUT) -j 6 $(SIGNOFF_FLAGS) > build/signoff-sf_slice.log 2>&1 & run=$$!; \
	for check in $(OWN_CHECKS); do \
	    echo "signoff: $$check"; \
	    $(MAKE) --no-print-directory $$check || { failed=1; echo "signoff: $$check FAILED"; }; \
	done; \
	wait $$run || failed=1; \
	cat build/signoff-sf_slice.log; \
	exit $$failed
