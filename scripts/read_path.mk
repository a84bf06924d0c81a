# SLAB READ PATH
# A cycle model of the four partitions, the slab and the plane handshake, and a harness that
# renders per-strip stop patterns on the top's RTL with the stops forced inside the partitions.
# The harness runs stay out of sign-off's testbench, because forced stops change the images.

READ_PATH_DIR    ?= build/read_path
READ_PATH_BOUND  ?= 2084
READ_PATH_READ   ?= 5
READ_PATH_PLANES ?= 3
READ_PATH_RELEASE = 2.1
read_path_model   = python3 scripts/read_path_model.py
read_path_sim     = tools/read_path_sim.sh
read_path_sources = $(call json_list,lourmarin_vr,files) tests/read_path_tb.sv tests/read_path_probes.sv

.PHONY: read-path-patterns check-read-path-drift check-read-path-model check-read-path-release-1-3 \
    check-read-path-release-2-0 check-read-path-fault

# OWN PATTERNS
read-path-patterns:
	mkdir -p $(READ_PATH_DIR)
	printf '%s\n' $(read_path_sources) > $(READ_PATH_DIR)/sources.f
	tests/cases/read_path_patterns.py $(READ_PATH_DIR)/patterns
	$(read_path_sim) $(READ_PATH_DIR)/sources.f $(READ_PATH_DIR)/patterns/cases.txt $(READ_PATH_DIR)/cases +planes=8

# DRIFT RUN
# The drift run of the top's testbench, with its probes, must be reproduced plane by plane by the
# harness on the run's own volumes and by the model. Its verdict on the plane bound is not used here.
READ_PATH_DRIFT_LOG = $(READ_PATH_DIR)/drift/run/sim.log

check-read-path-drift:
	rm -rf $(READ_PATH_DIR)/drift
	mkdir -p $(READ_PATH_DIR)/drift
	printf '%s\n' $(read_path_sources) > $(READ_PATH_DIR)/sources.f
	tests/cases/read_path_patterns.py $(READ_PATH_DIR)/patterns
	printf '%s\n' $(drift_sources) tb/lourmarin_vr_probes.sv > $(READ_PATH_DIR)/drift/sources.f
	tools/bench.sh $(READ_PATH_DIR)/drift/sources.f lourmarin_vr_tb $(READ_PATH_DIR)/drift/run \
	    +test=drift +port_checks +period_ns=10 || true
	$(read_path_sim) $(READ_PATH_DIR)/sources.f $(READ_PATH_DIR)/patterns/drift_first.txt \
	    $(READ_PATH_DIR)/drift/first +planes=8
	$(read_path_sim) $(READ_PATH_DIR)/sources.f $(READ_PATH_DIR)/patterns/drift_rest.txt \
	    $(READ_PATH_DIR)/drift/rest +planes=4
	python3 scripts/read_path_drift.py $(READ_PATH_DRIFT_LOG) $(READ_PATH_DIR)/drift/first/rtl_counts.txt \
	    $(READ_PATH_DIR)/drift/rest/rtl_counts.txt
	$(read_path_model) --release $(READ_PATH_RELEASE) --drift-log $(READ_PATH_DRIFT_LOG)

# MODEL SEARCH AND THE RTL ON ITS WORST PATTERNS
# The search writes its own worst volumes to the build folder. The committed ones are rendered on
# the RTL, whose counts must equal the model's exactly and stay within the limits.
check-read-path-model: check-read-path-drift
	$(read_path_model) --release $(READ_PATH_RELEASE) --jobs $(THREADS) --bound $(READ_PATH_BOUND) \
	    --read-bound $(READ_PATH_READ) --out $(READ_PATH_DIR)/search_worst.txt
	$(read_path_sim) $(READ_PATH_DIR)/sources.f tests/cases/read_path_worst_2_1.txt $(READ_PATH_DIR)/worst_2_1 \
	    +planes=$(READ_PATH_PLANES)
	$(read_path_model) --release $(READ_PATH_RELEASE) --limits --bound $(READ_PATH_BOUND) --read-bound $(READ_PATH_READ) \
	    --patterns tests/cases/read_path_worst_2_1.txt --compare $(READ_PATH_DIR)/worst_2_1/rtl_counts.txt

# RELEASE 1.3
# The RTL of release 1.3 with its window reset patch, taken from the repository's history. The
# counts must equal the model's, and the limits are not applied.
READ_PATH_RELEASE_1_3 = 848145d4bd9d5b9a668f7fc4a8c9cbd45ebbe6c9
READ_PATH_OLD_DIR     = $(abspath $(READ_PATH_DIR))/release_1_3

