# POWER VIRUS RANKING
# Candidate runs of the testbench on the top's netlist with the partitions' netlists inside,
# each over a steady stepping window, ranked by weighted switching activity and by power at the
# typical corner. The newest of each level's final and placed netlists is taken.

WSA_DIR               ?= build/wsa
wsa_newest             = $(firstword $(shell ls -t $1 2>/dev/null))

# Chosen once, so that a layout written during the ranking cannot mix two netlists.
ifeq ($(origin WSA_TOP_NETLIST),undefined)
WSA_TOP_NETLIST       := $(call wsa_newest,build/lourmarin_vr/final.v build/lourmarin_vr/3_place.v)
endif
ifeq ($(origin WSA_PARTITION_NETLIST),undefined)
WSA_PARTITION_NETLIST := $(call wsa_newest,build/compositor/final.v build/compositor/4_cts.v)
endif
WSA_PARTITION_LIB     ?= build/compositor_views/compositor_slow.lib
WSA_TOP_SPEF          ?=
WSA_PARTITION_SPEF    ?=
WSA_RUNS              ?= workload virus virus_v1 virus_stripes views backpressure_seed1

# RUNS
wsa_plusargs_workload          = +test=workload
wsa_plusargs_virus             = +test=virus
wsa_plusargs_virus_v1          = +test=virus_v1
wsa_plusargs_virus_stripes     = +test=virus_stripes
wsa_plusargs_views             = +test=views
wsa_plusargs_backpressure_seed1 = +test=backpressure +seed=1

# NETLISTS
# Fill and decap cells have no signal pins, so the copies that are simulated leave them out.
wsa_netlists = $(WSA_DIR)/netlist/compositor.v $(WSA_DIR)/netlist/lourmarin_vr.v

$(WSA_DIR)/netlist/lourmarin_vr.v: FORCE
	mkdir -p $(@D)
	@test -s "$(WSA_TOP_NETLIST)" || { echo "wsa: no netlist of the top"; false; }
	grep -vE '^\s*sg13g2_(fill|decap)_[0-9]+\s+\S+\s*\(\);\s*$$' $(WSA_TOP_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "wsa: top netlist from $(WSA_TOP_NETLIST)"; fi

$(WSA_DIR)/netlist/compositor.v: FORCE
	mkdir -p $(@D)
	@test -s "$(WSA_PARTITION_NETLIST)" || { echo "wsa: no netlist of the partition"; false; }
	grep -vE '^\s*sg13g2_(fill|decap)_[0-9]+\s+\S+\s*\(\);\s*$$' $(WSA_PARTITION_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "wsa: partition netlist from $(WSA_PARTITION_NETLIST)"; fi

# ACTIVITY
$(WSA_DIR)/%/activity.saif: $(wsa_netlists) model/render_model_pkg.sv tb/compositor_ports_pkg.sv tb/lourmarin_vr_tb.sv tb/bench_checks.svh \
    scripts/wsa_window.sv tools/activity.sh
	tools/activity.sh $* "$(wsa_plusargs_$*)" $(@D) $(WSA_DIR)/netlist/lourmarin_vr.v $(WSA_DIR)/netlist/compositor.v

# MEASURES
# $1 is the folder of the results, $2 the runs as NAME,WINDOW_FILE,SAIF. Unless WSA_TOP_SPEF and
# WSA_PARTITION_SPEF name them, sign-off's typical parasitics are used where its finished report
# names the same layout, else wires estimated from that layout.
wsa_liberty = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib)

define wsa_measure
	mkdir -p $1/pins
	python3 scripts/wsa.py measure --netlist $(wsa_netlists) --top lourmarin_vr --liberty $(wsa_liberty) \
	    $(foreach entry,$2,--run $(entry)) --out $1/wsa.tsv --pins $1/pins
	top_spef=$(WSA_TOP_SPEF); partition_spef=$(WSA_PARTITION_SPEF); \
	[ -n "$$top_spef" ] || top_spef=$$(python3 scripts/wsa.py parasitics --layout $(WSA_TOP_NETLIST:.v=.def)); \
	[ -n "$$partition_spef" ] || partition_spef=$$(python3 scripts/wsa.py parasitics --layout $(WSA_PARTITION_NETLIST:.v=.def)); \
	if [ -z "$$top_spef" ]; then \
	    top_spef=$(WSA_DIR)/estimate/lourmarin_vr.spef; \
	    tools/estimate_spef.sh lourmarin_vr $(WSA_TOP_NETLIST:.v=.odb) $$top_spef $(WSA_PARTITION_LIB) || exit 1; \
	fi; \
	if [ -z "$$partition_spef" ]; then \
	    partition_spef=$(WSA_DIR)/estimate/compositor.spef; \
	    tools/estimate_spef.sh compositor $(WSA_PARTITION_NETLIST:.v=.odb) $$partition_spef || exit 1; \
	fi; \
	printf "top %s %s\npartition %s %s\n" $(WSA_TOP_NETLIST) $$top_spef $(WSA_PARTITION_NETLIST) $$partition_spef | tee $1/inputs.txt; \
	tools/power.sh $1 $(WSA_DIR)/netlist/lourmarin_vr.v $(WSA_DIR)/netlist/compositor.v $$top_spef $$partition_spef \
	    $(foreach entry,$2,$(firstword $(subst $(comma), ,$(entry))),$1/pins/$(firstword $(subst $(comma), ,$(entry))).saif)
endef
comma := ,

wsa_entries = $(foreach run,$1,$(run),$(WSA_DIR)/$(run)/window.txt,$(WSA_DIR)/$(run)/activity.saif)

.PHONY: check-virus check-virus-fault
check-virus: $(foreach run,$(WSA_RUNS),$(WSA_DIR)/$(run)/activity.saif)
	$(call wsa_measure,$(WSA_DIR)/ranking,$(call wsa_entries,$(WSA_RUNS)))
	python3 scripts/wsa.py rank --wsa $(WSA_DIR)/ranking/wsa.tsv --power $(WSA_DIR)/ranking/power.tsv > $(WSA_DIR)/ranking/ranking.txt; \
	    status=$$?; cat $(WSA_DIR)/ranking/ranking.txt; exit $$status

# RANKING ON A FAULTY INPUT
# The virus's window is replaced by the wait before its first plane, so the virus must then
# rank below the workload.
$(WSA_DIR)/fault/virus/activity.saif: $(WSA_DIR)/virus/activity.saif tests/cases/virus_idle_window.sh
	tests/cases/virus_idle_window.sh $(WSA_DIR)/virus $(@D) $(WSA_DIR)/netlist/lourmarin_vr.v $(WSA_DIR)/netlist/compositor.v

check-virus-fault: $(WSA_DIR)/fault/virus/activity.saif $(foreach run,$(filter-out virus,$(WSA_RUNS)),$(WSA_DIR)/$(run)/activity.saif)
	$(call wsa_measure,$(WSA_DIR)/fault/ranking,virus$(comma)$(WSA_DIR)/fault/virus/window.txt$(comma)$(WSA_DIR)/fault/virus/activity.saif \
	    $(call wsa_entries,$(filter-out virus,$(WSA_RUNS))))
	tests/expect_failure.sh "VIRUS RANK FAIL" \
	    python3 scripts/wsa.py rank --wsa $(WSA_DIR)/fault/ranking/wsa.tsv --power $(WSA_DIR)/fault/ranking/power.tsv
