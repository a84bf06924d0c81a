# TIMING ECO ROUND
# The round writes the routed partition as final. A functional ECO follows it, so the round's
# result is kept as 7_eco, the layout of release 1.2, and the ECO writes the final database.
build/compositor/7_eco.odb: build/compositor/eco.sum
	BUILD_DIR=$(@D) $(PNR_RUN) flow/compositor/eco.tcl > $(@D)/logs/7_eco.log 2>&1 || (tail -30 $(@D)/logs/7_eco.log; false)
	grep -h "^final: " $(@D)/logs/7_eco.log
	for suffix in odb def v; do mv $(@D)/final.$$suffix $(@D)/7_eco.$$suffix; done
	mv $(@D)/reports/final.rpt $(@D)/reports/7_eco.rpt
	mv $(@D)/reports/final_drc.rpt $(@D)/reports/7_eco_drc_check.rpt

build/compositor/7_eco.def build/compositor/7_eco.v: build/compositor/7_eco.odb ;

# SYNTHESIS OF THE CHANGED RTL
# The same script and settings as the partition's own synthesis, on the patched copy.
build/compositor/eco/synth.sum: $(eco_src)/designs/compositor.json FORCE
	$(call content_sum,$(eco_src)/designs/compositor.json $(call eco_files,$(eco_src)/designs/compositor.json) \
	    constraints/compositor.sdc tools/synth.tcl tools/tools.mk,SAMPLES=$(SAMPLES) $(call json_list,compositor,macros))

build/compositor/eco/1_synth.v: build/compositor/eco/synth.sum
	mkdir -p $(@D)/synth
	SYNTH_TOP=compositor SYNTH_FILES="$(call eco_files,$(eco_src)/designs/compositor.json)" SYNTH_SDC=constraints/compositor.sdc \
	SYNTH_MACROS="$(call json_list,compositor,macros)" SYNTH_PARAMETERS="SAMPLES $(SAMPLES)" \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(@D)/synth/stages SYNTH_REPORTS=$(@D)/synth MODE=func \
	$(SYNTH_RUN) > $(@D)/logs/1_synth.log 2>&1 || (tail -20 $(@D)/logs/1_synth.log; false)
	grep -h "FLOW-040" $(@D)/logs/1_synth.log

# FUNCTIONAL ECO
# The changed registers' fan-in cones of the new netlist become edits of the routed partition,
# which the stage then places and routes where they lie. The router also moves some neighbours of
# the new wires, so the changes are counted again from the DEF before and after.
eco_liberty := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(call json_list,compositor,macros),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

build/compositor/functional_eco_patch.tcl: build/compositor/7_eco.odb build/compositor/eco/1_synth.v \
    scripts/eco_patch.py eco/register_names.txt
	python3 scripts/eco_patch.py --layout build/compositor/7_eco.def --netlist build/compositor/eco/1_synth.v \
	    --liberty $(eco_liberty) --hold scan_en=0 --names eco/register_names.txt \
	    --tcl $@ --list build/compositor/functional_eco_patch.txt

# The same edits on release 1.2's synthesized netlist give the reference netlist of sign-off's
# equivalence check, without the layout's buffers.
build/compositor/eco/patched.v: build/compositor/1_synth.v build/compositor/eco/1_synth.v scripts/eco_patch.py eco/register_names.txt
	python3 scripts/eco_patch.py --base-netlist build/compositor/1_synth.v --netlist build/compositor/eco/1_synth.v \
	    --liberty $(eco_liberty) --hold scan_en=0 --names eco/register_names.txt \
	    --out-netlist $@ --list build/compositor/eco/patched.txt

build/compositor/functional_eco.sum: build/compositor/functional_eco_patch.tcl FORCE
	$(call content_sum,build/compositor/7_eco.def build/compositor/functional_eco_patch.tcl constraints/compositor.sdc \
	    $(stage_lib) flow/compositor/setup.tcl flow/compositor/functional_eco.tcl tools/tools.mk)