check-read-path-release-1-3:
	rm -rf $(READ_PATH_OLD_DIR)
	mkdir -p $(READ_PATH_OLD_DIR)/source
	git archive $(READ_PATH_RELEASE_1_3) rtl eco design.json | tar -x -C $(READ_PATH_OLD_DIR)/source
	patch -d $(READ_PATH_OLD_DIR)/source -p1 < $(READ_PATH_OLD_DIR)/source/eco/window_reset.patch
	python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' \
	    $(READ_PATH_OLD_DIR)/source > $(READ_PATH_OLD_DIR)/sources.f
	printf '%s\n' $(abspath tests/read_path_tb.sv tests/read_path_probes.sv) >> $(READ_PATH_OLD_DIR)/sources.f
	$(read_path_sim) $(READ_PATH_OLD_DIR)/sources.f tests/cases/read_path_worst_1_3.txt $(READ_PATH_OLD_DIR)/worst \
	    +planes=$(READ_PATH_PLANES)
	$(read_path_model) --release 1.3 --patterns tests/cases/read_path_worst_1_3.txt \
	    --compare $(READ_PATH_OLD_DIR)/worst/rtl_counts.txt

# RELEASE 2.0
# The RTL of release 2.0, whose sample positions wrap and whose steps outside the plane can still
# fetch, on its own worst patterns and held to the limits.
READ_PATH_RELEASE_2_0 = fa834b348dd677b3307362e3cee42313397e366e
READ_PATH_2_0_DIR     = $(abspath $(READ_PATH_DIR))/release_2_0

check-read-path-release-2-0:
	rm -rf $(READ_PATH_2_0_DIR)
	mkdir -p $(READ_PATH_2_0_DIR)/source
	git archive $(READ_PATH_RELEASE_2_0) rtl design.json | tar -x -C $(READ_PATH_2_0_DIR)/source
	python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' \
	    $(READ_PATH_2_0_DIR)/source > $(READ_PATH_2_0_DIR)/sources.f
	printf '%s\n' $(abspath tests/read_path_tb.sv tests/read_path_probes.sv) >> $(READ_PATH_2_0_DIR)/sources.f
	$(read_path_sim) $(READ_PATH_2_0_DIR)/sources.f tests/cases/read_path_worst_2_0.txt $(READ_PATH_2_0_DIR)/worst \
	    +planes=$(READ_PATH_PLANES)
	$(read_path_model) --release 2.0 --limits --bound $(READ_PATH_BOUND) --read-bound $(READ_PATH_READ) \
	    --patterns tests/cases/read_path_worst_2_0.txt --compare $(READ_PATH_2_0_DIR)/worst/rtl_counts.txt

# FAULTY INPUTS
# Every check above must fail on a bad input: a plane bound below the plane that a small search
# finds, a read bound below four cycles, the fetch as first proposed for release 2.0 (decide stage
# 4), whose late jumps wait, drift counts with one number changed or without their plane lines,
# model counts that differ from the RTL's, stop short or break a limit, counts of release 2.1's
# step rule read with release 2.0's, and a pattern file cut short.
READ_PATH_FAULT_DIR = $(READ_PATH_DIR)/fault
read_path_small     = --random 3 --line-step 256 --late-step 16 --outside-step 4 --climbs 0 --keep 1 --jobs $(THREADS)

