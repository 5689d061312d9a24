PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME = sf_slice
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7_7m

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/sf_slice.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis
# abc's delay target is the func core period of the SDC's table, which the flow's own period search cannot read.
CORE_PERIOD_TABLE := $(shell sed -n '/^set clock_periods {/,/^}/p' $(SDC_FILE) | \
    { cat; echo 'puts [dict get $$clock_periods func clk_core]'; } | tclsh)
export ABC_CLOCK_PERIOD_IN_PS := $(or $(CORE_PERIOD_PS),$(CORE_PERIOD_TABLE))
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
# the kit's adder map (FAx1, HAxp5) gives slow carry chains at this size
export ADDER_MAP_FILE =

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
