# MEMORY-TEST STATUS AT THE TAP
# The tap_status and tap_status_reset runs of the top's testbench on the RTL, then two runs of
# back-to-back memory tests polled through the TAP, one failing on a forced read-data bit of a slab
# bank and one passing, and tap_status and tap_status_reset once more on their sources. These put a
# copy of cell_sync in place of the design's, whose synchronizers on the memory-test crossing take a
# change one tap_tck or core edge late at random, and delay each bit of the status word on its way
# to the TAP by up to 150 ns. Their probes name signals inside the design, so sign-off runs
# tap_status alone.
CHECK_DIR  ?= build/checks
TAP_DIR     = $(CHECK_DIR)/bench_tap
TAP_BENCH   = model/render_model_pkg.sv tb/compositor_ports_pkg.sv tb/lourmarin_vr_tb.sv
TAP_PROBES  = tb/lourmarin_vr_memory_fault.sv tb/lourmarin_vr_word_skew.sv
tap_sources        = $(call json_list,lourmarin_vr,files) $(TAP_BENCH)
tap_jitter_sources = $(patsubst rtl/cell_sync.sv,tb/cell_sync_jitter.sv,$(call json_list,lourmarin_vr,files)) \
	$(TAP_BENCH) $(TAP_PROBES)

.PHONY: check-bench-tap-status check-bench-tap-status-fault
check-bench-tap-status:
	rm -rf $(TAP_DIR)
	mkdir -p $(TAP_DIR)
	printf '%s\n' $(tap_sources) > $(TAP_DIR)/sources.f
	printf '%s\n' $(tap_jitter_sources) > $(TAP_DIR)/jitter.f
	tools/bench.sh $(TAP_DIR)/sources.f lourmarin_vr_tb $(TAP_DIR)/tap_status +test=tap_status +period_ns=10
	tools/bench.sh $(TAP_DIR)/sources.f lourmarin_vr_tb $(TAP_DIR)/tap_status_reset +test=tap_status_reset +period_ns=10
	tools/bench.sh $(TAP_DIR)/jitter.f lourmarin_vr_tb $(TAP_DIR)/jitter_fail +test=tap_jitter +memory_fault +word_skew +period_ns=10
	tools/bench.sh $(TAP_DIR)/jitter.f lourmarin_vr_tb $(TAP_DIR)/jitter_pass +test=tap_jitter +word_skew +seed=2 +period_ns=10
	tools/bench.sh $(TAP_DIR)/jitter.f lourmarin_vr_tb $(TAP_DIR)/jitter_status +test=tap_status +seed=3 +period_ns=10
	tools/bench.sh $(TAP_DIR)/jitter.f lourmarin_vr_tb $(TAP_DIR)/jitter_status_reset +test=tap_status_reset +seed=4 +period_ns=10

# The tap_status run on a TAP that shows the last outcome while a request is in flight, the
# failing jitter run on a core that loads the status word on every cycle, so that the TAP can take
# a word whose bits are still on their way, both on a TAP that takes the word from every other
# round only, so that a change can reach it after the last edge of the bound, and tap_status_reset
# on a core that starts a round only on a change of its flags, so that the TAP keeps the word from
# before a reset.
TAP_FAULT_DIR = $(CHECK_DIR)/bench_tap_fault

check-bench-tap-status-fault:
	rm -rf $(TAP_FAULT_DIR)
	mkdir -p $(TAP_FAULT_DIR)
	printf '%s\n' $(tap_sources) > $(TAP_FAULT_DIR)/sources.f
	printf '%s\n' $(tap_jitter_sources) > $(TAP_FAULT_DIR)/jitter.f
	tests/cases/tap_status_fault.py $(TAP_FAULT_DIR)/sources.f $(TAP_FAULT_DIR)/no_mask no_mask
	tests/expect_failure.sh "before the outcome" \
	    tools/bench.sh $(TAP_FAULT_DIR)/no_mask/sources.f lourmarin_vr_tb $(TAP_FAULT_DIR)/no_mask/tap_status +test=tap_status +period_ns=10
	tests/cases/tap_status_fault.py $(TAP_FAULT_DIR)/jitter.f $(TAP_FAULT_DIR)/core_no_wait core_no_wait
	tests/expect_failure.sh "re:test [0-9]+: capture .* read [01]{4}, (done|fail|busy|refused|an unknown)" \
	    tools/bench.sh $(TAP_FAULT_DIR)/core_no_wait/sources.f lourmarin_vr_tb $(TAP_FAULT_DIR)/core_no_wait/jitter_fail \
	    +test=tap_jitter +memory_fault +word_skew +period_ns=10
	tests/cases/tap_status_fault.py $(TAP_FAULT_DIR)/sources.f $(TAP_FAULT_DIR)/rising_toggle rising_toggle
	tests/expect_failure.sh "capture on edge 10 after a refusal" \
	    tools/bench.sh $(TAP_FAULT_DIR)/rising_toggle/sources.f lourmarin_vr_tb $(TAP_FAULT_DIR)/rising_toggle/tap_status +test=tap_status +period_ns=10
	tests/cases/tap_status_fault.py $(TAP_FAULT_DIR)/jitter.f $(TAP_FAULT_DIR)/rising_toggle_jitter rising_toggle
	tests/expect_failure.sh "re:test [0-9]+: capture on edge [0-9]+ after the end read [01]{4}, expected" \
	    tools/bench.sh $(TAP_FAULT_DIR)/rising_toggle_jitter/sources.f lourmarin_vr_tb $(TAP_FAULT_DIR)/rising_toggle_jitter/jitter_fail \
	    +test=tap_jitter +memory_fault +word_skew +period_ns=10
	tests/cases/tap_status_fault.py $(TAP_FAULT_DIR)/sources.f $(TAP_FAULT_DIR)/round_on_change round_on_change
	tests/expect_failure.sh "re:capture on edge 10 after the release of a core reset .* read [01]{4}, expected 0000" \
	    tools/bench.sh $(TAP_FAULT_DIR)/round_on_change/sources.f lourmarin_vr_tb $(TAP_FAULT_DIR)/round_on_change/tap_status_reset \
	    +test=tap_status_reset +period_ns=10
