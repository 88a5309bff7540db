# GDS, hand-off views and their checks

KLAYOUT = klayout
HANDOFF_SDC = $(foreach mode,$(MODES),$(BUILD)/host_lookup_$(mode).sdc)
HANDOFF_SPEF = $(BUILD)/host_lookup_slow.spef $(BUILD)/host_lookup_fast.spef
HANDOFF = $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/host_lookup.lef \
	$(BUILD)/host_lookup_slow.lib $(BUILD)/host_lookup_fast.lib $(HANDOFF_SPEF) $(HANDOFF_SDC) \
	$(BUILD)/test_pins.rst

.PHONY: gds views handoff check-test-pins check-model

gds: $(BUILD)/final.gds
views: $(BUILD)/host_lookup.lef
handoff: $(HANDOFF) check-test-pins

inputs_11_gds = $(BUILD)/10_final.key flow/gds.py
inputs_12_views = $(BUILD)/10_final.key flow/kit.tcl flow/views.tcl scripts/check_abstract.tcl $(SDC)
inputs_12_test_pins = $(BUILD)/10_final.key scripts/scan_pinmap.py scripts/scan_trace.py

$(BUILD)/11_gds.key: $(BUILD)/10_final.key
$(BUILD)/12_views.key: $(BUILD)/10_final.key
$(BUILD)/12_test_pins.key: $(BUILD)/10_final.key

# GDS
$(BUILD)/final.gds: $(BUILD)/11_gds.key | $(BUILD)/final.odb
	$(KLAYOUT) -zz -r flow/gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(BUILD)/final.def \
		-rd gds_file=$(BUILD)/final.tmp.gds 2>&1 | tee $(BUILD)/11_gds.log
	mv $(BUILD)/final.tmp.gds $@

# Timing models, each corner in a session of its own, the constraints of each mode, then the
# abstract. The abstract is moved into place last and only once its check passes, so that a
# failed step leaves the views to be made again.
$(BUILD)/host_lookup.lef: $(BUILD)/12_views.key | $(BUILD)/final.odb
	CORNERS=fast $(OPENROAD) -log $(BUILD)/12_views_fast.log flow/views.tcl
	for mode in $(MODES); do \
		MODE=$$mode $(OPENROAD) -log $(BUILD)/12_views_$$mode.log flow/views.tcl; \
	done
	CORNERS=slow $(OPENROAD) -log $(BUILD)/12_views_slow.log flow/views.tcl
	LEF=$@.tmp $(OPENROAD) -log $(BUILD)/12_views_abstract.log scripts/check_abstract.tcl
	mv $@.tmp $@
$(BUILD)/host_lookup_slow.lib $(BUILD)/host_lookup_fast.lib $(HANDOFF_SDC): $(BUILD)/host_lookup.lef

# Parasitics
# The kit has one extraction deck, so the slow (maximum RC) and the fast (minimum RC) file are the
# same extraction, unscaled.
$(HANDOFF_SPEF): $(BUILD)/host_lookup_%.spef: $(BUILD)/10_final.key | $(BUILD)/final.spef
	{ echo "// host_lookup parasitics for the $* corner, copied from final.spef. ASAP7 has one"; \
	  echo "// extraction deck (rcx_patterns.rules), so the slow and fast files carry the same RC."; \
	  cat $(BUILD)/final.spef; } > $@.tmp
	mv $@.tmp $@

# Test pin map from the final database, against the committed one
$(BUILD)/test_pins.rst: $(BUILD)/12_test_pins.key | $(BUILD)/final.odb
	openroad -no_init -no_splash -python -exit scripts/scan_pinmap.py $(BUILD)/final.odb $@.tmp
	mv $@.tmp $@

check-test-pins: $(BUILD)/test_pins.rst
	@diff -u doc/test_pins.rst $(BUILD)/test_pins.rst || \
		{ echo "CHECK-TEST-PINS FAIL: doc/test_pins.rst differs from the final database; run make test-pins"; exit 1; }
	@echo "CHECK-TEST-PINS PASS: doc/test_pins.rst matches $(BUILD)/final.odb"

# Timing model against flat timing in the test parent. In each corner the flat run goes first,
# because it measures the mean register clock arrival that the model run takes over.
MODEL_CHECK ?= build/checks/model
MODEL_VIEWS ?= $(BUILD)

check-model: $(BUILD)/host_lookup.lef $(HANDOFF_SPEF)
	@mkdir -p $(MODEL_CHECK)
	rm -f $(MODEL_CHECK)/*.txt
	for corner in slow fast; do \
		for view in flat model; do \
			CORNERS=$$corner VIEW=$$view MODEL_CHECK=$(MODEL_CHECK) MODEL_VIEWS=$(MODEL_VIEWS) \
				$(OPENROAD) -log $(MODEL_CHECK)/$${view}_$$corner.log scripts/check_timing_model.tcl; \
		done; \
	done
	python3 scripts/compare_timing_model.py $(MODEL_CHECK)
