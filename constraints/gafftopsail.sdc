# Top-level constraints

# Mode, func unless sign-off names another
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift capture}} { error "gafftopsail.sdc: unknown mode '$mode'" }

# Periods
set fit_period 8.3166
set apb_period 40.0
set test_period 40.0

# Fit and APB clocks
if {$mode eq "func"} {
    create_clock -name clk_fit -period $fit_period [get_ports clk_fit]
    create_clock -name clk_apb -period $apb_period [get_ports clk_apb]
}

# Test clocks, top region at 0 ns and partition k at 8(k+1) ns
if {$mode ne "func"} {
    create_clock -name clk_scan_top -period $test_period -waveform [list 0.0 [expr {$test_period / 2}]] [get_ports clk_scan_top]
    foreach part {0 1 2 3} {
        set rise [expr {8.0 * ($part + 1)}]
        create_clock -name clk_scan_p$part -period $test_period \
            -waveform [list $rise [expr {$rise + $test_period / 2}]] [get_ports clk_scan_p$part]
    }
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
set test_value [expr {$mode eq "func" ? 0 : 1}]
set shift_value [expr {$mode eq "shift" ? 1 : 0}]
# Hold test_mode low in func and high in shift and capture, so that each mode times
# only the clocks and reset paths that it uses. Each clock mux then passes one clock
# and each root gate passes it on, so neither needs a generated clock.
set_case_analysis $test_value [get_ports test_mode]
# Hold scan_en high in shift alone, so that shift times the chains and capture and
# func the functional paths.
set_case_analysis $shift_value [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl

# Resets
set resets [get_ports {rst_fit_n rst_apb_n}]
# rst_fit_n and rst_apb_n are asserted asynchronously and released through two-stage
# synchronizers (or, in test mode, by the tester), so they take no input delay. Bound
# each to one fit period, so that an assertion or release reaches its synchronizers, and
# in test mode every register of its domain, within one cycle, and drop the hold check,
# which an asynchronous input lacks. The fit domain's registers and the partitions' rst_n
# pins take rst_fit_n from a synchronizer stage that changes only on clk_fit edges.
set_max_delay -ignore_clock_latency -from $resets $fit_period
set_false_path -hold -from $resets

# Margin on the fit outputs' budgets, which the layout's ECO alone sets
# The flat timing check measures the budgets from the mean clock arrival of every
# register, the partitions' included, which reach their registers about 1 ns before the
# top's latest ones; the ECO closes the outputs with this margin so that they also meet
# the flat budget. Sign-off reads the budgets as they stand.
set output_margin [expr {[info exists ::output_margin] ? $::output_margin : 0.0}]
# Margin on the fit inputs' hold, which the layout's ECO alone sets
# For the same reason flat timing counts the fit inputs' hold from a reference about
# 0.25 ns (slow corner) and 0.1 ns (fast corner) earlier than the top's own, and the ECO
# repairs their hold with this margin so that they also meet the flat budget. Sign-off
# reads the budgets as they stand.
set input_hold_margin [expr {[info exists ::input_hold_margin] ? $::input_hold_margin : 0.0}]

if {$mode eq "func"} {
    set fit [at_mean_arrival clk_fit]
    set apb [at_mean_arrival clk_apb]

    # Candidate port, west edge
    set_input_delay {*}$fit -max 3.7 [get_ports {cand_valid cand_data*}]
    set_input_delay {*}$fit -min [expr {0.0 - $input_hold_margin}] [get_ports {cand_valid cand_data*}]
    set_output_delay {*}$fit -max [expr {3.7 + $output_margin}] [get_ports cand_ready]
    set_output_delay {*}$fit -min 0.0 [get_ports cand_ready]

    # Fitted-track port, east edge
    set_input_delay {*}$fit -max 3.3 [get_ports trk_ready]
    set_input_delay {*}$fit -min [expr {0.0 - $input_hold_margin}] [get_ports trk_ready]
    set_output_delay {*}$fit -max [expr {3.3 + $output_margin}] [get_ports {trk_valid trk_data*}]
    set_output_delay {*}$fit -min 0.0 [get_ports {trk_valid trk_data*}]

    # APB slave
    set apb_inputs [get_ports -filter "direction == input" apb_*]
    set apb_outputs [get_ports -filter "direction == output" apb_*]
    set_input_delay {*}$apb -max 16.0 $apb_inputs
    set_input_delay {*}$apb -min 0.0 $apb_inputs
    set_output_delay {*}$apb -max 16.0 $apb_outputs
    set_output_delay {*}$apb -min 0.0 $apb_outputs

    # Scan chain ends
    # With scan_en low the chains carry no function, so their ends are bounded like
    # asynchronous ports (no hold check) instead of timed, by the test period that shift
    # gives them: shift's hold repair pads the paths into the partitions' scan inputs
    # beyond a fit period. The outputs also get a budget, since the partitions' views
    # carry their arcs.
    set_max_delay -ignore_clock_latency -from [get_ports scan_in*] $test_period
    set_max_delay -ignore_clock_latency -to [get_ports scan_out*] $test_period
    set_false_path -hold -from [get_ports scan_in*]
    set_false_path -hold -to [get_ports scan_out*]
    set_output_delay {*}$fit -max 0.0 [get_ports scan_out*]
    set_output_delay {*}$fit -min 0.0 [get_ports scan_out*]

    # APB and fit domains
    # clk_apb is asynchronous to clk_fit. Every path between them ends at a two-stage
    # synchronizer or carries a word that the four-phase handshake holds still until
    # its synchronized request is seen, so bound each path to one fit period in place
    # of a timed check, and drop the hold check between the two clocks.
    set_max_delay -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_fit] $fit_period
    set_max_delay -ignore_clock_latency -from [get_clocks clk_fit] -to [get_clocks clk_apb] $fit_period
    set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_fit]
    set_false_path -hold -from [get_clocks clk_fit] -to [get_clocks clk_apb]
}

if {$mode ne "func"} {
    set top [at_mean_arrival clk_scan_top]

    # Top region: candidate, track and APB ports, its own chains and the test controls
    set top_inputs [get_ports {cand_valid cand_data* trk_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*
                               scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en test_mode}]
    set top_outputs [get_ports {cand_ready trk_valid trk_data* apb_prdata* apb_pready apb_pslverr
                                scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
    set_input_delay {*}$top -max 16.0 $top_inputs
    set_input_delay {*}$top -min 0.0 $top_inputs
    set_output_delay {*}$top -max 16.0 $top_outputs
    set_output_delay {*}$top -min 0.0 $top_outputs

    # Partition regions: chains [8+5k:4+5k] on clk_scan_pk
    foreach part {0 1 2 3} {
        set region [at_mean_arrival clk_scan_p$part]
        set inputs {}
        set outputs {}
        for {set bit [expr {4 + 5 * $part}]} {$bit <= 8 + 5 * $part} {incr bit} {
            lappend inputs [format {scan_in[%d]} $bit]
            lappend outputs [format {scan_out[%d]} $bit]
        }
        set chain_inputs [get_ports $inputs]
        set chain_outputs [get_ports $outputs]
        set_input_delay {*}$region -max 16.0 $chain_inputs
        set_input_delay {*}$region -min 0.0 $chain_inputs
        set_output_delay {*}$region -max 16.0 $chain_outputs
        set_output_delay {*}$region -min 0.0 $chain_outputs
    }
}
