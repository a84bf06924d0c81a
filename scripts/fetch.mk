# SLAB FETCH CYCLE MODEL
# The model over random, hill-climbed and one-in-N stop patterns, then the RTL of the fetch over
# some of the same patterns at the four-cycle return and with every read one and two cycles late.

FETCH_DIR ?= build/fetch_model

.PHONY: check-fetch-model check-fetch-model-fault
check-fetch-model:
	mkdir -p $(FETCH_DIR)
	python3 scripts/fetch_model.py --jobs $(THREADS) --out $(FETCH_DIR)
	tools/fetch_sim.sh $(FETCH_DIR)/patterns.txt $(FETCH_DIR)/rtl
	python3 scripts/fetch_model.py --patterns $(FETCH_DIR)/patterns.txt --compare $(FETCH_DIR)/rtl/rtl_counts.txt
	tools/fetch_sim.sh $(FETCH_DIR)/patterns.txt $(FETCH_DIR)/rtl_late +grant_delay=1
	python3 scripts/fetch_model.py --patterns $(FETCH_DIR)/patterns.txt --compare $(FETCH_DIR)/rtl_late/rtl_counts.txt \
	    --grant-delay 1
	tools/fetch_sim.sh $(FETCH_DIR)/patterns.txt $(FETCH_DIR)/rtl_later +grant_delay=2
	python3 scripts/fetch_model.py --patterns $(FETCH_DIR)/patterns.txt --compare $(FETCH_DIR)/rtl_later/rtl_counts.txt \
	    --grant-delay 2

# MODEL AND COMPARISON ON FAULTY INPUTS
# Every read two cycles late must make steps wait, beyond the fetch's two cycles of slack. A
# response buffer one entry short must hold requests back, and its counts must differ from the
# RTL's. A pattern file and the RTL's counts cut short must be refused.
check-fetch-model-fault:
	@test -s $(FETCH_DIR)/rtl/rtl_counts.txt || { echo "fetch model: no RTL counts, run check-fetch-model first"; false; }
	tests/expect_failure.sh "waits, first in" \
	    python3 scripts/fetch_model.py --jobs $(THREADS) --grant-delay 2 --random 4 --climbs 1 --rounds 2 --bases 0
	tests/expect_failure.sh "holds back" \
	    python3 scripts/fetch_model.py --jobs $(THREADS) --buffer 3 --random 40 --climbs 1 --rounds 4 --bases 0
	tests/expect_failure.sh "differ from the RTL" \
	    python3 scripts/fetch_model.py --patterns $(FETCH_DIR)/patterns.txt --compare $(FETCH_DIR)/rtl/rtl_counts.txt --buffer 3
	head -n 70 $(FETCH_DIR)/patterns.txt > $(FETCH_DIR)/patterns_short.txt
	tests/expect_failure.sh "cannot parse pattern 1" \
	    tools/fetch_sim.sh $(FETCH_DIR)/patterns_short.txt $(FETCH_DIR)/rtl_short
	head -n 100 $(FETCH_DIR)/rtl/rtl_counts.txt > $(FETCH_DIR)/rtl_counts_short.txt
	tests/expect_failure.sh "no result for pattern" \
	    python3 scripts/fetch_model.py --patterns $(FETCH_DIR)/patterns.txt --compare $(FETCH_DIR)/rtl_counts_short.txt
