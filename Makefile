SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG := signoff/jalap_fec.toml

.PHONY: all cases model-test ber bench mutants latency macro-gate window-buffer four-state reset-sweep ci signoff handoff clean \
        mixed-configuration stale-transfer compact-ci compact-signoff compact-handoff

all: ci

# MODEL AND CASES
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) model/test_model.py

ber:
	$(PYTHON) model/ber.py

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# The broken pair must build, run and measure two edges, not merely fail
latency:
	scripts/memory_latency.sh
	mkdir -p build/control
	scripts/memory_latency.sh --bad > build/control/latency_bad.log 2>&1 || true
	grep -qx 'BENCH FAIL' build/control/latency_bad.log
	grep -q ': 2 to 2 edges' build/control/latency_bad.log

# The wrapper without its port clock gates must run and show macro clock
# edges in idle cycles
macro-gate:
	scripts/macro_clock_gate.sh
	mkdir -p build/control
	scripts/macro_clock_gate.sh --bad > build/control/macro_clock_gate_bad.log 2>&1 || true
	grep -qx 'BENCH FAIL' build/control/macro_clock_gate_bad.log
	grep -q 'clk0 rose 1 times, request 0, test_mode 0' build/control/macro_clock_gate_bad.log

# An entry on the inverted clock must show a same-cycle write early
window-buffer:
	scripts/window_buffer.sh
	mkdir -p build/control
	scripts/window_buffer.sh --bad > build/control/window_buffer_bad.log 2>&1 || true
	grep -qx 'BENCH FAIL' build/control/window_buffer_bad.log
	grep -q '^entry 6 reads ' build/control/window_buffer_bad.log

# The copy with an unreset valid bit must leave dec_valid unknown
four-state:
	scripts/four_state.sh
	mkdir -p build/control
	scripts/four_state.sh tests/cases/four_state_bad/output_unit.sv > build/control/four_state_bad.log 2>&1 || true
	grep -q 'FOUR STATE FAIL' build/control/four_state_bad.log

# Every point of the reset sweep, then the copy that asks for no reload after
# a clk reset, which must run and fail on the configuration
SWEEP_BUILD ?= build/control

reset-sweep:
	SWEEP_BUILD=$(SWEEP_BUILD) scripts/reset_sweep.sh
	mkdir -p $(SWEEP_BUILD)
	SWEEP_BUILD=$(SWEEP_BUILD) scripts/reset_sweep.sh --bad > $(SWEEP_BUILD)/reset_sweep_bad.log 2>&1 || true
	grep -qx 'RESET SWEEP FAIL' $(SWEEP_BUILD)/reset_sweep_bad.log
	grep -q 'CONFIG still reads' $(SWEEP_BUILD)/reset_sweep_bad.log

# Every point of the configuration transfer under HOLD, then the sink that
# commits its word from two moments, which must run and show a mix
mixed-configuration:
	scripts/mixed_configuration.sh
	mkdir -p build/control
	scripts/mixed_configuration.sh --bad > build/control/mixed_configuration_bad.log 2>&1 || true
	grep -qx 'MIXED CONFIGURATION FAIL' build/control/mixed_configuration_bad.log
	grep -q 'clk domain committed 00000106, a mix of the allowed values' build/control/mixed_configuration_bad.log

# Status copies and configuration after a reset of one domain alone, then the
# sink that commits the transfer left open through its reset, which must run
# and show a stale copy and a burst on the configuration from before the reset
stale-transfer:
	scripts/stale_transfer.sh
	mkdir -p build/control
	scripts/stale_transfer.sh --bad > build/control/stale_transfer_bad.log 2>&1 || true
	grep -qx 'STALE TRANSFER FAIL' build/control/stale_transfer_bad.log
	grep -q 'so the status copy is older than 500 ns' build/control/stale_transfer_bad.log
	grep -q 'so it was taken before the release' build/control/stale_transfer_bad.log
	grep -q 'the burst ran with 1 iterations, expected 2' build/control/stale_transfer_bad.log
	grep -q 'decoding before HOLD was cleared' build/control/stale_transfer_bad.log

include flow/flow.mk

# COMPACT OUTLINE
# The same targets on the compact outline's build folder
compact-ci:
	$(MAKE) flow-ci OUTLINE=compact

compact-signoff:
	$(MAKE) flow-signoff OUTLINE=compact

compact-handoff:
	$(MAKE) flow-view-probe OUTLINE=compact

# CI
# The benches and the two flows share no build folder, so they run side by
# side, each target's output kept together
ci:
	$(MAKE) -j 6 --output-sync=target model-test mutants latency macro-gate window-buffer four-state mixed-configuration stale-transfer flow-ci compact-ci

# Rebuilds every stage that changed in both outlines, to GDS, then the whole
# sign-off run and the project's own checks of each
signoff: flow-signoff compact-signoff reset-sweep

handoff: flow-view-probe compact-handoff

clean:
	rm -rf build/*
