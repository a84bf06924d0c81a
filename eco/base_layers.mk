# BASE LAYERS OF THE METAL-ONLY ECO
# The top's GDS after the ECO against the GDS before it, on every layer but metal and via,
# fill included. Sign-off's frozen check compares the placement on the DEF.

BASE_BEFORE_GDS ?= build/lourmarin_vr/7_eco.gds
BASE_AFTER_GDS  ?= build/lourmarin_vr/final.gds
BASE_DIR        ?= build/base_layers

.PHONY: check-base-layers check-fault-base-layers
check-base-layers: $(BASE_BEFORE_GDS) $(BASE_AFTER_GDS)
	mkdir -p $(BASE_DIR)
	$(PYTHON_EXE) scripts/base_layers.py --before $(BASE_BEFORE_GDS) --after $(BASE_AFTER_GDS) --top lourmarin_vr \
	    --report $(BASE_DIR)/base_layers.txt

# BASE LAYERS ON FAULTY COPIES
# Each copy is compared with the GDS that it was made from, so that its fault is the only
# difference: a standard cell moved by one site, and one Activ fill shape shrunk.
check-fault-base-layers: $(BASE_AFTER_GDS)
	mkdir -p $(BASE_DIR)/fault
	$(PYTHON_EXE) tests/cases/gds_move_cell.py $(BASE_AFTER_GDS) $(BASE_DIR)/fault/moved_cell.gds
	tests/expect_failure.sh "layers differ: 1/0 " \
	    $(PYTHON_EXE) scripts/base_layers.py --before $(BASE_AFTER_GDS) --after $(BASE_DIR)/fault/moved_cell.gds \
	    --top lourmarin_vr
	$(PYTHON_EXE) tests/cases/gds_change_fill.py $(BASE_AFTER_GDS) $(BASE_DIR)/fault/changed_fill.gds
	tests/expect_failure.sh "layers differ: 1/22)" \
	    $(PYTHON_EXE) scripts/base_layers.py --before $(BASE_AFTER_GDS) --after $(BASE_DIR)/fault/changed_fill.gds \
	    --top lourmarin_vr
