THREADS ?= 4
SAMPLES ?= 2
BLOCKS  := compositor

include tools/tools.mk

export THREADS
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all FORCE
all: $(foreach block,$(BLOCKS),clock-$(block) check-$(block))
FORCE:

# DESIGN FILES
design_json = $(if $(filter lourmarin_vr,$1),design.json,designs/$1.json)
json_list   = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(call design_json,$1) $2)
flow_lib    = $(sort $(wildcard flow/lib/*.tcl))

# Records the content of a stage's inputs. The file changes only when the content does, so a
# stage is redone when its inputs change and not when their dates do.
define content_sum
	@mkdir -p $(@D)/logs
	@sha256sum $1 > $@.new
	@echo "$2" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# SYNTHESIS
build/%/synth.sum: FORCE
	$(call content_sum,$(call json_list,$*,files) constraints/$*.sdc $(call design_json,$*) tools/synth.tcl tools/tools.mk,SAMPLES=$(SAMPLES))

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
	$(call content_sum,$(<:.odb=.def) constraints/$*.sdc $(flow_lib) flow/$*/setup.tcl flow/$*/clock.tcl tools/tools.mk)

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

# CHECKS AND PICTURES
build/%/check.done: build/%/3_place.odb flow/check_floorplan.tcl
	BUILD_DIR=$(@D) $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(@D)/logs/check_floorplan.log | grep -E "^(PASS|FAIL)"
	grep -q "^FLOORPLAN PASS" $(@D)/logs/check_floorplan.log
	touch $@

build/%/3_place.png: build/%/3_place.odb flow/lib/picture.tcl
	BUILD_DIR=$(@D) PICTURE_DEF=$(@D)/3_place.def PICTURE_PNG=$@ $(VIEW_RUN) flow/lib/picture.tcl > $(@D)/logs/picture.log 2>&1

.PHONY: synth-% floorplan-% pdn-% place-% clock-% check-% picture-% equiv-% early-%
synth-%: build/%/1_synth.v ;
floorplan-%: build/%/2_floorplan.odb ;
pdn-%: build/%/3_pdn.odb ;
place-%: build/%/3_place.odb ;
clock-%: build/%/4_cts.odb ;
check-%: build/%/check.done ;
picture-%: build/%/3_place.png ;

# Equivalence of the netlist through global placement, scan chains stitched, with the RTL.
equiv-%: build/%/3_place.odb
	$(EQUIV_CHECK) $* build/$* build/$*/3_1_global.v

# Sign-off's early check of constraints and taps on the placed layout.
early-%: build/%/3_place.odb
	signoff run signoff/$*.toml --early build/$*/3_place.def --out build/signoff_early_$*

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
