# MODE
# The mode comes from the variable MODE (func or shift), which the sign-off modes and the flow set.
if {![info exists ::MODE]} {
    set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}

if {$::MODE eq "shift"} {

    # CLOCKS
    # The clock muxes at the domain roots hand tap_tck to every register, the partitions included.
    create_clock -name test_clk -period 100.0 [get_ports tap_tck]
    set_clock_uncertainty -setup 0.3 [get_clocks test_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

    # TEST CONTROLS
    # Scan test holds test_mode high, which selects tap_tck at both clock muxes and bypasses the
    # reset synchronizers. scan_en stays free, so that shift and capture paths between registers
    # of the former domains are both timed on the one clock.
    set_case_analysis 1 [get_ports test_mode]

} else {

    # CLOCKS
    create_clock -name core_clk -period 10.0 [get_ports clk]
    create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
    create_clock -name test_clk -period 100.0 [get_ports tap_tck]
    foreach clock {core_clk reg_clk test_clk} {
        set_clock_uncertainty -setup 0.3 [get_clocks $clock]
        set_clock_uncertainty -hold 0.05 [get_clocks $clock]
    }

    # TEST CONTROLS
    # Functional operation holds test_mode low, so each clock mux passes its own domain's clock
    # and the reset synchronizers are in use.
    set_case_analysis 0 [get_ports test_mode]
    # The scan enable is low in functional operation, and the shift mode times the scan paths.
    set_case_analysis 0 [get_ports scan_en]
}

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser}]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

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

if {$::MODE eq "shift"} {

    # every port on the test clock, at half its period
    set outside [at_mean_arrival test_clk]
    port_budget {plane_* pix_* reg_* clk rst_n tap_tms tap_tdi test_mode scan_en scan_in[*] scan_out[*]} $outside 50.0

    # tap_tdo changes on the falling edge of tap_tck and is sampled on the next rising edge, so
    # its budget outside is 40 ns in every mode.
    port_budget tap_tdo $outside 40.0

    # The TAP stays off the chains and its reset stays asynchronous in scan test, where it also
    # clears the TAP's falling-edge output flop, so the port is bounded without a hold check
    # instead of taking half the period.
    set_max_delay 10.0 -ignore_clock_latency -from [get_ports tap_trst_n]
    set_false_path -hold -from [get_ports tap_trst_n]

} else {

    # plane stream
    set outside [at_mean_arrival core_clk]
    port_budget {plane_data[*] plane_valid plane_first plane_last plane_ready} $outside 4.0

    # pixel stream
    port_budget {pix_tdata[*] pix_tvalid pix_tlast pix_tuser pix_tready} $outside 5.0

    # scan ports
    # In functional operation they reach only core-domain registers, so they take half the core
    # clock's period.
    port_budget {test_mode scan_en scan_in[*] scan_out[*]} $outside 5.0

    # register port
    set outside [at_mean_arrival reg_clk]
    port_budget {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]} $outside 22.0

    # test access port
    # tap_tdo changes on the falling edge of tap_tck and is sampled on the next rising edge.
    set outside [at_mean_arrival test_clk]
    port_budget {tap_tms tap_tdi} $outside 50.0
    port_budget tap_tdo $outside 40.0

    # CLOCK CROSSINGS
    # The three clocks are asynchronous. Every crossing passes a two-stage synchronizer or is data
    # held stable under a synchronized handshake, so each is bounded to one core period of wire
    # and logic, without a hold check, instead of being cut.
    foreach from {core_clk reg_clk test_clk} {
        foreach to {core_clk reg_clk test_clk} {
            if {$from ne $to} {
                set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
                set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
            }
        }
    }

    # ASYNCHRONOUS RESETS
    # Each reset is asserted asynchronously and released through a synchronizer in its own
    # domain, so its port is bounded like a crossing, without a hold check.
    foreach reset {rst_n reg_rst_n tap_trst_n} {
        set_max_delay 10.0 -ignore_clock_latency -from [get_ports $reset]
        set_false_path -hold -from [get_ports $reset]
    }
}
