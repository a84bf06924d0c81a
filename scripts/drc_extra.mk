# EXTRA DRC RULES
# The kit's extra-rules deck (sg13g2_maximal.drc), unchanged, on each level's final GDS, cut into
# tiles that run side by side (scripts/drc_extra.py). Sign-off leaves the extra rules out of every
# release of a design over 10,000 cells, which both levels are, and out of the top's working runs;
# among them are the slit rules Slt.c, the widest metal that needs no slit. The target fails on any
# marker, and when a tile's deck stops or leaves no report. DRC_EXTRA_BUILD points at another
# build's layouts.

DRC_EXTRA_BUILD   ?= build
DRC_EXTRA_DIR     ?= build/drc_extra
DRC_EXTRA_JOBS    ?= 12
DRC_EXTRA_THREADS ?= 1
DRC_EXTRA_DECK    ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
DRC_EXTRA_LEVELS  ?= compositor lourmarin_vr
DRC_EXTRA_ARGS    ?=

.PHONY: drc-extra $(addprefix drc-extra-,$(DRC_EXTRA_LEVELS)) check-fault-drc-extra
drc-extra: $(addprefix drc-extra-,$(DRC_EXTRA_LEVELS))

$(addprefix drc-extra-,$(DRC_EXTRA_LEVELS)): drc-extra-%:
	rm -rf $(DRC_EXTRA_DIR)/$*
	mkdir -p $(DRC_EXTRA_DIR)/$*
	$(PYTHON_EXE) scripts/drc_extra.py --gds $(DRC_EXTRA_BUILD)/$*/final.gds --top $* --deck $(DRC_EXTRA_DECK) \
	    --out $(DRC_EXTRA_DIR)/$* --jobs $(DRC_EXTRA_JOBS) --threads $(DRC_EXTRA_THREADS) \
	    --report $(DRC_EXTRA_DIR)/$*.txt $(DRC_EXTRA_ARGS)

# EXTRA RULES ON A FAULTY INPUT
# The partition's GDS with a TopMetal2 plate of 40 x 40 um in its top cell, which Slt.c.TM2 must
# mark. Only the tile round the plate is checked.
DRC_EXTRA_FAULT_DIR = $(DRC_EXTRA_DIR)/fault

check-fault-drc-extra:
	mkdir -p $(DRC_EXTRA_FAULT_DIR)/build/compositor
	$(PYTHON_EXE) tests/cases/drc_extra_plate.py $(DRC_EXTRA_BUILD)/compositor/final.gds \
	    $(DRC_EXTRA_FAULT_DIR)/build/compositor/final.gds compositor 60 60 100 100
	tests/expect_failure.sh "Slt.c.TM2: 1 markers" \
	    $(MAKE) --no-print-directory drc-extra-compositor DRC_EXTRA_BUILD=$(DRC_EXTRA_FAULT_DIR)/build \
	    DRC_EXTRA_DIR=$(DRC_EXTRA_FAULT_DIR) DRC_EXTRA_ARGS="--window 0 0 200 200 --tile 200"
