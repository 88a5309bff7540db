# Clock tree, routing, final database, GDS, hand-off views and sign-off

KLAYOUT = klayout
CORNERS_BOTH = slow fast
CTS_INPUT_STAGE = $(if $(wildcard flow/scan_stitch.tcl),7_scan_stitch,6_repair)
SIGNOFF_SCRIPTS = insertion-delay slvt-share reset-sim scan-sim chain-lengths check-floorplan
HANDOFF = $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/final.sdc \
	$(BUILD)/host_lookup.lef $(BUILD)/host_lookup_slow.lib $(BUILD)/host_lookup_fast.lib

.PHONY: cts route final gds views handoff signoff

cts: $(BUILD)/8_cts.odb
route: $(BUILD)/9_route.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/host_lookup.lef $(BUILD)/host_lookup_slow.lib $(BUILD)/host_lookup_fast.lib
handoff: $(HANDOFF)

inputs_8_cts = $(BUILD)/$(CTS_INPUT_STAGE).key flow/kit.tcl flow/cts.tcl flow/hold.tcl flow/cts_report.tcl $(SDC)
inputs_9_route = $(BUILD)/8_cts.key flow/kit.tcl flow/route.tcl $(SDC)
inputs_10_final = $(BUILD)/9_route.key flow/kit.tcl flow/finish.tcl $(SDC)
inputs_11_gds = $(BUILD)/10_final.key flow/gds.py
inputs_12_views = $(BUILD)/10_final.key flow/kit.tcl flow/views.tcl $(SDC)

$(BUILD)/8_cts.key: $(BUILD)/$(CTS_INPUT_STAGE).key
$(BUILD)/9_route.key: $(BUILD)/8_cts.key
$(BUILD)/10_final.key: $(BUILD)/9_route.key
$(BUILD)/11_gds.key: $(BUILD)/10_final.key
$(BUILD)/12_views.key: $(BUILD)/10_final.key

# clock tree
# The tree and the func repair come first, then hold in shift, then the clock and SRAM-pin hold
# reports of every mode at SS and FF.
$(BUILD)/8_cts.odb: $(BUILD)/8_cts.key | $(BUILD)/$(CTS_INPUT_STAGE).odb
	CTS_INPUT=$(BUILD)/$(CTS_INPUT_STAGE).odb $(OPENROAD) -log $(BUILD)/8_cts.log flow/cts.tcl
	$(OPENROAD) -log $(BUILD)/8_cts_shift.log flow/hold.tcl
	for mode in $(MODES); do \
		for corner in $(CORNERS_BOTH); do \
			CORNERS=$$corner MODE=$$mode $(OPENROAD) -log $(BUILD)/8_cts_$${mode}_$$corner.rpt flow/cts_report.tcl; \
		done; \
	done

# routing
$(BUILD)/9_route.odb: $(BUILD)/9_route.key | $(BUILD)/8_cts.odb
	$(OPENROAD) -log $(BUILD)/9_route.log flow/route.tcl

# final database, DEF, netlist, SDC and parasitics
$(BUILD)/final.odb: $(BUILD)/10_final.key | $(BUILD)/9_route.odb
	$(OPENROAD) -log $(BUILD)/10_final.log flow/finish.tcl
$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/final.sdc: $(BUILD)/final.odb

# GDS
$(BUILD)/final.gds: $(BUILD)/11_gds.key | $(BUILD)/final.odb
	$(KLAYOUT) -zz -r flow/gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(BUILD)/final.def \
		-rd gds_file=$(BUILD)/final.tmp.gds 2>&1 | tee $(BUILD)/11_gds.log
	mv $(BUILD)/final.tmp.gds $@

# Abstract and timing models, each corner in a session of its own
$(BUILD)/host_lookup_slow.lib: $(BUILD)/12_views.key | $(BUILD)/final.odb
	CORNERS=slow $(OPENROAD) -log $(BUILD)/12_views_slow.log flow/views.tcl
	CORNERS=fast $(OPENROAD) -log $(BUILD)/12_views_fast.log flow/views.tcl
$(BUILD)/host_lookup_fast.lib $(BUILD)/host_lookup.lef: $(BUILD)/host_lookup_slow.lib

# Sign-off
# Every check runs even after a failure, and the target fails at the end if any did.
signoff: $(HANDOFF)
	@failed=""; \
	signoff run signoff/host_lookup.toml -j $(NUM_CORES) --record || failed="$$failed signoff"; \
	for check in $(SIGNOFF_SCRIPTS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"