build/compositor/final.odb: build/compositor/functional_eco.sum
	BUILD_DIR=$(@D) ECO_PATCH=$(@D)/functional_eco_patch.tcl $(PNR_RUN) flow/compositor/functional_eco.tcl \
	    > $(@D)/logs/8_functional_eco.log 2>&1 || (tail -30 $(@D)/logs/8_functional_eco.log; false)
	grep -h "^functional eco: \|^final: " $(@D)/logs/8_functional_eco.log
	python3 scripts/eco_changes.py --before $(@D)/7_eco.def --after $(@D)/final.def --out $(@D)/functional_eco_changes.txt

# EQUIVALENCE OF THE ECO
# The final netlist and the patched synthesized netlist against the changed RTL, and the netlist
# before the ECO, which must differ.
.PHONY: equiv-compositor-eco equiv-compositor-eco-synth check-equiv-eco-fault
equiv-compositor-eco: build/compositor/final.odb build/compositor/eco/patched.v
	EQUIV_JSON=$(eco_src)/designs/compositor.json $(EQUIV_CHECK) compositor build/compositor/eco build/compositor/final.v
	EQUIV_JSON=$(eco_src)/designs/compositor.json EQUIV_WORK=build/compositor/eco/equiv_patched \
	    $(EQUIV_CHECK) compositor build/compositor/eco build/compositor/eco/patched.v

equiv-compositor-eco-synth: build/compositor/eco/1_synth.v
	EQUIV_JSON=$(eco_src)/designs/compositor.json EQUIV_WORK=build/compositor/eco/equiv_synth \
	    $(EQUIV_CHECK) compositor build/compositor/eco build/compositor/eco/1_synth.v

check-equiv-eco-fault: build/compositor/7_eco.odb build/compositor/eco/1_synth.v
	EQUIV_JSON=$(eco_src)/designs/compositor.json EQUIV_WORK=build/compositor/eco/equiv_fault \
	    tests/expect_failure.sh "equivalence: exit 1" $(EQUIV_CHECK) compositor build/compositor/eco build/compositor/7_eco.v

# CHANGES OF THE ECO
# The cells and wires that the ECO changed, from the DEF before and after it, which the except
# list of the partition's frozen check must name exactly. A copy of the list with one net left
# out must be refused.
.PHONY: check-eco-changes check-eco-changes-fault
check-eco-changes: build/compositor/final.odb
	python3 scripts/eco_changes.py --before build/compositor/7_eco.def --after build/compositor/final.def \
	    --out build/compositor/functional_eco_changes.txt --config signoff/compositor_eco.toml

check-eco-changes-fault: build/compositor/final.odb
	mkdir -p build/compositor/eco/fault
	sed 's/"net1134", //' signoff/compositor_eco.toml > build/compositor/eco/fault/compositor_eco.toml
	tests/expect_failure.sh "net1134 changed but is not excepted" \
	    python3 scripts/eco_changes.py --before build/compositor/7_eco.def --after build/compositor/final.def \
	    --out build/compositor/eco/fault/changes.txt --config build/compositor/eco/fault/compositor_eco.toml

# RELEASE 1.2 REBUILT
# The partition before the ECO and the top must be release 1.2's layouts, byte for byte in the
# DEF (digests of the release run release-5 and of rebuild-1.1, whose partition release-5 kept).
# A copy of the partition's DEF with one cell moved must be refused.
.PHONY: check-release-base check-release-base-fault
check-release-base: build/compositor/7_eco.odb build/lourmarin_vr/final.odb
	sha256sum --check eco/release_1_2.sha256

check-release-base-fault: build/compositor/7_eco.odb
	mkdir -p build/compositor/eco/fault
	sed '0,/ PLACED ( \([0-9]*\) /s// PLACED ( 1\1 /' build/compositor/7_eco.def > build/compositor/eco/fault/7_eco.def
	sed 's|build/compositor/7_eco.def|build/compositor/eco/fault/7_eco.def|' eco/release_1_2.sha256 | head -1 \
	    > build/compositor/eco/fault/release_1_2.sha256
	tests/expect_failure.sh "7_eco.def: FAILED" sha256sum --check build/compositor/eco/fault/release_1_2.sha256
