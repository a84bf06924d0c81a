include tools/top.mk

# PARTITION VIEWS
# The partition's abstract and one timing view a corner, from its latest placed database. The
# views are written from its constraints without the driving cells.
view_corners := slow typ fast
view_dir     := build/compositor_views

$(view_dir)/compositor.sdc: constraints/compositor.sdc
	mkdir -p $(@D)/logs
	sed '/set_driving_cell/d' $< > $@

$(view_dir)/compositor_%.lib: build/compositor/3_place.odb $(view_dir)/compositor.sdc flow/compositor/views.tcl $(flow_lib)
	BUILD_DIR=build/compositor VIEW_DIR=$(@D) VIEW_CORNER=$* $(PNR_RUN) flow/compositor/views.tcl \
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
