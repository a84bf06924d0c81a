# PROJECT CHECKS
# Scan shift, four-state reset, flat timing of the hierarchy and the outline targets, on the
# layouts that CHECK_LAYOUT names. "final" takes the routed layouts and the parasitics that
# sign-off extracted, "placed" the placed layouts with wires estimated from the placement.
# Every input can also be set on its own.

CHECK_LAYOUT ?= final
CHECK_DIR    := build/checks

ifeq ($(CHECK_LAYOUT),placed)
CHECK_PARTITION_NETLIST ?= build/compositor/4_cts.v
CHECK_PARTITION_DEF     ?= build/compositor/4_cts.def
CHECK_PARTITION_ODB     ?= build/compositor/4_cts.odb
CHECK_TOP_NETLIST       ?= build/lourmarin_vr/3_place.v
CHECK_TOP_DEF           ?= build/lourmarin_vr/3_place.def
CHECK_TOP_ODB           ?= build/lourmarin_vr/3_place.odb
CHECK_CLOCKS            ?= ideal
else
CHECK_PARTITION_NETLIST ?= build/compositor/final.v
CHECK_PARTITION_DEF     ?= build/compositor/final.def
CHECK_PARTITION_ODB     ?= build/compositor/final.odb
CHECK_TOP_NETLIST       ?= build/lourmarin_vr/final.v
CHECK_TOP_DEF           ?= build/lourmarin_vr/final.def
CHECK_TOP_ODB           ?= build/lourmarin_vr/final.odb
CHECK_PARTITION_SIGNOFF ?= build/signoff_compositor
CHECK_TOP_SIGNOFF       ?= build/signoff_top
CHECK_PARTITION_SPEF_slow ?= $(CHECK_PARTITION_SIGNOFF)/parasitics/slow_1p08V_125C.spef
CHECK_PARTITION_SPEF_fast ?= $(CHECK_PARTITION_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
CHECK_TOP_SPEF_slow       ?= $(CHECK_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
CHECK_TOP_SPEF_fast       ?= $(CHECK_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
CHECK_CLOCKS            ?= propagated
endif
CHECK_PARTITION_LEF ?= build/compositor_views/compositor.lef
CHECK_PARTITION_LIB ?= build/compositor_views/compositor_slow.lib

.PHONY: checks check-faults
checks: check-scan check-xcheck check-flat-timing check-outline
check-faults: check-scan-fault check-xcheck-fault check-flat-timing-fault check-outline-fault \
    check-fault-ir check-fault-paths check-fault-handoff check-fetch-model-fault \
    check-equiv-fault check-bench-fault check-bench-tap-status-fault \
    check-fault-density check-read-path-fault check-fault-drc-extra

# SCAN SHIFT
.PHONY: check-scan check-scan-partition check-scan-top
check-scan: check-scan-partition check-scan-top

check-scan-partition:
	tools/scan_shift.sh compositor $(CHECK_PARTITION_NETLIST) $(CHECK_DIR)/scan_compositor

check-scan-top:
	tools/scan_shift.sh lourmarin_vr $(CHECK_TOP_NETLIST) $(CHECK_DIR)/scan_lourmarin_vr $(CHECK_PARTITION_NETLIST)

# FOUR-STATE RESET CHECK
.PHONY: check-xcheck check-xcheck-rtl check-xcheck-netlist
check-xcheck: check-xcheck-rtl check-xcheck-netlist

check-xcheck-rtl:
	mkdir -p $(CHECK_DIR)/xcheck_rtl
	printf '%s\n' $(call json_list,lourmarin_vr,files) > $(CHECK_DIR)/xcheck_rtl/design.f
	tools/xcheck.sh $(CHECK_DIR)/xcheck_rtl/design.f $(CHECK_DIR)/xcheck_rtl

check-xcheck-netlist:
	mkdir -p $(CHECK_DIR)/xcheck_netlist
	printf '%s\n' $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST) > $(CHECK_DIR)/xcheck_netlist/design.f
	tools/xcheck.sh $(CHECK_DIR)/xcheck_netlist/design.f $(CHECK_DIR)/xcheck_netlist

# FOUR-STATE BENCH RUNS
# Every run of the benches that sign-off runs for the top and the partition, extra benches
# included, in the four-state simulator. Sign-off's two-state build reads an unknown bit as 0,
# so only these runs see an unknown drained pixel or ray. The top's runs also time every slab read
# and plane at the compositors' ports, which sign-off's runs cannot (implementation plan, section Verification).
BENCH_CONFIGS ?= signoff/lourmarin_vr.toml signoff/compositor.toml
BENCH_DIR     ?= $(CHECK_DIR)/bench
PORT_CHECKS   := tb/compositor_ports_check.sv

.PHONY: check-bench-four-state
check-bench-four-state:
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	python3 scripts/bench_runs.py --port-checks $(PORT_CHECKS) $(BENCH_DIR) $(BENCH_CONFIGS) > $(BENCH_DIR)/runs.txt
	@total=0; failed=""; \
	while read -r run top sources includes plusargs; do \
	    total=$$((total + 1)); \
	    if BENCH_INCLUDES=$$includes tools/bench.sh $$sources $$top $(BENCH_DIR)/$$run $$plusargs \
	        < /dev/null > $(BENCH_DIR)/$$run/summary.txt 2>&1; then \
	        echo "PASS $$run"; \
	    else \
	        echo "FAIL $$run"; \
	        grep -E "^(ERROR|BENCH|bench:)" $(BENCH_DIR)/$$run/summary.txt | head -8; \
	        failed="$$failed $$run"; \
	    fi; \
	    grep -E "^FIGURE (plane_cycles|slab_read_cycles|partition_plane_cycles) " $(BENCH_DIR)/$$run/summary.txt | sed "s/^/    /"; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "four-state bench: $$((total - $$(echo $$failed | wc -w))) of $$total runs passed"; \
	[ "$$total" -gt 0 ] && [ -z "$$failed" ]

# PARTITIONS OUT OF STEP
# The drift run of the top's bench with the port checks bound in: one strip at one live ray in eight
# rows at the view limit, where every plane must stay within the plan's bound and every slab read
# within the five cycles. The counts target adds probes inside the design, which count bank
# conflicts, lost arbitrations, waits and the drift between partitions, and decide nothing.
DRIFT_DIR     := $(CHECK_DIR)/bench_drift
drift_sources  = $(call json_list,lourmarin_vr,files) model/render_model_pkg.sv tb/compositor_ports_pkg.sv \
	tb/lourmarin_vr_tb.sv $(PORT_CHECKS)

.PHONY: check-bench-drift check-bench-drift-counts
check-bench-drift:
	rm -rf $(DRIFT_DIR)
	mkdir -p $(DRIFT_DIR)
	printf '%s\n' $(drift_sources) > $(DRIFT_DIR)/sources.f
	tools/bench.sh $(DRIFT_DIR)/sources.f lourmarin_vr_tb $(DRIFT_DIR)/run +test=drift +port_checks +period_ns=10

check-bench-drift-counts:
	rm -rf $(DRIFT_DIR)_counts
	mkdir -p $(DRIFT_DIR)_counts
	printf '%s\n' $(drift_sources) tb/lourmarin_vr_probes.sv > $(DRIFT_DIR)_counts/sources.f
	tools/bench.sh $(DRIFT_DIR)_counts/sources.f lourmarin_vr_tb $(DRIFT_DIR)_counts/run +test=drift +port_checks +period_ns=10
	grep -E "^drift plane " $(DRIFT_DIR)_counts/run/sim.log
	@grep -q "^FIGURE lost_reads " $(DRIFT_DIR)_counts/run/sim.log || { echo "drift counts: the probes counted nothing"; false; }

# STATUS BIT 4 AND THE IMAGE COUNT
# The image_done run with the register probe, which places each held last beat against the edge on
# which the core performs the access, so that a bit set a cycle late fails as well, and the
# image_count run, which measures how long STATUS bit 1 stays low between volumes and decides
# nothing about the design. The probe names signals inside the design, so sign-off runs image_done
# without it and never runs image_count.
STATUS_DIR      := $(CHECK_DIR)/bench_status
REGISTER_PROBES := tb/lourmarin_vr_register_probes.sv
status_sources   = $(call json_list,lourmarin_vr,files) model/render_model_pkg.sv tb/compositor_ports_pkg.sv \
	tb/lourmarin_vr_tb.sv $(REGISTER_PROBES)

.PHONY: check-bench-status
check-bench-status:
	rm -rf $(STATUS_DIR)
	mkdir -p $(STATUS_DIR)
	printf '%s\n' $(status_sources) > $(STATUS_DIR)/sources.f
	tools/bench.sh $(STATUS_DIR)/sources.f lourmarin_vr_tb $(STATUS_DIR)/image_count +test=image_count +period_ns=10
	tools/bench.sh $(STATUS_DIR)/sources.f lourmarin_vr_tb $(STATUS_DIR)/image_done +test=image_done +period_ns=10

# FLAT TIMING
flat_inputs = FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) \
	FLAT_TOP_ODB=$(CHECK_TOP_ODB) FLAT_PARTITION_ODB=$(CHECK_PARTITION_ODB) FLAT_PARTITION_LIB=$(CHECK_PARTITION_LIB) \
	FLAT_TOP_SPEF_slow=$(CHECK_TOP_SPEF_slow) FLAT_TOP_SPEF_fast=$(CHECK_TOP_SPEF_fast) \
	FLAT_PARTITION_SPEF_slow=$(CHECK_PARTITION_SPEF_slow) FLAT_PARTITION_SPEF_fast=$(CHECK_PARTITION_SPEF_fast) \
	FLAT_CLOCKS=$(CHECK_CLOCKS)

.PHONY: check-flat-timing
check-flat-timing:
	$(flat_inputs) tools/flat_timing.sh $(CHECK_DIR)/flat_$(CHECK_LAYOUT)

# OUTLINE
.PHONY: check-outline check-outline-partition check-outline-top
check-outline: check-outline-partition check-outline-top

check-outline-partition:
	tools/outline.sh compositor $(CHECK_PARTITION_DEF) $(CHECK_DIR)/outline

check-outline-top:
	tools/outline.sh lourmarin_vr $(CHECK_TOP_DEF) $(CHECK_DIR)/outline $(CHECK_PARTITION_LEF)

# CHECKS ON FAULTY INPUTS
# Each check must fail on a damaged copy, and for the named reason.
expect_failure = tests/expect_failure.sh

.PHONY: check-scan-fault check-xcheck-fault check-flat-timing-fault check-outline-fault
check-scan-fault:
	mkdir -p $(CHECK_DIR)/scan_fault
	tests/cases/scan_swap.py $(CHECK_PARTITION_NETLIST) $(CHECK_DIR)/scan_fault/swap.v
	$(expect_failure) "scan flops with a live scan input are on no chain" \
	    tools/scan_shift.sh compositor $(CHECK_DIR)/scan_fault/swap.v $(CHECK_DIR)/scan_fault/swap
	tests/cases/scan_enable_low.py $(CHECK_PARTITION_NETLIST) $(CHECK_DIR)/scan_fault/enable.v
	$(expect_failure) "SCAN SHIFT FAIL (1 of 2 chains)" \
	    tools/scan_shift.sh compositor $(CHECK_DIR)/scan_fault/enable.v $(CHECK_DIR)/scan_fault/enable

check-xcheck-fault:
	mkdir -p $(CHECK_DIR)/xcheck_fault
	printf '%s\n' $(call json_list,lourmarin_vr,files) > $(CHECK_DIR)/xcheck_fault/source.f
	tests/cases/xcheck_open_reset.sh $(CHECK_DIR)/xcheck_fault/source.f $(CHECK_DIR)/xcheck_fault
	$(expect_failure) "xcheck: pix_tvalid is x" \
	    tools/xcheck.sh $(CHECK_DIR)/xcheck_fault/design.f $(CHECK_DIR)/xcheck_fault

# The partition's slow parasitics with one register-to-register net stretched, timed in the
# functional mode at the slow corner alone. The worst setup path must then start at that net's
# driver, whatever the slack was before. Then the top's netlist with plane_data[6] wired straight
# to its port register, timed in the shift mode at the fast corner. The port's hold check, which
# counts from the top's own reference register once the port delays are set again, must fail.
check-flat-timing-fault:
	mkdir -p $(CHECK_DIR)/flat_fault
	rm -f $(CHECK_DIR)/flat_fault/compositor.spef
	$(if $(CHECK_PARTITION_SPEF_slow),cp $(CHECK_PARTITION_SPEF_slow) $(CHECK_DIR)/flat_fault/compositor.spef,\
	    tools/estimate_spef.sh compositor $(CHECK_PARTITION_ODB) $(CHECK_DIR)/flat_fault/compositor.spef)
	tests/cases/flat_long_wire.py $(CHECK_DIR)/flat_fault/compositor.spef $(CHECK_DIR)/flat_fault/long_wire.spef
	$(expect_failure) "$$(cat $(CHECK_DIR)/flat_fault/long_wire.spef.expect)" \
	    env $(flat_inputs) FLAT_PARTITION_SPEF_slow=$(CHECK_DIR)/flat_fault/long_wire.spef FLAT_MODES=func FLAT_CORNERS=slow \
	    tools/flat_timing.sh $(CHECK_DIR)/flat_fault
	tests/cases/flat_port_shortcut.py $(CHECK_TOP_NETLIST) $(CHECK_DIR)/flat_fault/port_shortcut.v
	$(expect_failure) "$$(cat $(CHECK_DIR)/flat_fault/port_shortcut.v.expect)" \
	    env $(flat_inputs) FLAT_TOP_NETLIST=$(CHECK_DIR)/flat_fault/port_shortcut.v FLAT_MODES=shift FLAT_CORNERS=fast \
	    tools/flat_timing.sh $(CHECK_DIR)/flat_fault/port_shortcut

# The partition bench with the plane bound at 2,048 cycles, which no plane meets, the drift run
# with its bound, its limit and its slab read limit under what it measures, both benches on a
# copy of the slab fetch whose window registers have no reset, so that colours behind a zero
# weight drain unknown, and the image_done run on a register file whose clear of STATUS bit 4 wins
# over the last beat, and with the register probe on a top that sets the bit a cycle late.
BENCH_FAULT_DIR := $(CHECK_DIR)/bench_fault

.PHONY: check-bench-fault
check-bench-fault:
	rm -rf $(BENCH_FAULT_DIR)
	mkdir -p $(BENCH_FAULT_DIR)/limit
	python3 scripts/bench_runs.py $(BENCH_FAULT_DIR) $(BENCH_CONFIGS) > $(BENCH_FAULT_DIR)/runs.txt
	printf '%s\n' $(drift_sources) > $(BENCH_FAULT_DIR)/drift.f
	$(expect_failure) "cycles, over the bound of 2048" \
	    tools/bench.sh $(BENCH_FAULT_DIR)/compositor_tb.test=steady/sources.f compositor_tb $(BENCH_FAULT_DIR)/steady \
	    +test=steady +plane_cycles_bound=2048
	$(expect_failure) "from start to done, over the bound of 2048" \
	    tools/bench.sh $(BENCH_FAULT_DIR)/drift.f lourmarin_vr_tb $(BENCH_FAULT_DIR)/drift_bound \
	    +test=drift +port_checks +plane_cycles_bound=2048
	$(expect_failure) "slab read returned in 4 cycles, over the limit of 3" \
	    tools/bench.sh $(BENCH_FAULT_DIR)/drift.f lourmarin_vr_tb $(BENCH_FAULT_DIR)/drift_read \
	    +test=drift +port_checks +slab_read_limit=3
	sed 's/PLANE_CYCLES_LIMIT = 2500;/PLANE_CYCLES_LIMIT = 2000;/' tb/bench_checks.svh > $(BENCH_FAULT_DIR)/limit/bench_checks.svh
	grep -q "PLANE_CYCLES_LIMIT = 2000;" $(BENCH_FAULT_DIR)/limit/bench_checks.svh
	$(expect_failure) "over the limit of 2000" \
	    env BENCH_INCLUDES=$(BENCH_FAULT_DIR)/limit,tb \
	    tools/bench.sh $(BENCH_FAULT_DIR)/drift.f lourmarin_vr_tb $(BENCH_FAULT_DIR)/drift_limit +test=drift +port_checks
	$(expect_failure) "no check bound into the compositors" \
	    tools/bench.sh $(BENCH_FAULT_DIR)/lourmarin_vr_tb.test=drift/sources.f lourmarin_vr_tb $(BENCH_FAULT_DIR)/drift_unbound \
	    +test=drift +port_checks
	tests/cases/window_no_reset.py $(BENCH_FAULT_DIR)/compositor_tb.test=config/sources.f $(BENCH_FAULT_DIR)/window
	$(expect_failure) "with unknown bits" \
	    tools/bench.sh $(BENCH_FAULT_DIR)/window/sources.f compositor_tb $(BENCH_FAULT_DIR)/window/config +test=config
	tests/cases/window_no_reset.py $(BENCH_FAULT_DIR)/lourmarin_vr_tb.test=reset_sweep/sources.f $(BENCH_FAULT_DIR)/window_top
	$(expect_failure) "with unknown bits" \
	    tools/bench.sh $(BENCH_FAULT_DIR)/window_top/sources.f lourmarin_vr_tb $(BENCH_FAULT_DIR)/window_top/reset_sweep +test=reset_sweep
	tests/cases/image_done_fault.py $(BENCH_FAULT_DIR)/lourmarin_vr_tb.test=image_done/sources.f $(BENCH_FAULT_DIR)/clear_wins clear_wins
	$(expect_failure) "where the set must win" \
	    tools/bench.sh $(BENCH_FAULT_DIR)/clear_wins/sources.f lourmarin_vr_tb $(BENCH_FAULT_DIR)/clear_wins/image_done +test=image_done
	printf '%s\n' $(status_sources) > $(BENCH_FAULT_DIR)/status.f
	tests/cases/image_done_fault.py $(BENCH_FAULT_DIR)/status.f $(BENCH_FAULT_DIR)/late_set late_set
	$(expect_failure) "core cycles after an image's last beat returned STATUS bit 4 at 0" \
	    tools/bench.sh $(BENCH_FAULT_DIR)/late_set/sources.f lourmarin_vr_tb $(BENCH_FAULT_DIR)/late_set/image_done +test=image_done

# The partition's equivalence check on a copy of its final netlist with its first two-input NAND
# turned into a NOR, which must differ from the RTL.
.PHONY: check-equiv-fault
check-equiv-fault: build/compositor/final.odb
	mkdir -p build/compositor/equiv_fault
	sed '0,/^ *sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' build/compositor/final.v > build/compositor/equiv_fault/final.v
	! cmp -s build/compositor/final.v build/compositor/equiv_fault/final.v
	EQUIV_WORK=build/compositor/equiv_fault/work $(expect_failure) "equivalence: exit 1" \
	    $(EQUIV_CHECK) compositor build/compositor build/compositor/equiv_fault/final.v

check-outline-fault:
	tests/cases/outline_moved_partition.sh $(CHECK_TOP_DEF) $(CHECK_DIR)/outline_fault/lourmarin_vr.def u_compositor_2 60
	$(expect_failure) "FAIL lourmarin_vr channel_2" \
	    tools/outline.sh lourmarin_vr $(CHECK_DIR)/outline_fault/lourmarin_vr.def $(CHECK_DIR)/outline_fault $(CHECK_PARTITION_LEF)

# CELL CENSUS AND RESET TREE
# The cells that the flow added to each level's final layout, by purpose, and the core reset
# tree's depth, wire and slack. Figures for the run records; neither has a pass or fail.
CENSUS_DIR ?= build/census

.PHONY: census reset-tree
census: build/compositor/final.odb build/lourmarin_vr/final.odb
	mkdir -p $(CENSUS_DIR)
	for level in compositor lourmarin_vr; do \
	    CENSUS_LEVEL=$$level CENSUS_STAGE=final CENSUS_OUT=$(CENSUS_DIR)/$$level.tsv BUILD_DIR=build/$$level \
	    $(PNR_RUN) scripts/census.tcl > $(CENSUS_DIR)/$$level.log 2>&1 || { tail -20 $(CENSUS_DIR)/$$level.log; exit 1; }; \
	    cat $(CENSUS_DIR)/$$level.tsv; \
	done

reset-tree: build/compositor/final.def build/lourmarin_vr/final.def
	mkdir -p $(CENSUS_DIR)
	RESET_LEVEL=compositor RESET_DEF=build/compositor/final.def RESET_ROOT="port rst_n" BUILD_DIR=$(CENSUS_DIR) \
	    $(PNR_RUN) scripts/reset_tree.tcl > $(CENSUS_DIR)/reset_compositor.log 2>&1 || { tail -20 $(CENSUS_DIR)/reset_compositor.log; exit 1; }
	RESET_LEVEL=lourmarin_vr RESET_DEF=build/lourmarin_vr/final.def RESET_ROOT="u_compositor_0 rst_n" \
	    RESET_PARTITION_VIEWS=build/compositor_views BUILD_DIR=$(CENSUS_DIR) \
	    $(PNR_RUN) scripts/reset_tree.tcl > $(CENSUS_DIR)/reset_lourmarin_vr.log 2>&1 || { tail -20 $(CENSUS_DIR)/reset_lourmarin_vr.log; exit 1; }
	grep -h "^reset tree: " $(CENSUS_DIR)/reset_compositor.log $(CENSUS_DIR)/reset_lourmarin_vr.log
