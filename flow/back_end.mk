# Clock tree, routing, final database and sign-off

CORNERS_BOTH = slow fast
CTS_INPUT_STAGE = $(if $(wildcard flow/scan_stitch.tcl),7_scan_stitch,6_repair)
SIGNOFF_SCRIPTS = insertion-delay slvt-share reset-sim scan-sim chain-lengths check-floorplan

.PHONY: cts route eco final signoff

cts: $(BUILD)/8_cts.odb
route: $(BUILD)/9_route.odb
eco: $(BUILD)/9_eco.odb
final: $(BUILD)/final.odb

inputs_8_cts = $(BUILD)/$(CTS_INPUT_STAGE).key flow/kit.tcl flow/clock_pads.tcl flow/cts.tcl flow/hold.tcl \
	flow/cts_report.tcl $(SDC)
inputs_9_route = $(BUILD)/8_cts.key flow/kit.tcl flow/route.tcl $(SDC)
inputs_9_eco = $(BUILD)/9_route.key flow/kit.tcl flow/extract.tcl flow/eco_route.tcl flow/eco_slew.tcl flow/eco.tcl \
	flow/eco_buffers.tcl flow/clock_pads.tcl flow/eco_latency.tcl flow/control_regions.tcl $(SDC)
inputs_10_final = $(BUILD)/9_eco.key flow/kit.tcl flow/finish.tcl $(SDC)

$(BUILD)/8_cts.key: $(BUILD)/$(CTS_INPUT_STAGE).key
$(BUILD)/9_route.key: $(BUILD)/8_cts.key
$(BUILD)/9_eco.key: $(BUILD)/9_route.key
$(BUILD)/10_final.key: $(BUILD)/9_eco.key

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

# post-route ECO
# Extraction of the routed database, buffers on the nets whose slew comes near the limit, a second
# extraction, flavour swaps in func and then in shift, hold buffers for what is left, and a last
# slew session on a fresh extraction of the result, each in a session of its own. Each session
# lists its changes in 9_eco_*.changes. A session whose router stops on a pin without access point
# names the pin's cell in its marker file's .access list and is started again, at most three times
# (flow/eco_route.tcl). A restart takes the latency trims that
# the first attempt chose, from 9_eco_slew.trims.
$(BUILD)/9_eco.odb: $(BUILD)/9_eco.key | $(BUILD)/9_route.odb
	ECO_INPUT=$(BUILD)/9_route.odb ECO_SPEF=$(BUILD)/9_route.spef \
		$(OPENROAD) -log $(BUILD)/9_eco_extract_route.log flow/extract.tcl
	rm -f $(BUILD)/9_eco_slew_drc.rpt.access $(BUILD)/9_eco_drc.rpt.access $(BUILD)/9_eco_slew.trims \
		$(BUILD)/9_eco_slew_late_drc.rpt.access
	for attempt in 1 2 3; do \
		ECO_INPUT=$(BUILD)/9_route.odb ECO_OUTPUT=$(BUILD)/9_eco_slew.odb \
			$(OPENROAD) -log $(BUILD)/9_eco_slew.log flow/eco_slew.tcl && break; \
		[ $$attempt -lt 3 ] && [ -s $(BUILD)/9_eco_slew_drc.rpt.access ] || exit 1; \
		cp $(BUILD)/9_eco_slew.log $(BUILD)/9_eco_slew_attempt$$attempt.log; \
	done
	ECO_INPUT=$(BUILD)/9_eco_slew.odb ECO_SPEF=$(BUILD)/9_eco.spef \
		$(OPENROAD) -log $(BUILD)/9_eco_extract.log flow/extract.tcl
	MODE=func ECO_INPUT=$(BUILD)/9_eco_slew.odb ECO_OUTPUT=$(BUILD)/9_eco_func.odb \
		$(OPENROAD) -log $(BUILD)/9_eco_func.log flow/eco.tcl
	MODE=shift ECO_INPUT=$(BUILD)/9_eco_func.odb ECO_OUTPUT=$(BUILD)/9_eco_shift.odb \
		$(OPENROAD) -log $(BUILD)/9_eco_shift.log flow/eco.tcl
	for attempt in 1 2 3; do \
		ECO_INPUT=$(BUILD)/9_eco_shift.odb ECO_OUTPUT=$(BUILD)/9_eco_buffers.odb \
			$(OPENROAD) -log $(BUILD)/9_eco_buffers.log flow/eco_buffers.tcl && break; \
		[ $$attempt -lt 3 ] && [ -s $(BUILD)/9_eco_drc.rpt.access ] || exit 1; \
		cp $(BUILD)/9_eco_buffers.log $(BUILD)/9_eco_buffers_attempt$$attempt.log; \
	done
	ECO_INPUT=$(BUILD)/9_eco_buffers.odb ECO_SPEF=$(BUILD)/9_eco_late.spef \
		$(OPENROAD) -log $(BUILD)/9_eco_extract_late.log flow/extract.tcl
	for attempt in 1 2 3; do \
		ECO_SESSION=slew_late ECO_INPUT=$(BUILD)/9_eco_buffers.odb ECO_OUTPUT=$(BUILD)/9_eco.tmp.odb \
			$(OPENROAD) -log $(BUILD)/9_eco_slew_late.log flow/eco_slew.tcl && break; \
		[ $$attempt -lt 3 ] && [ -s $(BUILD)/9_eco_slew_late_drc.rpt.access ] || exit 1; \
		cp $(BUILD)/9_eco_slew_late.log $(BUILD)/9_eco_slew_late_attempt$$attempt.log; \
	done
	mv $(BUILD)/9_eco.tmp.odb $@

# final database, DEF, netlist, SDC and parasitics
$(BUILD)/final.odb: $(BUILD)/10_final.key | $(BUILD)/9_eco.odb
	$(OPENROAD) -log $(BUILD)/10_final.log flow/finish.tcl
$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/final.sdc: $(BUILD)/final.odb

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
