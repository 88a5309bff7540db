export DESIGN_NAME = host_lookup
export PLATFORM = asap7

# sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES = $(filter-out rtl/clock_gate.sv rtl/spare_group.sv rtl/spare_clock.sv,$(RTL_FILES)) flow/clock_gate.v flow/spare_group.v flow/spare_clock.v
export SDC_FILE = constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 800
export SYNTH_HIERARCHICAL = 0
export SKIP_REPORT_METRICS = 1
