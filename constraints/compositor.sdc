# MODE
# The mode comes from the variable MODE (func or shift), which the sign-off modes and the flow set.
if {![info exists ::MODE]} {
    set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}

# CLOCKS
if {$::MODE eq "shift"} {
    set clock test_clk
    create_clock -name test_clk -period 100.0 [get_ports clk]
} else {
    set clock core_clk
    create_clock -name core_clk -period 10.0 [get_ports clk]
}
set period [get_property [get_clocks $clock] period]
set_clock_uncertainty -setup 0.3 [get_clocks $clock]
set_clock_uncertainty -hold 0.05 [get_clocks $clock]

# TEST CONTROLS
# scan_en stays free in both modes: shift and capture paths are both timed on test_clk, and in
# functional mode the scan paths get their hold repair from the flow at the core clock.
if {$::MODE eq "shift"} {
    # Scan test holds test_mode high.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional operation holds test_mode low.
    set_case_analysis 0 [get_ports test_mode]
}

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers. In functional mode the partition
# gets 3 ns of the period and the top the rest; in shift every port gets half the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]
if {$::MODE eq "shift"} {
    set budget [expr {0.5 * $period}]
} else {
    set budget [expr {$period - 3.0}]
}

proc port_budget {ports outside budget} {
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            set_input_delay {*}$outside -max $budget $port
            set_input_delay {*}$outside -min 0.0 $port
        } else {
            set_output_delay {*}$outside -max $budget $port
            set_output_delay {*}$outside -min 0.0 $port
        }
    }
}

# slab ports
port_budget {slab_even_* slab_odd_*} $outside $budget

# plane control and configuration
port_budget {ctl_* cfg_*} $outside $budget

# drain
port_budget {drain_*} $outside $budget

# memory test
port_budget {bist_*} $outside $budget

# reset and scan
port_budget {rst_n test_mode scan_en scan_in* scan_out*} $outside $budget
