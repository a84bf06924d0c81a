# HAND-OFF VIEWS
# What chip integration takes from a signed-off build of both levels. The layouts are copied
# once and their digests compared with those that each sign-off run recorded, and every later
# step reads the copies, so a layout rebuilt meanwhile cannot mix into the hand-off.

HANDOFF_DIR               ?= build/handoff
HANDOFF_TOP_BUILD         ?= build/lourmarin_vr
HANDOFF_PARTITION_BUILD   ?= build/compositor
HANDOFF_PARTITION_VIEWS   ?= build/compositor_views
HANDOFF_TOP_SIGNOFF       ?= build/signoff_top
HANDOFF_PARTITION_SIGNOFF ?= build/signoff_compositor
HANDOFF_IR_BEFORE         ?= build/ir/before
HANDOFF_IR_AFTER          ?= build/ir/after
HANDOFF_IR_FILES          ?= *.png *.csv

handoff_work    := $(HANDOFF_DIR)/work
handoff_top     := $(HANDOFF_DIR)/lourmarin_vr
handoff_part    := $(HANDOFF_DIR)/compositor
handoff_corners := slow typ fast
handoff_modes   := func shift
handoff_top_views := $(handoff_top)/lourmarin_vr.lef $(foreach corner,$(handoff_corners),$(handoff_top)/lourmarin_vr_$(corner).lib)

handoff_build_lourmarin_vr   := $(HANDOFF_TOP_BUILD)
handoff_build_compositor     := $(HANDOFF_PARTITION_BUILD)
handoff_signoff_lourmarin_vr := $(HANDOFF_TOP_SIGNOFF)
handoff_signoff_compositor   := $(HANDOFF_PARTITION_SIGNOFF)

# sign-off's names of the corners' extractions
handoff_extraction_slow := slow_1p08V_125C
handoff_extraction_typ  := typ_1p20V_25C
handoff_extraction_fast := fast_1p32V_m40C

handoff_kit_lef  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
handoff_kit_lib  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
handoff_sram     = $(filter-out compositor,$(call json_list,$1,macros))
handoff_lefs     = $(handoff_kit_lef)/sg13g2_tech.lef $(handoff_kit_lef)/sg13g2_stdcell.lef \
	$(foreach macro,$(call handoff_sram,$1),$(handoff_kit_lef)/$(macro).lef) \
	$(if $(filter lourmarin_vr,$1),$(handoff_work)/compositor/views/compositor.lef)
handoff_libs     = $(handoff_kit_lib)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(call handoff_sram,$1),$(handoff_kit_lib)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
	$(if $(filter lourmarin_vr,$1),$(handoff_work)/compositor/views/compositor_slow.lib)

# LAYOUT COPIES
# The DEF and GDS of each level are copied and their digests compared with those that the
# level's sign-off run recorded. The stamp holds the digests, so it changes only when a copy
# does. A layout rebuilt meanwhile then fails here instead of mixing into the hand-off.
$(handoff_work)/%/signed.txt: FORCE
	mkdir -p $(@D)
	for file in final.gds final.def; do \
	    test -f $(handoff_build_$*)/$$file || { echo "handoff: FAIL no $(handoff_build_$*)/$$file"; exit 1; }; \
	    cp -pu $(handoff_build_$*)/$$file $(@D)/$$file || exit 1; \
	done
	python3 scripts/handoff.py signed --report $(handoff_signoff_$*)/report.json $(@D)/final.def $(@D)/final.gds \
	    $(if $(filter lourmarin_vr,$*),$(handoff_work)/compositor/final.gds) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	cat $@

$(handoff_work)/lourmarin_vr/signed.txt: $(handoff_work)/compositor/signed.txt

# The routed database and the netlist, read from the signed-off DEF.
$(handoff_work)/%/final.odb: $(handoff_work)/%/signed.txt $(handoff_work)/compositor/views.txt scripts/handoff_odb.tcl
	HANDOFF_LEVEL=$* BUILD_DIR=$(@D) PARTITION_VIEWS=$(handoff_work)/compositor/views $(PNR_RUN) scripts/handoff_odb.tcl \
	    > $(@D)/database.log 2>&1 || (tail -20 $(@D)/database.log; false)
	grep -h "^database: " $(@D)/database.log

$(handoff_work)/%/final.v: $(handoff_work)/%/final.odb ;

