# DENSITY RULES
# The kit's density deck on each level's final GDS, and a table of every rule with its figure.
# Sign-off leaves the density rules out, so a rule over its limit is a FAIL row and not a failed
# target. The target fails when the deck stops, when a rule has no output, or when a figure
# disagrees with the deck's markers. DENSITY_BUILD points at another build's layouts.

DENSITY_BUILD   ?= build
DENSITY_DIR     ?= build/density
DENSITY_THREADS ?= 3
DENSITY_KIT     ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DENSITY_DECK    ?= $(DENSITY_KIT)/tech/drc/rule_decks/density.drc
DENSITY_DEFAULT ?= $(DENSITY_KIT)/tech/drc/rule_decks/sg13g2_tech_default.json
DENSITY_RULES   ?= $(DENSITY_KIT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
DENSITY_LEVELS  ?= compositor lourmarin_vr

.PHONY: density $(addprefix density-,$(DENSITY_LEVELS)) check-fault-density
density: $(addprefix density-,$(DENSITY_LEVELS))

# The report and log are removed first, because the deck appends to neither and a stale report
# would pass for a finished run.
$(addprefix density-,$(DENSITY_LEVELS)): density-%:
	mkdir -p $(DENSITY_DIR)
	rm -f $(DENSITY_DIR)/$*.txt $(DENSITY_DIR)/$*.log $(DENSITY_DIR)/$*.lyrdb
	test -s $(DENSITY_BUILD)/$*/final.gds || { echo "density $*: FAIL (no GDS $(DENSITY_BUILD)/$*/final.gds)"; false; }
	klayout -b -r $(DENSITY_DECK) -rd input=$(DENSITY_BUILD)/$*/final.gds -rd topcell=$* \
	    -rd report=$(abspath $(DENSITY_DIR))/$*.lyrdb -rd threads=$(DENSITY_THREADS) \
	    -rd drc_json=$(DENSITY_RULES) -rd drc_json_default=$(DENSITY_DEFAULT) \
	    > $(DENSITY_DIR)/$*.log 2>&1 || { grep "^ERROR" $(DENSITY_DIR)/$*.log || tail -5 $(DENSITY_DIR)/$*.log; \
	    echo "density $*: FAIL (the deck stopped)"; false; }
	$(PYTHON_EXE) scripts/density.py --gds $(DENSITY_BUILD)/$*/final.gds --top $* \
	    --log $(DENSITY_DIR)/$*.log --markers $(DENSITY_DIR)/$*.lyrdb \
	    --rules $(DENSITY_RULES) --rules-default $(DENSITY_DEFAULT) --threads $(DENSITY_THREADS) \
	    --report $(DENSITY_DIR)/$*.txt

# DENSITY TABLE ON FAULTY INPUTS
# The partition's GDS with its top cell renamed, which the deck must refuse. Then the partition's
# finished run (made first in a build that has none) twice more: once with one rule's output cut
# from the log and its markers, and once with the marker of the global TopMetal2 minimum removed,
# which its figure still fails. Last, a test layout with a Metal1 plate that has no slit, which the
# deck's slit rule passes over.
DENSITY_FAULT_DIR = $(DENSITY_DIR)/fault

check-fault-density:
	test -s $(DENSITY_DIR)/compositor.lyrdb || $(MAKE) --no-print-directory density-compositor
	mkdir -p $(DENSITY_FAULT_DIR)/build/compositor
	$(PYTHON_EXE) tests/cases/density_rename_top.py $(DENSITY_BUILD)/compositor/final.gds \
	    $(DENSITY_FAULT_DIR)/build/compositor/final.gds compositor_renamed
	tests/expect_failure.sh "Cell name compositor not found in input layout" \
	    $(MAKE) --no-print-directory density-compositor DENSITY_BUILD=$(DENSITY_FAULT_DIR)/build DENSITY_DIR=$(DENSITY_FAULT_DIR)
	$(PYTHON_EXE) tests/cases/density_cut_rule.py $(DENSITY_DIR)/compositor.log $(DENSITY_DIR)/compositor.lyrdb \
	    M3Fil.k $(DENSITY_FAULT_DIR)/cut_rule
	tests/expect_failure.sh "no output from the deck for M3Fil.k" \
	    $(PYTHON_EXE) scripts/density.py --gds $(DENSITY_BUILD)/compositor/final.gds --top compositor \
	    --log $(DENSITY_FAULT_DIR)/cut_rule.log --markers $(DENSITY_FAULT_DIR)/cut_rule.lyrdb \
	    --rules $(DENSITY_RULES) --rules-default $(DENSITY_DEFAULT) --threads $(DENSITY_THREADS) \
	    --report $(DENSITY_FAULT_DIR)/cut_rule.txt
	$(PYTHON_EXE) tests/cases/density_cut_rule.py --markers-only $(DENSITY_DIR)/compositor.log \
	    $(DENSITY_DIR)/compositor.lyrdb TM2.c $(DENSITY_FAULT_DIR)/no_marker
	tests/expect_failure.sh "TM2.c: FAIL by the figure, no marker from the deck" \
	    $(PYTHON_EXE) scripts/density.py --gds $(DENSITY_BUILD)/compositor/final.gds --top compositor \
	    --log $(DENSITY_FAULT_DIR)/no_marker.log --markers $(DENSITY_FAULT_DIR)/no_marker.lyrdb \
	    --rules $(DENSITY_RULES) --rules-default $(DENSITY_DEFAULT) --threads $(DENSITY_THREADS) \
	    --report $(DENSITY_FAULT_DIR)/no_marker.txt
	mkdir -p $(DENSITY_FAULT_DIR)/build/slit_plates
	$(PYTHON_EXE) tests/cases/density_slit_plates.py $(DENSITY_FAULT_DIR)/build/slit_plates/final.gds slit_plates
	tests/expect_failure.sh "Slt.i_M1: 1 plate without a slit" \
	    $(MAKE) --no-print-directory density-slit_plates DENSITY_LEVELS=slit_plates \
	    DENSITY_BUILD=$(DENSITY_FAULT_DIR)/build DENSITY_DIR=$(DENSITY_FAULT_DIR)
