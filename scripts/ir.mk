# IR DROP MAPS AND THE COMBINED FIGURE
# Maps of the static drop per rail at 1.25 times virus power, from finished sign-off runs of
# both levels, and the worst partition cell's drop through both levels against the limit.

IR_PARTITION_SIGNOFF ?= build/signoff_compositor
IR_TOP_SIGNOFF       ?= build/signoff_top
IR_NAME              ?= after
IR_DIR               := build/ir
IR_PARTITION_TILE    ?= 10
IR_TOP_TILE          ?= 40
IR_PARTITION_LEF     ?= build/compositor_views/compositor.lef
ir_lefs = $(foreach macro,RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(macro).lef) $(IR_PARTITION_LEF)

# $1 is the sign-off folder, $2 the tile edge in um, $3 the level's name
define ir_map
	$(PYTHON_EXE) scripts/ir_map.py --signoff $1 --tile $2 --lef $(ir_lefs) --out $(IR_DIR)/$(IR_NAME) \
	    > $(IR_DIR)/$(IR_NAME)/$3.txt; status=$$?; cat $(IR_DIR)/$(IR_NAME)/$3.txt; exit $$status
endef

.PHONY: ir-maps check-ir-budget check-fault-ir
ir-maps:
	mkdir -p $(IR_DIR)/$(IR_NAME)
	$(call ir_map,$(IR_PARTITION_SIGNOFF),$(IR_PARTITION_TILE),compositor)
	$(call ir_map,$(IR_TOP_SIGNOFF),$(IR_TOP_TILE),lourmarin_vr)

check-ir-budget:
	mkdir -p $(IR_DIR)/$(IR_NAME)
	python3 scripts/ir_budget.py --top $(IR_TOP_SIGNOFF) --partition $(IR_PARTITION_SIGNOFF) \
	    > $(IR_DIR)/$(IR_NAME)/budget.txt; status=$$?; cat $(IR_DIR)/$(IR_NAME)/budget.txt; exit $$status

# BUDGET ON FAULTY INPUTS
# The top's reports with one partition's VDD pins 50 mV low, and with their lines cut short.
check-fault-ir:
	tests/cases/ir_partition_pins.py $(IR_TOP_SIGNOFF) $(IR_DIR)/fault/low low
	tests/expect_failure.sh "over 24.00 mV" \
	    python3 scripts/ir_budget.py --top $(IR_DIR)/fault/low --partition $(IR_PARTITION_SIGNOFF)
	tests/cases/ir_partition_pins.py $(IR_TOP_SIGNOFF) $(IR_DIR)/fault/damaged damaged
	tests/expect_failure.sh "cannot parse" \
	    python3 scripts/ir_budget.py --top $(IR_DIR)/fault/damaged --partition $(IR_PARTITION_SIGNOFF)
