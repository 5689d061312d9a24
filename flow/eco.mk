ECO := eco1
ECO_BUILD := build/$(ECO)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCH := eco/status_errors.patch
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_ORFS := $(ECO_BUILD)/orfs
ECO_CONFIG := signoff/sf_slice_$(ECO).toml
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
TB_FILES := $(sort $(BENCH_FILES) $(wildcard tb/*.sv))

.PHONY: eco-source eco-synth eco-bench

# patched sources
# The committed rtl/ and tb/ stay those of release 1.0. A copy of them under build/ takes the patch, and a
# design file of the copy names its paths from the project's root for the sign-off command.
eco-source: $(ECO_SOURCE)/design.json

$(ECO_STAMPS)/source: stage-inputs
	$(call refresh_stamp,design.json $(RTL_FILES) $(TB_FILES) $(ECO_PATCH),)

$(ECO_SOURCE)/design.json: $(ECO_STAMPS)/source
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	cp --parents $(RTL_FILES) $(TB_FILES) $(ECO_SOURCE)/
	patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open("design.json")); p = sys.argv[1] + "/"; \
	    d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	    d["model"] = p + d["model"]; json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO_SOURCE)

# synthesis of the patched RTL, with the settings of release 1.0
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_STAMPS)/synth: $(ECO_SOURCE)/design.json $(PLATFORM_MANIFEST) stage-inputs
	$(call refresh_stamp,$(ECO_SOURCE)/design.json $(addprefix $(ECO_SOURCE)/,$(RTL_FILES)) flow/config.mk constraints/sf_slice.sdc $(PLATFORM_MANIFEST),$(SYNTH_DONT_USE))

$(ECO_BUILD)/synth.v: $(ECO_STAMPS)/synth
	$(call run_logged,$(ECO)_synth,$(FLOW_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_ORFS) NUM_CORES=$(FLOW_THREADS) \
	    VERILOG_FILES="$(addprefix $(CURDIR)/$(ECO_SOURCE)/,$(RTL_FILES))" \
	    DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth synth)
	cp $(ECO_ORFS)/results/asap7/sf_slice/base/1_2_yosys.v $@
	cp $(ECO_ORFS)/reports/asap7/sf_slice/base/synth_stat.txt $(ECO_BUILD)/synth_stat.txt
	@grep -E "[0-9] cells$$|Chip area" $(ECO_BUILD)/synth_stat.txt | head -2

# netlist patch
# The patched netlist's changed logic, cut where the release netlist already has the same function.
ECO_PREFIX := $(ECO)_
ECO_TREE := $(ECO_BUILD)
ECO_SLICE := $(ECO_TREE)/build/sf_slice

.PHONY: eco-patch eco-tree eco-stage eco-finish eco-views picture-eco1 eco-layers eco-prove eco-prove-all test-eco-prove

eco-patch: $(ECO_BUILD)/patch.txt

$(ECO_STAMPS)/patch: $(ECO_BUILD)/synth.v $(SLICE_BUILD)/synth.v stage-inputs
	$(call refresh_stamp,$(ECO_BUILD)/synth.v $(SLICE_BUILD)/synth.v scripts/eco_patch.py $(PLATFORM_MANIFEST),$(ECO_PREFIX))

$(ECO_BUILD)/patch.txt: $(ECO_STAMPS)/patch
	python3 scripts/eco_patch.py --old $(SLICE_BUILD)/synth.v --new $(ECO_BUILD)/synth.v \
	    --liberty $(PLATFORM_BUILD)/lib/NLDM/*_SS_*.lib* --prefix $(ECO_PREFIX) --out $@.new > $(ECO_BUILD)/patch.log
	@grep -v "eco_patch: changed\|eco_patch: new" $(ECO_BUILD)/patch.log
	@mv $@.new $@

# stage folder
# The ECO's database takes the place of release 1.0's in a folder of its own, laid out as the project's root,
# so that the finishing, view and check scripts of release 1.0 run on it unchanged.
eco-tree:
	@mkdir -p $(ECO_SLICE)
	@for item in Makefile flow scripts constraints signoff tests design.json; do \
	    ln -sfn $(CURDIR)/$$item $(ECO_TREE)/$$item; \
	done
	@ln -sfn $(CURDIR)/$(ECO_SOURCE)/rtl $(ECO_TREE)/rtl
	@ln -sfn $(CURDIR)/$(ECO_SOURCE)/tb $(ECO_TREE)/tb
	@ln -sfn $(CURDIR)/build/platform $(ECO_TREE)/build/platform
	@ln -sfn $(CURDIR)/$(SLICE_BUILD)/floorplan.odb $(ECO_SLICE)/floorplan.odb
	@ln -sfn $(CURDIR)/$(ECO_BUILD)/synth.v $(ECO_SLICE)/synth.v

# functional ECO on the release 1.0 database
eco-stage: $(ECO_SLICE)/final.odb

$(ECO_STAMPS)/eco: $(SLICE_BUILD)/final.odb $(ECO_BUILD)/patch.txt stage-inputs
	$(call refresh_stamp,$(SLICE_BUILD)/final.odb $(ECO_BUILD)/patch.txt scripts/functional_eco.tcl $(BACKEND_SETTINGS),)

$(ECO_SLICE)/final.odb: $(ECO_STAMPS)/eco | eco-tree
	$(call run_logged,$(ECO),cd $(ECO_TREE) && ECO_START=$(CURDIR)/$(SLICE_BUILD)/final.odb \
	    ECO_PATCH=$(CURDIR)/$(ECO_BUILD)/patch.txt ECO_PREFIX=$(ECO_PREFIX) $(BACKEND_RUN) scripts/functional_eco.tcl)
	@grep -E "^eco" $(FLOW_LOGS)/$(ECO).log | grep -v "removed dead\|placed at" | tail -20

# finishing and views of the ECO database, by the stage rules of release 1.0 in the stage folder
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_TREE)

eco-finish: $(ECO_SLICE)/final.odb eco-tree
	$(ECO_MAKE) -o build/sf_slice/final.odb finish

eco-views: eco-finish
	$(ECO_MAKE) -o build/sf_slice/final.odb -o build/sf_slice/final.gds views

# layout picture of release 1.1, the ECO's cells marked
picture-eco1: $(ECO_SLICE)/final.odb
	DB=$(ECO_SLICE)/final.odb DUMP=$(ECO_BUILD)/final.dump MARK_PATCH=$(ECO_BUILD)/patch.txt \
	    openroad -no_init -exit scripts/layout_dump.tcl > $(ECO_BUILD)/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py --dump $(ECO_BUILD)/final.dump --png runs/release_1.1.png
	$(PYTHON_EXE) scripts/layout_picture.py --dump $(ECO_BUILD)/final.dump --png runs/release_1.1_small.png --width 600

# masks that the ECO changes
eco-layers: $(ECO_SLICE)/final.gds
	$(PYTHON_EXE) scripts/gds_compare.py --old $(SLICE_BUILD)/final.gds --new $(ECO_SLICE)/final.gds \
	    --report $(ECO_BUILD)/layers.rpt > /dev/null
	@grep -v unchanged $(ECO_BUILD)/layers.rpt

# proof of the netlist patch
# eco-prove proves the pins that the patch touches and that every other sequential input keeps its release
# driver. eco-prove-all also proves every register input and output port against the patched netlist, which
# covers a change that the patch missed (about 16 minutes).
eco-prove: $(ECO_BUILD)/patch.txt
	$(PYTHON_EXE) scripts/eco_prove.py --old $(SLICE_BUILD)/synth.v --new $(ECO_BUILD)/synth.v \
	    --patch $(ECO_BUILD)/patch.txt --work $(ECO_BUILD)/prove

eco-prove-all: $(ECO_BUILD)/patch.txt
	$(PYTHON_EXE) scripts/eco_prove.py --old $(SLICE_BUILD)/synth.v --new $(ECO_BUILD)/synth.v \
	    --patch $(ECO_BUILD)/patch.txt --work $(ECO_BUILD)/prove_all --all --timeout 3600

test-eco-prove: $(ECO_BUILD)/patch.txt
	@mkdir -p build/tests
	sed -f tests/cases/eco_prove_bad.sed $(ECO_BUILD)/patch.txt > build/tests/eco_prove_bad.txt
	@if cmp -s $(ECO_BUILD)/patch.txt build/tests/eco_prove_bad.txt; then \
	    echo "test-eco-prove: the damage did not apply to the patch"; exit 1; \
	fi
	@if $(PYTHON_EXE) scripts/eco_prove.py --old $(SLICE_BUILD)/synth.v --new $(ECO_BUILD)/synth.v \
	        --patch build/tests/eco_prove_bad.txt --work build/tests/eco_prove > build/tests/eco_prove.log 2>&1; then \
	    cat build/tests/eco_prove.log; echo "test-eco-prove: the damaged patch passed"; exit 1; \
	fi
	@cat build/tests/eco_prove.log
	@grep -qxF 'eco_prove: FAIL u_regs.core_rdata[1]$$_SDFF_PN0_/D differs from build/eco1/synth.v' build/tests/eco_prove.log \
	    || { echo "test-eco-prove: no FAIL line for u_regs.core_rdata[1]"; exit 1; }
	@echo "test-eco-prove: the damaged patch failed at u_regs.core_rdata[1]"
