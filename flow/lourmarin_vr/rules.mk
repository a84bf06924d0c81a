include tools/top.mk

# PARTITION VIEWS
# The partition's abstract and one timing view a corner, written from its constraints without the
# driving cells. The views of the final partition are signed off and handed off.
view_corners  := slow typ fast
view_dir      := build/compositor_views

build/%/compositor.sdc: constraints/compositor.sdc
	mkdir -p $(@D)/logs
	sed '/set_driving_cell/d' $< > $@

$(view_dir)/compositor_%.lib: build/compositor/final.odb $(view_dir)/compositor.sdc flow/compositor/views.tcl $(flow_lib)
	BUILD_DIR=build/compositor VIEW_LAYOUT=final VIEW_DIR=$(@D) VIEW_CORNER=$* $(PNR_RUN) flow/compositor/views.tcl \
	    > $(@D)/logs/views_$*.log 2>&1 || (tail -20 $(@D)/logs/views_$*.log; false)

$(view_dir)/compositor.lef: $(view_dir)/compositor_slow.lib ;

.PHONY: views-compositor
views-compositor: $(view_dir)/compositor.lef $(foreach corner,$(view_corners),$(view_dir)/compositor_$(corner).lib) ;

# TOP SYNTHESIS
# The partitions are black boxes, timed by their slow view.
top_partitions := compositor
top_views      := $(view_dir)/compositor.lef $(view_dir)/compositor_slow.lib

build/lourmarin_vr/synth.sum: $(top_views) FORCE
	$(call content_sum,$(call json_list,lourmarin_vr,files) constraints/lourmarin_vr.sdc design.json $(top_views) $(SYNTH_TOP_SCRIPT) tools/top.mk tools/tools.mk,)

build/lourmarin_vr/1_synth.v: build/lourmarin_vr/synth.sum
	mkdir -p $(@D)/synth
	SYNTH_TOP=lourmarin_vr SYNTH_FILES="$(call json_list,lourmarin_vr,files)" SYNTH_SDC=constraints/lourmarin_vr.sdc \
	SYNTH_MACROS="$(filter-out $(top_partitions),$(call json_list,lourmarin_vr,macros))" SYNTH_PARTITIONS="$(top_partitions)" SYNTH_PARTITION_VIEWS=$(view_dir) \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(@D)/synth/stages SYNTH_REPORTS=$(@D)/synth MODE=func \
	$(SYNTH_TOP_RUN) > $(@D)/logs/1_synth.log 2>&1 || (tail -20 $(@D)/logs/1_synth.log; false)
	grep -h "FLOW-040" $(@D)/logs/1_synth.log

# FLOOR PLAN AND LATER STAGES
# The generic rules build these, with the partitions' views as further inputs. Sign-off reads
# the partition at every corner, so the placed top waits for all three timing views.
build/lourmarin_vr/2_floorplan.odb: $(top_views)
build/lourmarin_vr/3_place.odb: $(foreach corner,$(view_corners),$(view_dir)/compositor_$(corner).lib)

# HOT-SPOT REPAIR
# A stage between the grid and placement. IR_REPAIR=0 leaves the grid as pdn.tcl drew it. The
# repair's shapes are listed, so that the final layout before repair can be written for sign-off's
# IR analysis of the grid as it was (make ir-before).
IR_REPAIR ?= 1

build/lourmarin_vr/repair.sum: build/lourmarin_vr/3_pdn.odb FORCE
	$(call content_sum,build/lourmarin_vr/3_pdn.def $(flow_lib) flow/lourmarin_vr/setup.tcl flow/lourmarin_vr/ir_repair.tcl tools/tools.mk,IR_REPAIR=$(IR_REPAIR))

build/lourmarin_vr/3_repair.odb: build/lourmarin_vr/repair.sum
	BUILD_DIR=$(@D) IR_REPAIR=$(IR_REPAIR) $(PNR_RUN) flow/lourmarin_vr/ir_repair.tcl > $(@D)/logs/3_repair.log 2>&1 || (tail -30 $(@D)/logs/3_repair.log; false)
	grep -h "^ir repair: " $(@D)/logs/3_repair.log

build/lourmarin_vr/place.sum: build/lourmarin_vr/3_repair.odb FORCE
	$(call content_sum,build/lourmarin_vr/3_repair.def constraints/lourmarin_vr.sdc $(flow_lib) flow/lourmarin_vr/setup.tcl flow/lourmarin_vr/place.tcl tools/tools.mk)

build/lourmarin_vr/final_before_repair.def: build/lourmarin_vr/final.odb flow/lourmarin_vr/before_repair.tcl
	BUILD_DIR=$(@D) SHAPE_LISTS=ir_repair.txt LAYOUT_NAME=final_before_repair $(PNR_RUN) flow/lourmarin_vr/before_repair.tcl \
	    > $(@D)/logs/before_repair.log 2>&1 || (tail -30 $(@D)/logs/before_repair.log; false)
	grep -h "^before repair: " $(@D)/logs/before_repair.log

