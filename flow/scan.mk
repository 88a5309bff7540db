# Scan stitching, test pin map, chain check and scan shift simulation

SIM = build/sim

.PHONY: scan_stitch test-pins chain-lengths cell-models scan-sim

scan_stitch: $(BUILD)/7_scan_stitch.odb

inputs_7_scan_stitch = $(BUILD)/6_repair.key flow/kit.tcl flow/scan_stitch.tcl constraints/func.sdc
inputs_cell_models = scripts/cell_models.py scripts/asap7_clock_gate.v

$(BUILD)/7_scan_stitch.key: $(BUILD)/6_repair.key

$(BUILD)/7_scan_stitch.odb: $(BUILD)/7_scan_stitch.key | $(BUILD)/6_repair.odb
	$(OPENROAD) -log $(BUILD)/7_scan_stitch.log flow/scan_stitch.tcl

$(BUILD)/7_scan_stitch.v: $(BUILD)/7_scan_stitch.odb

# The pin map is committed, so it is written only on request
test-pins: $(BUILD)/7_scan_stitch.odb
	openroad -no_init -no_splash -python -exit scripts/scan_pinmap.py $(BUILD)/7_scan_stitch.odb doc/test_pins.rst

# Checks take the final database and netlist once the flow has a final stage. Set SCAN_STAGE to
# 7_scan_stitch to check the stitched database alone.
SCAN_STAGE ?= $(if $(wildcard flow/finish.tcl),final,7_scan_stitch)
SCAN_ODB = $(BUILD)/$(SCAN_STAGE).odb
SCAN_NETLIST = $(BUILD)/$(SCAN_STAGE).v

chain-lengths: $(SCAN_ODB)
	openroad -no_init -no_splash -python -exit scripts/chain_lengths.py $(SCAN_ODB) doc/test_pins.rst

# gate-level cell models
cell-models: $(SIM)/asap7_cells.v

$(SIM)/asap7_cells.v: $(BUILD)/cell_models.key
	python3 scripts/cell_models.py $@

scan-sim: $(SIM)/asap7_cells.v $(SCAN_NETLIST)
	python3 scripts/scan_sim.py --netlist $(SCAN_NETLIST) --models $(SIM)/asap7_cells.v \
		--work $(SIM)/scan_shift --jobs $(NUM_CORES)
