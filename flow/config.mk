export DESIGN_NAME = jcu
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
export VERILOG_FILES = $(shell python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join(os.path.join(sys.argv[2], f) for f in d["files"]))' $(DESIGN_JSON) $(PROJECT_DIR))
export SDC_FILE = $(FLOW_SDC)
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# the stock full and half adder map gives slow ripple adders at this size
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# keep every module so that cells can be counted by unit
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