# Sign-off's IR analysis of the final layout without the repair, and its maps. The partition has
# no repair, so its maps are the same in both sets.
.PHONY: ir-before
ir-before: build/lourmarin_vr/final_before_repair.def build/lourmarin_vr/final.gds
	signoff run signoff/lourmarin_vr.toml -D layout=final_before_repair --only ir -j 6 --out build/signoff_top_before
	$(MAKE) --no-print-directory ir-maps IR_NAME=before IR_TOP_SIGNOFF=build/signoff_top_before

# ROUTING MARGIN
# Track use of the global route in the slab channel, after the first route and after the repair
# on global routes. The flow itself stops on any gcell edge over capacity.
route_adjustments = $(shell sed -n 's/^set route_adjustments *{\(.*\)}/\1/p' flow/lourmarin_vr/setup.tcl)

.PHONY: channel-tracks
channel-tracks: build/lourmarin_vr/5_route.odb
	for guide in 5_1_global_route_before 5_1_global_route; do \
	    python3 scripts/channel_tracks.py --def build/lourmarin_vr/5_1_global_route.def --guides build/lourmarin_vr/$$guide.guide \
	        --box channel --adjust "$(route_adjustments)" --name "slab channel, $$guide" || exit 1; \
	done

# Results of the top's layout change with the thread count, so it is pinned.
build/lourmarin_vr/%: THREADS = 6

# CLOCK TREE
# The tree drives each partition's clock pin early by the insertion delay of its timing views,
# so a new view redoes the tree even where the placed top stays the same.
partition_libs := $(foreach corner,$(view_corners),$(view_dir)/compositor_$(corner).lib)

build/lourmarin_vr/clock.sum: build/lourmarin_vr/3_place.odb $(partition_libs) FORCE
	$(call content_sum,build/lourmarin_vr/3_place.def constraints/lourmarin_vr.sdc $(stage_lib) flow/lourmarin_vr/setup.tcl flow/lourmarin_vr/clock.tcl tools/tools.mk $(partition_libs))

# GDS
# The routed top is merged with the kit's cells, the slab SRAMs and the partition's own GDS,
# which brings the ray-bank SRAMs with it.
top_gds_macros := RM_IHPSG13_1P_256x64_c2_bm_bist

top_gds_inputs := build/compositor/final.gds $(view_dir)/compositor.lef flow/lourmarin_vr/gds.py flow/lib/fill.py
top_gds_run    := $(PYTHON_EXE) flow/lourmarin_vr/gds.py --top lourmarin_vr --lefs $(view_dir)/compositor.lef \
	--macros "$(top_gds_macros)" --blocks build/compositor/final.gds

build/lourmarin_vr/final.gds: build/lourmarin_vr/final.odb $(top_gds_inputs)
	$(top_gds_run) --def $(@D)/final.def --out $@ > $(@D)/logs/8_gds.log 2>&1 || (tail -30 $(@D)/logs/8_gds.log; false)
	grep -h "^gds: " $(@D)/logs/8_gds.log

# PICTURES
# The top's picture needs the partition's abstract, and both leave out the supply grid, which
# would cover the cells.
build/lourmarin_vr/3_place.png: $(view_dir)/compositor.lef
build/lourmarin_vr/3_place.png: export PICTURE_LEFS = $(view_dir)/compositor.lef
build/%/3_place.png: export PICTURE_SUPPLIES = hide

# SIGN-OFF
.PHONY: signoff-lourmarin_vr signoff
signoff-lourmarin_vr: build/lourmarin_vr/final.gds build/lourmarin_vr/1_synth.v
	signoff run signoff/lourmarin_vr.toml -j 6 --out build/signoff_top $(SIGNOFF_ARGS)

# Every level is rebuilt to its GDS and signed off, the partition first, then its views and the
# top, and the project's own checks follow. A step that fails is reported and the later steps
# still run, so that one run shows every failure; the rule fails at the end if any step failed.
signoff_steps := gds-compositor equiv-final-compositor signoff-compositor views-compositor \
    gds-lourmarin_vr equiv-final-lourmarin_vr signoff-lourmarin_vr \
    check-scan check-xcheck check-flat-timing check-outline check-virus ir-maps check-ir-budget worst-paths \
    check-fetch-model check-read-path-model check-bench-four-state check-bench-drift check-bench-status check-bench-tap-status \
    drc-extra

signoff:
	@failed=""; \
	for step in $(signoff_steps); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step CHECK_TOP_SIGNOFF=build/signoff_top; then \
	        echo "PASS $$step"; \
	    else \
	        echo "FAIL $$step"; \
	        failed="$$failed $$step"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then \
	    echo "make signoff: failed:$$failed"; \
	    exit 1; \
	fi; \
	echo "make signoff: every step passed"
