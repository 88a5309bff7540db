# Project checks: four-state reset simulation, clock insertion delay, SLVT share, power window and
# mean clock latency

CHECKS ?= build/checks
SIM ?= build/sim
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads 2

.PHONY: reset-sim insertion-delay slvt-share

reset-sim: $(BUILD)/1_synth.odb cell-models
	scripts/reset_sim.sh rtl $(CHECKS)/reset_sim/rtl
	scripts/reset_sim.sh netlist $(CHECKS)/reset_sim/synth $(BUILD)/1_synth.v $(SIM)/asap7_cells.v

# The routed database when there is one, else the clock tree
insertion-delay:
	scripts/insertion_delay.sh $(CHECKS)/insertion_delay

SLVT_ODB ?= $(BUILD)/final.odb

slvt-share:
	@mkdir -p $(CHECKS)
	DATABASE=$(SLVT_ODB) $(CHECK_OPENROAD) scripts/slvt_share.tcl 2>&1 | tee $(CHECKS)/slvt_share.log | grep -v '^\['

# Mutants that no testbench run can catch, proved equivalent to the design in operation
.PHONY: mutant-proofs

mutant-proofs:
	python3 scripts/mutant_proof.py --work $(CHECKS)/mutant_proofs --jobs $(NUM_CORES)

# The power window of the sign-off configuration against the RTL testbench
.PHONY: power-window

POWER_CONFIG ?= signoff/host_lookup.toml

power-window:
	python3 scripts/power_window.py --work $(CHECKS)/power_window --config $(POWER_CONFIG) --jobs 4

# Power of a trial database at TT by class, on the activity of a sign-off run
# make power-estimate ESTIMATE_ODB=build/flow/8_cts.odb ESTIMATE_ACTIVITY=.../activity/activity.tcl
.PHONY: power-estimate
power-estimate:
	ESTIMATE_ODB=$(ESTIMATE_ODB) ESTIMATE_SPEF=$(ESTIMATE_SPEF) ESTIMATE_ACTIVITY=$(ESTIMATE_ACTIVITY) \
		openroad -no_init -no_splash -exit -threads 1 scripts/power_estimate.tcl | grep '^POWER'

# Mean register latency of every clock, mode and corner against release 1.0's, from sign-off's report
.PHONY: latency-match
LATENCY_REPORT ?= build/signoff/host_lookup/report.json

latency-match:
	@mkdir -p $(CHECKS)
	python3 scripts/latency_match.py $(LATENCY_REPORT) | tee $(CHECKS)/latency_match.log

# Spare cells on the final database, and the control registers' setup slack at SS in func and
# mbist. A session can time one mode only, so each mode gets its own and the first also checks
# the fabric. SPARE_SPEF=estimate times a database before routing on placement estimates.
.PHONY: spare-cells

SPARE_ODB ?= $(BUILD)/final.odb
SPARE_SPEF ?= build/signoff/host_lookup/parasitics/SS.spef
SPARE_OUT ?= $(CHECKS)/spare_cells

spare-cells:
	@mkdir -p $(SPARE_OUT)
	@failed=0; fabric=1; \
	for mode in func mbist; do \
		DATABASE=$(SPARE_ODB) PARASITICS=$(SPARE_SPEF) MODE=$$mode FABRIC=$$fabric \
			$(CHECK_OPENROAD) scripts/spare_cells.tcl > $(SPARE_OUT)/$$mode.log 2>&1 || failed=1; \
		grep -v '^\[' $(SPARE_OUT)/$$mode.log || true; \
		grep -q "^SPARE-CELLS PASS: every check of the $$mode session" $(SPARE_OUT)/$$mode.log || failed=1; \
		fabric=0; \
	done; \
	if [ $$failed = 1 ]; then echo "SPARE-CELLS FAIL: see $(SPARE_OUT)"; exit 1; fi

# The worked fixes of the specification, applied in memory to the final database and timed at SS
# in func and shift. SPARE_FIXES_SPEF=estimate times a database before routing.
.PHONY: spare-fixes

SPARE_FIXES_ODB ?= $(SPARE_ODB)
SPARE_FIXES_SPEF ?= $(SPARE_SPEF)

spare-fixes:
	@mkdir -p $(CHECKS)
	@status=0; \
	DATABASE=$(SPARE_FIXES_ODB) PARASITICS=$(SPARE_FIXES_SPEF) openroad -no_init -no_splash -exit -threads 1 \
		scripts/spare_fixes.tcl > $(CHECKS)/spare_fixes.log 2>&1 || status=1; \
	grep -v '^\[' $(CHECKS)/spare_fixes.log || true; \
	exit $$status
