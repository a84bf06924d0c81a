# WORST PATHS
# The three worst paths of each group for the run records: setup at the slow corner, hold at the
# fast corner and hold at the SRAM inputs at the slow corner, in both modes. Each level is timed
# again from its sign-off run's own inputs, and must give that run's worst slacks to 1 ps. The flat
# table is read from the folder of a flat timing run (make check-flat-timing). Four sessions a
# level, one thread each, so make -j sets how many run side by side.

PATHS_DIR               ?= build/worst_paths
PATHS_PARTITION_SIGNOFF ?= build/signoff_compositor
PATHS_TOP_SIGNOFF       ?= build/signoff_top
PATHS_FLAT              ?= $(CHECK_DIR)/flat_$(CHECK_LAYOUT)

paths_sessions = func_slow func_fast shift_slow shift_fast
paths_run = PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_ROLE=$(word 2,$(subst _, ,$*)) PATHS_OUT=$(@D)/$* \
	$(VIEW_RUN) -threads 1 scripts/worst_paths.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; false)

.PHONY: worst-paths worst-paths-signoff worst-paths-flat
worst-paths: worst-paths-signoff worst-paths-flat
worst-paths-signoff: $(PATHS_DIR)/compositor.rst $(PATHS_DIR)/lourmarin_vr.rst
worst-paths-flat: $(PATHS_DIR)/flat.rst

# SIGN-OFF RUNS
$(PATHS_DIR)/compositor/%.paths.tsv: scripts/worst_paths.tcl scripts/path_groups.tcl $(PATHS_PARTITION_SIGNOFF)/report.json
	mkdir -p $(@D)
	PATHS_SIGNOFF=$(PATHS_PARTITION_SIGNOFF) $(paths_run)
	grep -hE "^(worst paths|WORST PATHS)" $(@D)/$*.log

$(PATHS_DIR)/lourmarin_vr/%.paths.tsv: scripts/worst_paths.tcl scripts/path_groups.tcl $(PATHS_TOP_SIGNOFF)/report.json
	mkdir -p $(@D)
	PATHS_SIGNOFF=$(PATHS_TOP_SIGNOFF) $(paths_run)
	grep -hE "^(worst paths|WORST PATHS)" $(@D)/$*.log

$(PATHS_DIR)/compositor.rst: $(foreach session,$(paths_sessions),$(PATHS_DIR)/compositor/$(session).paths.tsv) scripts/worst_paths.py
	python3 scripts/worst_paths.py $(PATHS_DIR)/compositor $@ \
	    --title "Worst paths of the partition, sign-off run $(PATHS_PARTITION_SIGNOFF)"

$(PATHS_DIR)/lourmarin_vr.rst: $(foreach session,$(paths_sessions),$(PATHS_DIR)/lourmarin_vr/$(session).paths.tsv) scripts/worst_paths.py
	python3 scripts/worst_paths.py $(PATHS_DIR)/lourmarin_vr $@ \
	    --title "Worst paths of the top, sign-off run $(PATHS_TOP_SIGNOFF)"

# FLAT TIMING RUN
# Read as it stands. The tables fail when that run wrote no paths.
$(PATHS_DIR)/flat.rst: FORCE
	python3 scripts/worst_paths.py $(PATHS_FLAT) $@ \
	    --title "Worst paths of the top with its partitions flat, flat timing run $(PATHS_FLAT)"

# FAULTY INPUTS
# A copy of the partition's sign-off timing whose recorded worst setup slack is 2 ps better than
# the timing gives, which the slack comparison must reject. Then a path table with a cut line,
# which the table writer must reject.
.PHONY: check-fault-paths
check-fault-paths: $(PATHS_DIR)/compositor.rst
	tests/cases/paths_shifted_slack.sh $(PATHS_PARTITION_SIGNOFF) $(PATHS_DIR)/fault/signoff 0.002
	$(expect_failure) "func slow max slack differs from sign-off's" \
	    env PATHS_SIGNOFF=$(PATHS_DIR)/fault/signoff PATHS_MODE=func PATHS_ROLE=slow PATHS_OUT=$(PATHS_DIR)/fault/timed/func_slow \
	    $(VIEW_RUN) -threads 1 scripts/worst_paths.tcl
	tests/cases/paths_cut_line.sh $(PATHS_DIR)/compositor $(PATHS_DIR)/fault/cut
	$(expect_failure) "cannot parse line" \
	    python3 scripts/worst_paths.py $(PATHS_DIR)/fault/cut $(PATHS_DIR)/fault/cut.rst --title "cut line"