# The partition's views that the top was signed off with.
$(handoff_work)/compositor/views.txt: FORCE
	mkdir -p $(@D)/views
	for view in compositor.lef $(foreach corner,$(handoff_corners),compositor_$(corner).lib); do \
	    test -f $(HANDOFF_PARTITION_VIEWS)/$$view || { echo "handoff: FAIL no $(HANDOFF_PARTITION_VIEWS)/$$view"; exit 1; }; \
	    cp -pu $(HANDOFF_PARTITION_VIEWS)/$$view $(@D)/views/$$view || exit 1; \
	done
	python3 scripts/handoff.py signed --report $(HANDOFF_TOP_SIGNOFF)/report.json $(@D)/views/compositor.lef \
	    $(foreach corner,$(handoff_corners),$(@D)/views/compositor_$(corner).lib) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# GDS, DEF AND DATABASES
$(handoff_work)/%/layout.done: $(handoff_work)/%/final.odb
	mkdir -p $(HANDOFF_DIR)/$*
	cp $(@D)/final.gds $(HANDOFF_DIR)/$*/$*.gds
	cp $(@D)/final.def $(HANDOFF_DIR)/$*/$*.def
	cp $(@D)/final.odb $(HANDOFF_DIR)/$*/$*.odb
	touch $@

# PARASITICS
# Sign-off's own extraction of each corner, the slow one with maximum and the fast one with
# minimum RC.
define handoff_spef
$(HANDOFF_DIR)/$1/$1_$2.spef: $(handoff_signoff_$1)/parasitics/$(handoff_extraction_$2).spef $(handoff_work)/$1/signed.txt
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,lourmarin_vr compositor,$(foreach corner,$(handoff_corners),$(eval $(call handoff_spef,$(level),$(corner)))))

# TOP VIEWS
# Written as the partition's are: one corner a session, from the constraints without the
# driving cells, with the partitions' views of the same corner.
$(handoff_work)/views/lourmarin_vr.sdc: constraints/lourmarin_vr.sdc
	mkdir -p $(@D)/logs
	sed '/set_driving_cell/d' $< > $@

$(handoff_work)/views/lourmarin_vr_%.lib: $(handoff_work)/lourmarin_vr/final.odb $(handoff_work)/compositor/views.txt \
	    $(handoff_work)/views/lourmarin_vr.sdc $(handoff_top)/lourmarin_vr_%.spef flow/lourmarin_vr/views.tcl flow/lourmarin_vr/setup.tcl $(stage_lib)
	BUILD_DIR=$(handoff_work)/lourmarin_vr VIEW_DIR=$(@D) VIEW_CORNER=$* VIEW_SPEF=$(handoff_top)/lourmarin_vr_$*.spef \
	PARTITION_VIEWS=$(handoff_work)/compositor/views $(PNR_RUN) flow/lourmarin_vr/views.tcl \
	    > $(@D)/logs/views_$*.log 2>&1 || (tail -20 $(@D)/logs/views_$*.log; false)

$(handoff_work)/views/lourmarin_vr.lef: $(handoff_work)/views/lourmarin_vr_slow.lib ;

$(handoff_top)/lourmarin_vr.lef: $(handoff_work)/views/lourmarin_vr.lef
	cp $< $@

$(handoff_top)/lourmarin_vr_%.lib: $(handoff_work)/views/lourmarin_vr_%.lib
	cp $< $@

$(handoff_part)/compositor.lef: $(handoff_work)/compositor/views.txt
	mkdir -p $(@D)
	cp $(handoff_work)/compositor/views/$(@F) $@

$(handoff_part)/compositor_%.lib: $(handoff_work)/compositor/views.txt
	mkdir -p $(@D)
	cp $(handoff_work)/compositor/views/$(@F) $@

# NETLISTS
# The top alone, with the partition as a module without body, and the top with the partition's
# netlist in the same file.
$(handoff_top)/lourmarin_vr.v: $(handoff_work)/lourmarin_vr/final.v $(handoff_work)/compositor/final.v scripts/handoff.py
	python3 scripts/handoff.py netlist --top $(handoff_work)/lourmarin_vr/final.v --partition $(handoff_work)/compositor/final.v --blackbox --out $@

$(handoff_top)/lourmarin_vr_with_partitions.v: $(handoff_work)/lourmarin_vr/final.v $(handoff_work)/compositor/final.v scripts/handoff.py
	python3 scripts/handoff.py netlist --top $(handoff_work)/lourmarin_vr/final.v --partition $(handoff_work)/compositor/final.v --out $@

$(handoff_part)/compositor.v: $(handoff_work)/compositor/final.v
	cp $(handoff_work)/compositor/final.v $@