check-read-path-fault:
	@test -s $(READ_PATH_DIR)/drift/first/rtl_counts.txt || { echo "read path: no drift counts, run check-read-path-drift first"; false; }
	rm -rf $(READ_PATH_FAULT_DIR)
	mkdir -p $(READ_PATH_FAULT_DIR)

	tests/expect_failure.sh "plane interval 2076 over the bound of 2075" \
	    $(read_path_model) --release $(READ_PATH_RELEASE) $(read_path_small) --bound 2075
	tests/expect_failure.sh "read of 4 cycles over 3" \
	    $(read_path_model) --release $(READ_PATH_RELEASE) $(read_path_small) --read-bound 3
	tests/expect_failure.sh "waits, first in late_l120_s-60" \
	    $(read_path_model) --bypass --double-push $(read_path_small) --random 0

	awk '/^drift plane 3:/ && !done { $$4 = $$4 + 1; done = 1 } { print }' $(READ_PATH_DRIFT_LOG) \
	    > $(READ_PATH_FAULT_DIR)/drift_changed.log
	tests/expect_failure.sh "figures differ from the drift run" \
	    $(read_path_model) --release $(READ_PATH_RELEASE) --drift-log $(READ_PATH_FAULT_DIR)/drift_changed.log
	grep -v "^drift plane" $(READ_PATH_DRIFT_LOG) > $(READ_PATH_FAULT_DIR)/drift_no_planes.log
	tests/expect_failure.sh "no drift plane lines" \
	    $(read_path_model) --release $(READ_PATH_RELEASE) --drift-log $(READ_PATH_FAULT_DIR)/drift_no_planes.log
	sed '0,/^rtl 0 3 2 \([0-9]*\) \([0-9]*\) /s//rtl 0 3 2 \1 1\2 /' $(READ_PATH_DIR)/drift/first/rtl_counts.txt \
	    > $(READ_PATH_FAULT_DIR)/drift_first_changed.txt
	! cmp -s $(READ_PATH_DIR)/drift/first/rtl_counts.txt $(READ_PATH_FAULT_DIR)/drift_first_changed.txt
	tests/expect_failure.sh "planes differ from the drift run" \
	    python3 scripts/read_path_drift.py $(READ_PATH_DRIFT_LOG) $(READ_PATH_FAULT_DIR)/drift_first_changed.txt \
	    $(READ_PATH_DIR)/drift/rest/rtl_counts.txt

	(echo 2; sed -n '2,515p' tests/cases/read_path_worst_2_1.txt) > $(READ_PATH_FAULT_DIR)/patterns.txt
	$(read_path_model) --release $(READ_PATH_RELEASE) --patterns $(READ_PATH_FAULT_DIR)/patterns.txt --planes 2 \
	    --model-counts $(READ_PATH_FAULT_DIR)/model_counts.txt
	$(read_path_model) --release $(READ_PATH_RELEASE) --patterns $(READ_PATH_FAULT_DIR)/patterns.txt \
	    --compare $(READ_PATH_FAULT_DIR)/model_counts.txt
	awk '$$3 == 1 && $$4 == 2 && !done { $$6 = $$6 + 1; done = 1 } { print }' $(READ_PATH_FAULT_DIR)/model_counts.txt \
	    > $(READ_PATH_FAULT_DIR)/counts_changed.txt
	tests/expect_failure.sh "counts differ from the RTL" \
	    $(read_path_model) --release $(READ_PATH_RELEASE) --patterns $(READ_PATH_FAULT_DIR)/patterns.txt \
	    --compare $(READ_PATH_FAULT_DIR)/counts_changed.txt
	grep -v "^rtl 1 " $(READ_PATH_FAULT_DIR)/model_counts.txt > $(READ_PATH_FAULT_DIR)/counts_short.txt
	tests/expect_failure.sh "no RTL counts for pattern 1" \
	    $(read_path_model) --release $(READ_PATH_RELEASE) --patterns $(READ_PATH_FAULT_DIR)/patterns.txt \
	    --compare $(READ_PATH_FAULT_DIR)/counts_short.txt
	sed 's/ requests [0-9]*$$//' $(READ_PATH_FAULT_DIR)/model_counts.txt > $(READ_PATH_FAULT_DIR)/counts_no_requests.txt
	tests/expect_failure.sh "cannot parse line 5" \
	    $(read_path_model) --release $(READ_PATH_RELEASE) --patterns $(READ_PATH_FAULT_DIR)/patterns.txt \
	    --compare $(READ_PATH_FAULT_DIR)/counts_no_requests.txt
	$(read_path_model) --release $(READ_PATH_RELEASE) --patterns tests/cases/read_path_worst_2_1.txt \
	    --planes $(READ_PATH_PLANES) --model-counts $(READ_PATH_FAULT_DIR)/model_counts_2_1.txt
	tests/expect_failure.sh "counts differ from the RTL" \
	    $(read_path_model) --release 2.0 --patterns tests/cases/read_path_worst_2_1.txt \
	    --compare $(READ_PATH_FAULT_DIR)/model_counts_2_1.txt
	$(read_path_model) --release 1.3 --patterns tests/cases/read_path_worst_1_3.txt --planes $(READ_PATH_PLANES) \
	    --model-counts $(READ_PATH_FAULT_DIR)/model_counts_1_3.txt
	tests/expect_failure.sh "read of 7 cycles over 5" \
	    $(read_path_model) --release 1.3 --limits --bound $(READ_PATH_BOUND) --read-bound $(READ_PATH_READ) \
	    --patterns tests/cases/read_path_worst_1_3.txt --compare $(READ_PATH_FAULT_DIR)/model_counts_1_3.txt

	head -n 300 tests/cases/read_path_worst_2_1.txt > $(READ_PATH_FAULT_DIR)/patterns_short.txt
	tests/expect_failure.sh "cannot parse pattern 1" \
	    $(read_path_sim) $(READ_PATH_DIR)/sources.f $(READ_PATH_FAULT_DIR)/patterns_short.txt \
	    $(READ_PATH_FAULT_DIR)/short +planes=2
