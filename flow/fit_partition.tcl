# Fitting partition layout settings

# Design
set design fit_partition
set netlist build/fit_partition/synth.v
set sdc_file constraints/fit_partition.sdc
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_lefs {}
set block_libs {}

# Outline
# Fixed at RTL freeze from the routed area of the first full pass: 1,088,424 um2 of
# routed cells (fill and diodes aside) beside the four SRAMs (486,566 um2). At 52% routed
# utilization the core is 3,028,800 um2, which is 1,984 x 1,527 um at 1.3:1. The die
# snaps to whole sites (0.48 um) and rows (3.78 um), and the core lies four sites and one
# row inside it.
set cell_area_routed 1088424.0
set macro_area 486566.0
set routed_utilization 0.52
set aspect_ratio 1.3
set core_area [expr {($cell_area_routed + $macro_area) / $routed_utilization}]
set die_width [expr {round(sqrt($core_area * $aspect_ratio) / 0.48) * 0.48}]
set die_height [expr {round(sqrt($core_area / $aspect_ratio) / 3.78) * 3.78}]
set core_margin_x 1.92
set core_margin_y 3.78

# Macros
# Constant SRAMs lie flat along the north and south edges of the west part, pins facing
# the lane band. Candidate SRAMs stand upright in the east part and face each other
# across the input band; a channel east of them keeps room for the pin registers.
set constant_sram RM_IHPSG13_1P_512x64_c2_bm_bist
set candidate_sram RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_plan [list $constant_sram {R0 MX} $candidate_sram {R90 R270}]
set macro_facing [list $constant_sram each_other $candidate_sram each_other]
set macro_halos [list $constant_sram 15.0 $candidate_sram 15.0]
set input_band_width 200.64
set east_channel_width 55.44

# Pins
# Every signal pin sits on the east edge, in its south half, group after group from the
# south end, two Metal5 tracks apart.
set pin_plan {
    {right 0.0 0.5 Metal5 {cand_* cfg_* trk_* stat_* {scan_* test_mode clk rst_n}}}
}
set pin_start 8.4
set pin_pitch 0.84
set pin_group_gap 4.2

# Routing layers
set signal_layers Metal2-Metal5
set supply_pin_layer TopMetal1

# Power grid
# A TopMetal1 strap of each rail every 30 um reaches every row piece of 33 um or more,
# the rows beside the candidate SRAMs included. Metal5 straps over the flat SRAMs stay
# under the 38.8 um length of the SRAMs' short VDD bars, so each bar is crossed.
set rail_width 0.44
set top1_width 2.2
set top1_pitch 30.0
set top1_offset 7.5
set flat_strap_width 2.0
set flat_strap_pitch 25.2
set flat_strap_offset 4.0

# Scan
set scan_chains 5
set scan_in_pattern {scan_in[%d]}
set scan_out_pattern {scan_out[%d]}
set scan_enable scan_en
set scan_clock clk
set scan_balance 0.05
set scan_band 30.24
set scan_out_gate sg13g2_and2_2
set sync_modules {sync_2ff reset_sync}
set sync_patterns {*u_sync_* *u_reset_sync_*}

# Placement
set place_density 0.60
set timing_driven 1
set place_repair_timing 1

# Checks
# The outline is sized for about 45% at placement. The clock tree, hold buffers and routing
# repairs add about 1.5 points: placed at 50.0% and at 50.2%, the partition routed at 51.7%,
# so a placed figure up to 50.5% keeps the routed one within the 52% of the outline's sizing.
set utilization_band {40.0 50.5}

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so no cluster holds more sinks.
set cts_cluster_size 8
set cts_buffer_distance 160.0
set cts_max_skew 0.20
set cts_options {}
set hold_margin 0.10
set setup_margin 0.0
# The routed ECO repairs to these on parasitics scaled to each corner. Sign-off's extraction
# read one path 0.12 ns slower than the ECO's, so setup keeps 0.2 ns.
set eco_setup_margin 0.20
set eco_hold_margin 0.03
set port_buffer sg13g2_buf_4
set clock_ports {clk}

# Routing
# Metal2 and Metal3 lose more capacity than the upper layers, which keeps the crowding
# off the lower layers and shortens detailed routing.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Test mode
# The partition has one clock in every mode, so no region needs balancing.
set test_balance {}