# CONSTRAINTS
# Each mode is read with the final database and the slow parasitics, and written back with the
# mode resolved and every delay a number. The copy is handed over only when it reads back onto
# the final netlist without a warning and holds no variable, condition or path of this machine.
define handoff_sdc
$(HANDOFF_DIR)/$1/$1_$2.sdc: $(handoff_work)/$1/final.odb $(handoff_work)/compositor/views.txt $(HANDOFF_DIR)/$1/$1_slow.spef \
	    constraints/$1.sdc scripts/handoff_sdc.tcl scripts/handoff_sdc_read.tcl
	mkdir -p $(handoff_work)/sdc
	HANDOFF_LEVEL=$1 HANDOFF_MODE=$2 HANDOFF_SPEF=$(HANDOFF_DIR)/$1/$1_slow.spef HANDOFF_SDC=$(handoff_work)/sdc/$1_$2.sdc \
	BUILD_DIR=$(handoff_work)/$1 PARTITION_VIEWS=$(handoff_work)/compositor/views $(PNR_RUN) scripts/handoff_sdc.tcl \
	    > $(handoff_work)/sdc/$1_$2.log 2>&1 || (tail -20 $(handoff_work)/sdc/$1_$2.log; false)
	HANDOFF_LEVEL=$1 HANDOFF_SDC=$(handoff_work)/sdc/$1_$2.sdc HANDOFF_NETLIST=$(handoff_work)/$1/final.v \
	HANDOFF_LEF="$$(call handoff_lefs,$1)" HANDOFF_LIBERTY="$$(call handoff_libs,$1)" $(VIEW_RUN) scripts/handoff_sdc_read.tcl \
	    > $(handoff_work)/sdc/$1_$2.read.log 2>&1 || (tail -20 $(handoff_work)/sdc/$1_$2.read.log; false)
	grep -q '^SDC READ BACK END' $(handoff_work)/sdc/$1_$2.read.log || { echo "handoff: FAIL $1_$2.sdc did not read back"; exit 1; }
	if sed -n '/^SDC READ BACK START/,/^SDC READ BACK END/p' $(handoff_work)/sdc/$1_$2.read.log | grep -E 'WARNING|ERROR|Warning|Error'; then \
	    echo "handoff: FAIL $1_$2.sdc reads back with warnings"; exit 1; fi
	if grep -nE '(^|[[:space:];{[])(if|source|expr|set|proc|foreach) |\$$$$::|\$$$$env|env\(|/(opt|work|var|home|tmp|root|usr)/' $(handoff_work)/sdc/$1_$2.sdc; then \
	    echo "handoff: FAIL $1_$2.sdc does not stand alone"; exit 1; fi
	cp $(handoff_work)/sdc/$1_$2.sdc $$@
endef
$(foreach level,lourmarin_vr compositor,$(foreach mode,$(handoff_modes),$(eval $(call handoff_sdc,$(level),$(mode)))))

# POWER VIRUS
# The activity of every pin over the virus's power window, as sign-off counted it for power and
# IR drop, and the window itself.
$(handoff_top)/virus/activity.tcl: $(HANDOFF_TOP_SIGNOFF)/activity/activity.tcl $(handoff_work)/lourmarin_vr/signed.txt
	mkdir -p $(@D)
	cp $< $@

$(handoff_top)/virus/window.txt: $(HANDOFF_TOP_SIGNOFF)/activity/run.log $(handoff_work)/lourmarin_vr/signed.txt
	mkdir -p $(@D)
	grep -E '^(FIGURE virus_(start|end)_ns|test virus:|BENCH PASS)' $< > $@.new
	test $$(grep -c '^FIGURE virus_' $@.new) -eq 2 && grep -q '^BENCH PASS' $@.new || { echo "handoff: FAIL no passing virus window in $<"; rm $@.new; exit 1; }
	mv $@.new $@

# FILES HANDED OVER
handoff_files := $(handoff_work)/lourmarin_vr/layout.done $(handoff_work)/compositor/layout.done \
	$(handoff_top_views) $(handoff_part)/compositor.lef $(foreach corner,$(handoff_corners),$(handoff_part)/compositor_$(corner).lib) \
	$(handoff_top)/lourmarin_vr.v $(handoff_top)/lourmarin_vr_with_partitions.v $(handoff_part)/compositor.v \
	$(foreach level,lourmarin_vr compositor,$(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef)) \
	$(foreach level,lourmarin_vr compositor,$(foreach mode,$(handoff_modes),$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc)) \
	$(handoff_top)/virus/activity.tcl $(handoff_top)/virus/window.txt

