# Fitting partition constraints

# Mode, func unless sign-off names another
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift capture}} { error "fit_partition.sdc: unknown mode '$mode'" }

# Partition clock
set period [expr {$mode eq "func" ? 8.3166 : 40.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
set test_value [expr {$mode eq "func" ? 0 : 1}]
set shift_value [expr {$mode eq "shift" ? 1 : 0}]
# Hold test_mode low in func and high in shift and capture, so that each mode times
# only the clocks and reset paths that it uses.
set_case_analysis $test_value [get_ports test_mode]
# Hold scan_en high in shift alone, so that shift times the chains and capture and
# func the functional paths.
set_case_analysis $shift_value [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.5 * $period}]
set scan_budget [expr {$mode eq "func" ? $port_budget : 16.0}]

# Reset, asserted and released in step with clk by the top's synchronizer
set_input_delay {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Candidate, track, configuration and status links
set link_inputs [get_ports -filter "direction == input" {cand_* trk_* cfg_*}]
set link_outputs [get_ports -filter "direction == output" {cand_* trk_* cfg_* stat_*}]
set_input_delay {*}$outside -max $port_budget $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max $port_budget $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# Scan chain ends and test controls
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
