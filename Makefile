# host_lookup build

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BUILD = build/flow
NUM_CORES ?= 8
export FLOW_HOME PLATFORM_DIR BUILD NUM_CORES

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec

# Each tool takes NUM_CORES threads, so targets run one at a time
.NOTPARALLEL:

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES
SDC = constraints/host_lookup.sdc constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc
MODES = func mbist shift
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# ORFS synthesis
# DFFHQx4 and DFFLQx4 have no scan twin, so they are kept out here and the flops are swapped to
# SDFH and SDFL after placement. The platform overwrites DONT_USE_CELLS unless it is given here.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
ORFS_WORK = $(BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/host_lookup
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: synth floorplan pdn place scan_swap repair ir picture pictures flow-ci check-place check-floorplan early FORCE

synth: $(BUILD)/1_synth.odb $(BUILD)/1_synth_cells.txt
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
scan_swap: $(BUILD)/5_scan_swap.odb
repair: $(BUILD)/6_repair.odb
ir: $(BUILD)/7_ir.log
picture: $(BUILD)/host_lookup.png

# Stage keys
# A key holds the hash of its stage's inputs, chained to the previous key, and is rewritten only
# when that hash changes. The build folder is shared between checkouts, so dates alone must
# never start a stage again.
inputs_1_synth = design.json $(RTL_FILES) flow/config.mk flow/clock_gate.v flow/spare_group.v flow/spare_clock.v
inputs_1_synth_cells = $(BUILD)/1_synth.key flow/cell_count.tcl
inputs_2_floorplan = $(BUILD)/1_synth.key flow/kit.tcl flow/floorplan.tcl
inputs_3_pdn = $(BUILD)/2_floorplan.key flow/kit.tcl flow/pdn.tcl
inputs_4_place = $(BUILD)/3_pdn.key flow/kit.tcl flow/place.tcl flow/spares.tcl flow/control_regions.tcl $(SDC)
inputs_5_scan_swap = $(BUILD)/4_place.key flow/kit.tcl flow/scan_swap.tcl
inputs_6_repair = $(BUILD)/5_scan_swap.key flow/kit.tcl flow/repair.tcl flow/report_timing.tcl $(SDC)
inputs_7_ir = $(BUILD)/6_repair.key flow/kit.tcl flow/ir.tcl

$(BUILD)/%.key: FORCE
	@mkdir -p $(@D)
	@{ echo $(inputs_$*); cat $(inputs_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# synthesis
# ORFS goes by dates, so its results are cleared whenever the key has changed
$(BUILD)/1_synth.odb: $(BUILD)/1_synth.key
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/base/1_synth.odb $(ORFS_RESULTS)/base/1_2_yosys.v $(BUILD)/
	mv $(BUILD)/1_2_yosys.v $(BUILD)/1_synth.v

# Cells by unit, from a second synthesis that keeps every module
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/host_lookup
$(BUILD)/1_synth_cells.key: $(BUILD)/1_synth.key
$(BUILD)/1_synth_cells.txt: $(BUILD)/1_synth_cells.key | $(BUILD)/1_synth.odb
	$(ORFS) FLOW_VARIANT=hier clean_synth
	$(ORFS) FLOW_VARIANT=hier SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 $(ORFS_RESULTS)/hier/1_2_yosys.v
	tclsh flow/cell_count.tcl $(ORFS_REPORTS)/hier/synth_stat.txt $(ORFS_REPORTS)/base/synth_stat.txt $@

# own stages
$(BUILD)/2_floorplan.key: $(BUILD)/1_synth.key
$(BUILD)/3_pdn.key: $(BUILD)/2_floorplan.key
$(BUILD)/4_place.key: $(BUILD)/3_pdn.key
$(BUILD)/5_scan_swap.key: $(BUILD)/4_place.key
$(BUILD)/6_repair.key: $(BUILD)/5_scan_swap.key
$(BUILD)/7_ir.key: $(BUILD)/6_repair.key

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.key | $(BUILD)/1_synth.odb
	$(OPENROAD) -log $(BUILD)/2_floorplan.log flow/floorplan.tcl

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.key | $(BUILD)/2_floorplan.odb
	$(OPENROAD) -log $(BUILD)/3_pdn.log flow/pdn.tcl

$(BUILD)/4_place.odb: $(BUILD)/4_place.key | $(BUILD)/3_pdn.odb
	$(OPENROAD) -log $(BUILD)/4_place.log flow/place.tcl

$(BUILD)/5_scan_swap.odb: $(BUILD)/5_scan_swap.key | $(BUILD)/4_place.odb
	$(OPENROAD) -log $(BUILD)/5_scan_swap.log flow/scan_swap.tcl

$(BUILD)/6_repair.odb: $(BUILD)/6_repair.key | $(BUILD)/5_scan_swap.odb
	$(OPENROAD) -log $(BUILD)/6_repair.log flow/repair.tcl
	for mode in $(MODES); do \
		CORNERS=slow MODE=$$mode $(OPENROAD) -log $(BUILD)/6_repair_$$mode.rpt flow/report_timing.tcl; \
	done

$(BUILD)/7_ir.log: $(BUILD)/7_ir.key | $(BUILD)/6_repair.odb
	CORNERS=slow $(OPENROAD) -log $@.tmp flow/ir.tcl
	python3 scripts/power_sources.py $(BUILD) --check
	mv $@.tmp $@

$(BUILD)/host_lookup.png: $(BUILD)/6_repair.odb flow/picture.py
	openroad -no_init -no_splash -python -exit flow/picture.py $< $@

# Pictures of the final database: cells by top-level unit, the clock network by level, and the
# spare cells over the units
pictures: $(BUILD)/host_lookup_units.png
$(BUILD)/host_lookup_units.png: $(BUILD)/final.odb flow/pictures.py
	openroad -no_init -no_splash -python -exit flow/pictures.py $< $@ $(BUILD)/host_lookup_clock.png \
		$(BUILD)/host_lookup_spares.png

# CI flow
check-place: $(BUILD)/5_scan_swap.odb
	for mode in $(MODES); do \
		CORNERS=slow MODE=$$mode $(OPENROAD) -log $(BUILD)/check_place_$$mode.log flow/check_place.tcl; \
	done

early: $(BUILD)/5_scan_swap.odb
	signoff run signoff/host_lookup.toml -j $(NUM_CORES) --early $(BUILD)/5_scan_swap.odb --out $(BUILD)/early

check-floorplan: $(BUILD)/5_scan_swap.odb
	$(OPENROAD) -log $(BUILD)/check_floorplan.log flow/check_floorplan.tcl

flow-ci: check-place early check-floorplan

# The test command: function checks with mutants and coverage, then the flow through placement
.PHONY: ci function-ci
function-ci:
	signoff run signoff/host_lookup.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/ci/function

ci: function-ci flow-ci

include flow/scan.mk
include flow/handoff.mk
include flow/back_end.mk
include flow/checks.mk

# hand-off checks in make signoff
SIGNOFF_SCRIPTS += check-test-pins check-model mutant-proofs power-window latency-match spare-cells spare-fixes