# IR MAPS
# Written by 'make ir-maps' before the hot-spot repair and after it. They are taken last, after
# every other file, and the hand-off fails without them.
$(handoff_work)/ir.txt: $(handoff_files) FORCE
	for pair in before:$(HANDOFF_IR_BEFORE) after:$(HANDOFF_IR_AFTER); do \
	    phase=$${pair%%:*}; source=$${pair#*:}; \
	    for pattern in $(HANDOFF_IR_FILES); do \
	        ls $$source/$$pattern > /dev/null 2>&1 || { echo "handoff: FAIL no IR maps ($$pattern) in $$source; 'make ir-maps' writes them"; exit 1; }; \
	    done; \
	    rm -rf $(handoff_top)/ir/$$phase; mkdir -p $(handoff_top)/ir/$$phase; \
	    for pattern in $(HANDOFF_IR_FILES); do cp -p $$source/$$pattern $(handoff_top)/ir/$$phase/ || exit 1; done; \
	done
	ls -l $(handoff_top)/ir/* > $@

# READ-BACK OF THE TOP'S VIEWS
# The abstract and the three timing views are read back, and each port group's timing at every
# corner is compared with its budget in the limits.
handoff_budget_inputs = --netlist $(handoff_work)/lourmarin_vr/final.v --constraints $(handoff_top)/lourmarin_vr_func.sdc \
	--limits signoff/lourmarin_vr.limits.toml --config signoff/lourmarin_vr.toml --def $(handoff_top)/lourmarin_vr.def

define handoff_read_views
	mkdir -p $(dir $1)
	HANDOFF_TECH_LEF=$(handoff_kit_lef)/sg13g2_tech.lef HANDOFF_LEF=$(handoff_top)/lourmarin_vr.lef HANDOFF_CELL=lourmarin_vr \
	HANDOFF_PINS=$1 HANDOFF_LIBERTY="$2" $(VIEW_RUN) scripts/handoff_views.tcl > $1.log 2>&1 || (tail -20 $1.log; false)
	grep -h "^views: " $1.log
endef

.PHONY: check-handoff check-fault-handoff
check-handoff: $(handoff_top_views) $(handoff_top)/lourmarin_vr_func.sdc $(handoff_work)/lourmarin_vr/layout.done
	$(call handoff_read_views,$(handoff_work)/check/pins.txt,$(foreach corner,$(handoff_corners),$(corner) $(handoff_top)/lourmarin_vr_$(corner).lib))
	python3 scripts/port_budgets.py --pins $(handoff_work)/check/pins.txt $(handoff_budget_inputs) --table $(handoff_work)/check/port_budgets.tsv \
	    --liberty $(foreach corner,$(handoff_corners),$(corner)=$(handoff_top)/lourmarin_vr_$(corner).lib) > $(handoff_work)/check/port_budgets.txt; \
	    status=$$?; cat $(handoff_work)/check/port_budgets.txt; exit $$status

# A copy of the slow view in which plane_valid needs 6 ns more setup, so its group breaks
# the 4.0 ns budget. Release 2.3's top leaves the input 6.56 ns, where 2 ns more no longer broke it.
check-fault-handoff: $(handoff_top_views) $(handoff_top)/lourmarin_vr_func.sdc $(handoff_work)/lourmarin_vr/layout.done
	mkdir -p $(handoff_work)/fault
	tests/cases/handoff_late_input.py $(handoff_top)/lourmarin_vr_slow.lib $(handoff_work)/fault/lourmarin_vr_slow.lib plane_valid 6.0
	$(call handoff_read_views,$(handoff_work)/fault/pins.txt,slow $(handoff_work)/fault/lourmarin_vr_slow.lib)
	tests/expect_failure.sh "FAIL plane_* inputs at slow" \
	    python3 scripts/port_budgets.py --pins $(handoff_work)/fault/pins.txt $(handoff_budget_inputs) \
	    --liberty slow=$(handoff_work)/fault/lourmarin_vr_slow.lib

# MANIFEST
# The commit, whether the work tree matched it, and the digest and size of every file handed over.
$(HANDOFF_DIR)/MANIFEST.txt: check-handoff $(handoff_work)/ir.txt FORCE
	python3 scripts/handoff.py manifest --out $@ $(handoff_top) $(handoff_part)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST.txt
	cat $<
