THREADS ?= 4
SAMPLES ?= 2
BLOCKS  := compositor

include tools/tools.mk

export THREADS
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all FORCE
all: $(foreach block,$(BLOCKS),gds-$(block) check-$(block))
FORCE:

# DESIGN FILES
design_json = $(if $(filter lourmarin_vr,$1),design.json,designs/$1.json)
json_list   = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(call design_json,$1) $2)
flow_lib    = $(filter-out flow/lib/picture.tcl,$(sort $(wildcard flow/lib/*.tcl)))
stage_lib   = flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/scan.tcl

# Records the content of a stage's inputs. The file changes only when the content does, so a
# stage is redone when its inputs change and not when their dates do.
define content_sum
	@mkdir -p $(@D)/logs
	@sha256sum $1 > $@.new
	@echo "$2" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# SYNTHESIS
# Only the design's sources and macros count, so that edits of its bench entry leave it.
build/%/synth.sum: FORCE
	$(call content_sum,$(call json_list,$*,files) constraints/$*.sdc tools/synth.tcl tools/tools.mk,SAMPLES=$(SAMPLES) $(call json_list,$*,macros))

build/%/1_synth.v: build/%/synth.sum
	mkdir -p $(@D)/synth
	SYNTH_TOP=$* SYNTH_FILES="$(call json_list,$*,files)" SYNTH_SDC=constraints/$*.sdc \
	SYNTH_MACROS="$(call json_list,$*,macros)" SYNTH_PARAMETERS="$(if $(filter compositor,$*),SAMPLES $(SAMPLES))" \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(@D)/synth/stages SYNTH_REPORTS=$(@D)/synth MODE=func \
	$(SYNTH_RUN) > $(@D)/logs/1_synth.log 2>&1 || (tail -20 $(@D)/logs/1_synth.log; false)
	grep -h "FLOW-040" $(@D)/logs/1_synth.log

# FLOOR PLAN, POWER GRID AND PLACEMENT
build/%/floorplan.sum: build/%/1_synth.v FORCE
	$(call content_sum,$< constraints/$*.sdc $(flow_lib) flow/$*/setup.tcl flow/$*/floorplan.tcl tools/tools.mk)

build/%/pdn.sum: build/%/2_floorplan.odb FORCE
	$(call content_sum,$(<:.odb=.def) $(flow_lib) flow/$*/setup.tcl flow/$*/pdn.tcl tools/tools.mk)

build/%/place.sum: build/%/3_pdn.odb FORCE
	$(call content_sum,$(<:.odb=.def) constraints/$*.sdc $(flow_lib) flow/$*/setup.tcl flow/$*/place.tcl tools/tools.mk)

build/%/clock.sum: build/%/3_place.odb FORCE
	$(call content_sum,$(<:.odb=.def) constraints/$*.sdc $(stage_lib) flow/$*/setup.tcl flow/$*/clock.tcl tools/tools.mk)

build/%/route.sum: build/%/4_cts.odb FORCE
	$(call content_sum,$(<:.odb=.def) constraints/$*.sdc $(stage_lib) flow/$*/setup.tcl flow/$*/route.tcl tools/tools.mk)

build/%/fill.sum: build/%/5_route.odb FORCE
	$(call content_sum,$(<:.odb=.def) constraints/$*.sdc $(stage_lib) flow/$*/setup.tcl flow/$*/fill.tcl tools/tools.mk)

build/%/eco.sum: build/%/6_fill.odb FORCE
	$(call content_sum,$(<:.odb=.def) constraints/$*.sdc $(stage_lib) flow/$*/setup.tcl flow/$*/eco.tcl tools/tools.mk)

build/%/2_floorplan.odb: build/%/floorplan.sum
	BUILD_DIR=$(@D) $(PNR_RUN) flow/$*/floorplan.tcl > $(@D)/logs/2_floorplan.log 2>&1 || (tail -30 $(@D)/logs/2_floorplan.log; false)

build/%/3_pdn.odb: build/%/pdn.sum
	BUILD_DIR=$(@D) $(PNR_RUN) flow/$*/pdn.tcl > $(@D)/logs/3_pdn.log 2>&1 || (tail -30 $(@D)/logs/3_pdn.log; false)

build/%/3_place.odb: build/%/place.sum
	BUILD_DIR=$(@D) $(PNR_RUN) flow/$*/place.tcl > $(@D)/logs/3_place.log 2>&1 || (tail -30 $(@D)/logs/3_place.log; false)
	grep -h "^3_place: worst" $(@D)/logs/3_place.log

build/%/4_cts.odb: build/%/clock.sum
	BUILD_DIR=$(@D) $(PNR_RUN) flow/$*/clock.tcl > $(@D)/logs/4_cts.log 2>&1 || (tail -30 $(@D)/logs/4_cts.log; false)
	grep -h "^4_cts: worst" $(@D)/logs/4_cts.log

build/%/5_route.odb: build/%/route.sum
	BUILD_DIR=$(@D) $(PNR_RUN) flow/$*/route.tcl > $(@D)/logs/5_route.log 2>&1 || (tail -30 $(@D)/logs/5_route.log; false)
	grep -h "^5_[0-9a-z_]*: " $(@D)/logs/5_route.log

build/%/6_fill.odb: build/%/fill.sum
	BUILD_DIR=$(@D) $(PNR_RUN) flow/$*/fill.tcl > $(@D)/logs/6_fill.log 2>&1 || (tail -30 $(@D)/logs/6_fill.log; false)
	grep -h "^6_fill: " $(@D)/logs/6_fill.log

# The ECO round repairs what extraction shows on the filled layout and refills it. Its result
# is the final database, from which the GDS and the views are written.
build/%/final.odb: build/%/eco.sum
	BUILD_DIR=$(@D) $(PNR_RUN) flow/$*/eco.tcl > $(@D)/logs/7_eco.log 2>&1 || (tail -30 $(@D)/logs/7_eco.log; false)
	grep -h "^final: " $(@D)/logs/7_eco.log

build/%/final.def build/%/final.v: build/%/final.odb ;

# GDS
# KLayout's Python module merges the routed DEF with the kit's cell and SRAM layouts.
PYTHON_EXE ?= python3

build/%/final.gds: build/%/final.odb flow/lib/gds.py flow/lib/fill.py
	$(PYTHON_EXE) flow/lib/gds.py --def $(@D)/final.def --top $* --macros "$(call json_list,$*,macros)" --out $@ \
	    > $(@D)/logs/8_gds.log 2>&1 || (tail -30 $(@D)/logs/8_gds.log; false)
	grep -h "^gds: " $(@D)/logs/8_gds.log

# CHECKS AND PICTURES
build/%/check.done: build/%/3_place.odb flow/check_floorplan.tcl
	BUILD_DIR=$(@D) $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(@D)/logs/check_floorplan.log | grep -E "^(PASS|FAIL)"
	grep -q "^FLOORPLAN PASS" $(@D)/logs/check_floorplan.log
	touch $@

build/%/3_place.png: build/%/3_place.odb flow/lib/picture.tcl
	BUILD_DIR=$(@D) PICTURE_DEF=$(@D)/3_place.def PICTURE_PNG=$@ $(VIEW_RUN) flow/lib/picture.tcl > $(@D)/logs/picture.log 2>&1

.PHONY: synth-% floorplan-% pdn-% place-% clock-% route-% fill-% eco-% gds-% check-% picture-% equiv-% equiv-final-% early-%
synth-%: build/%/1_synth.v ;
floorplan-%: build/%/2_floorplan.odb ;
pdn-%: build/%/3_pdn.odb ;
place-%: build/%/3_place.odb ;
clock-%: build/%/4_cts.odb ;
route-%: build/%/5_route.odb ;
fill-%: build/%/6_fill.odb ;
eco-%: build/%/final.odb ;
gds-%: build/%/final.gds ;
check-%: build/%/check.done ;
picture-%: build/%/3_place.png ;

# Equivalence of the netlist through global placement, scan chains stitched, with the RTL.
equiv-%: build/%/3_place.odb
	$(EQUIV_CHECK) $* build/$* build/$*/3_1_global.v

# The same for the final netlist, with the layout's buffers and repairs.
equiv-final-%: build/%/final.odb
	EQUIV_WORK=build/$*/equiv_final $(EQUIV_CHECK) $* build/$* build/$*/final.v

# Sign-off's early check of constraints and taps on the placed layout.
early-%: build/%/3_place.odb
	signoff run signoff/$*.toml --early build/$*/3_place.def --out build/signoff_early_$*

# SIGN-OFF
# A whole run of every check on the final layout, its GDS and the synthesized netlist.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=
.PHONY: signoff-compositor
signoff-compositor: build/compositor/final.gds build/compositor/1_synth.v
	signoff run signoff/compositor.toml -j 8 --out build/signoff_compositor $(SIGNOFF_ARGS)

# The partition's layout is pinned to eight threads, because results change with the count.
build/compositor/%: THREADS = 8

.SECONDARY:
.DELETE_ON_ERROR:
-include flow/lourmarin_vr/rules.mk

# FLOORPLAN CHECK ON A FAULTY LAYOUT
# A copy of the placed partition with ray bank 0 unmirrored, which the check must reject.
build/%/fault/3_place.def: build/%/3_place.odb
	mkdir -p $(@D)
	awk '/RM_IHPSG13_1P_1024x64_c2_bm_bist/ && !done { sub(/\) FS ;/, ") N ;"); done = 1 } { print }' build/$*/3_place.def > $@

.PHONY: check-fault-%
check-fault-%: build/%/fault/3_place.def
	CHECK_DEF=$< BUILD_DIR=build/$* $(PNR_RUN) flow/check_floorplan.tcl

# LANDING CHECKS
.PHONY: ci
ci:
	bash scripts/ci.sh
-include scripts/checks.mk
-include scripts/virus.mk
-include scripts/ir.mk
-include scripts/paths.mk
-include scripts/handoff.mk
-include scripts/fetch.mk
-include scripts/read_path.mk
-include scripts/density.mk
-include scripts/bench_tap.mk
-include scripts/drc_extra.mk

# README PICTURES
# The committed pictures of the routed top and partition, redrawn by hand after a release run.
.PHONY: readme-picture
readme-picture: build/lourmarin_vr/final.gds build/compositor/final.gds
	PICTURE_DEF=build/lourmarin_vr/final.def PICTURE_LEFS=build/compositor_views/compositor.lef \
	PICTURE_SUPPLIES=hide PICTURE_RESOLUTION=5.5 PICTURE_PNG=doc/images/lourmarin_vr.png \
	$(VIEW_RUN) flow/lib/picture.tcl > build/lourmarin_vr/logs/readme_picture.log 2>&1
	PICTURE_DEF=build/compositor/final.def PICTURE_SUPPLIES=hide PICTURE_RESOLUTION=2.2 \
	PICTURE_PNG=doc/images/compositor.png \
	$(VIEW_RUN) flow/lib/picture.tcl > build/compositor/logs/readme_picture.log 2>&1
