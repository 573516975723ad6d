# Top-level layout settings

# Design
set design gafftopsail
set netlist build/gafftopsail/synth.v
set sdc_file constraints/gafftopsail.sdc
set design_block fit_partition
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_lefs {build/fit_partition/views/fit_partition.lef}
set block_libs {build/fit_partition/views/fit_partition_CORNER.lib}

# Outline
# The partitions sit 2 x 2 around a central spine, with a 40 um channel between their
# rows and margins of 60 um for the edge pins and the straps along the edges. With
# partitions of 1,984.32 x 1,527.12 um the height is 2 x 1,527.12 + 40 + 2 x 60 = 3,214 um,
# which snaps to 3,213 um of whole rows, the 1.5:1 outline is 4,819.68 um wide, and the
# spine gets the 731 um left over. The spine must be at least 600 um for the output
# buffer's SRAMs, the merger and the distributor.
# The candidate bus crosses the west channel and the track bus the east one. The
# partitions block Metal1 to TopMetal1, so only Metal3 and Metal5 carry them across.
set aspect_ratio 1.5
set min_spine_width 600.0
set channel_width 40.0
set margin_x 60.0
set margin_y 60.0
set core_margin 10.08

# Macros
# u_part0 to u_part3 lie north-west, north-east, south-west and south-east, each turned
# so that its pin edge faces the spine next to the die's centre line. The output
# buffer's SRAMs stand upright in the spine and face each other across the merger.
set buffer_sram RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_plan [list $design_block {R0 MY MX R180} $buffer_sram {R90 R270}]
set macro_facing [list $design_block spine $buffer_sram each_other]
set macro_halos [list $design_block 5.0 $buffer_sram 15.0]
set spine_channel 90.0

# Pins
# Candidates enter at the west edge's middle and tracks leave at the east edge's
# middle; clocks, resets, APB and scan sit at the spine's foot on the south edge.
# The bus pins alternate between Metal3 and Metal5, so that each bus spans about 55 um
# and enters the 40 um channel nearly straight.
set pin_plan {
    {left 0.45 0.55 {Metal3 Metal5} {cand_*}}
    {right 0.45 0.55 {Metal3 Metal5} {trk_*}}
    {bottom 0.45 0.55 Metal4 {{clk_* rst_*} apb_* {scan_* test_mode}}}
}
set pin_pitch_horizontal 0.84
set pin_pitch_vertical 0.96
set pin_group_gap 4.8

# Routing layers
set signal_layers Metal2-TopMetal1
set supply_pin_layer TopMetal2

# Power grid
# TopMetal1 straps stand in the spine, the channels and the margins, since the partitions own
# TopMetal1; TopMetal2 straps cross the whole die and join the partitions' TopMetal1
# pins. With 6 um straps and the partitions drawing their own runs' power, sign-off read
# 2.34% of drop on VDD, most of it within a few hundred um of the taps, where each tap fed
# one strap, so the TopMetal2 straps are 18 um wide. That left 1.12%, growing from the
# edges to the die's middle row, since north-south current had only the TopMetal1 straps
# of the spine and the margins. So each rail has TopMetal2 trunks across the whole die
# height, with its six taps (three on the north edge, three on the south) on their ends.
# A trunk cuts the other rail's straps, so the trunks alternate between the rails, one at
# each edge of the die: with pairs of trunks at a sixth, a half and five sixths of the
# width, the strap pieces beyond the outermost trunks had no tap, and the project's IR
# check read 2.7% of drop there in shift, while sign-off, which takes the partitions'
# pins for metal, read 0.81% at the worst spot. Eight trunks at sevenths, two of each
# rail with a tap at one end only, left the far ends of those two 3.2 mm from any tap,
# and the project's check read 1.43% at 1.25 times the peak load there. So each rail has
# three trunks at fifths of the width, each with a tap at both ends, which brought the
# check to 0.60% at peak and 0.16% in shift.
set rail_width 0.44
set top1_width 4.0
set top1_pitch 30.0
set top1_offset 7.5
set top2_width 18.0
set top2_pitch 60.0
set top2_offset 20.0
# Trunks from west to east: rail, place as a share of the die width, edges with a tap
set trunk_plan {
    VSS 0.0 {top bottom}
    VDD 0.2 {top bottom}
    VSS 0.4 {top bottom}
    VDD 0.6 {top bottom}
    VSS 0.8 {top bottom}
    VDD 1.0 {top bottom}
}
set tap_width 20.0

# Scan
set scan_chains 4
set scan_in_pattern {scan_in[%d]}
set scan_out_pattern {scan_out[%d]}
set scan_enable scan_en
set scan_clock clk_scan_top
set scan_balance 0.05
set scan_band 30.24
set scan_out_gate sg13g2_and2_2
set sync_modules {sync_2ff reset_sync}
set sync_patterns {*u_sync_* *u_reset_sync_*}
# In shift mode the func clock's tree reaches its registers about 0.45 ns after the APB
# clock's, which the test-mode balance delays only up to the capture edge's need, so the
# chains run through the func clock's registers first.
set scan_root_order {u_clock_control.u_clock_mux_top.u_cell u_clock_control.u_clock_mux_apb.u_cell}

# Placement
set place_density 0.60
set timing_driven 1
set place_repair_timing 1

# Checks
# Utilization counts the partitions as macros, which fill about 80% of the core, so the
# top's own cells move it little.
set utilization_band {70.0 90.0}
set channel_max 40.0

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so no cluster holds more sinks.
# The tree balances the top's registers against the partitions' own latency, which their
# timing views give.
set cts_cluster_size 8
set cts_buffer_distance 160.0
set cts_max_skew 0.20
# The clock muxes keep one copy each, so that the test clocks enter the trees at one place
set cts_options {-no_gate_clones}
set hold_margin 0.10
set setup_margin 0.0
# The routed ECO repairs to these on parasitics scaled to each corner
set eco_setup_margin 0.10
set eco_hold_margin 0.03
# Flat timing counts the output budgets from the mean clock arrival of every register,
# the partitions' included, which lies about 0.8 ns before the top's own. So the ECO
# closes the fit outputs with this much more.
set eco_output_margin 1.0
# Flat timing counts the fit inputs' hold from the same mean, which lay 0.24 ns (slow
# corner) and 0.10 ns (fast corner) before the top's own in release 1.2's run of record,
# where two candidate inputs missed flat hold by 0.013 ns. So the ECO repairs those inputs'
# hold with this much more, which leaves 0.15 ns for the next layout's difference. The
# delay comes out of the same inputs' setup, so the margin is no larger than that.
set eco_input_hold_margin 0.4
# Setup repair loads the fit reset's distribution nets after the slew repair, so slew is
# repaired to 10% inside the limit and once more after the timing repairs. The test-mode
# ECO repairs setup too, for the release path to the partitions' root gates.
set eco_slew_margin 10
# A routed net at the top ended 0.6 fF over its driver's 300 fF limit in sign-off's
# extraction, so the ECO keeps a little capacitance in hand as well.
set eco_cap_margin 5
set eco_test_setup_margin 0.05
# Some nets run about 2 mm from the west pins along the channel between the partition
# rows to the spine, and repair cannot cut a routed wire. The ECO splits them halfway
# where a load sees over 2.25 ns, 90% of the kit's slow-corner limit of 2.507 ns.
set eco_split_length 800.0
set eco_split_slew 2.25
set eco_split_cell sg13g2_buf_8
# The tree and routing stages' setup repairs take the buffers of some input ports out;
# the ECO gives them back ahead of its own setup repair, which then keeps every buffer
# and moves no cell, so that the wires that the ECO splits stay split.
set eco_setup_args {-skip_buffer_removal -skip_cell_moves}
# The final stage starts from the test mode's ECO
set final_from 7_eco_test
set port_buffer sg13g2_buf_4
set clock_ports {clk_fit clk_apb clk_scan_top clk_scan_p0 clk_scan_p1 clk_scan_p2 clk_scan_p3}

# Routing
# Every net between the north and south halves crosses the centre line in the spine,
# beside the two upright SRAMs, on Metal2, Metal4 and TopMetal1 (about 1,550 nets), so
# Metal2 keeps more of its tracks here than in the partition.
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4-TopMetal1 0.15}
set diode_cell sg13g2_antennanp
# Hold waits for the routed ECO. On the global routes the estimate puts the top's clock
# tree, 30 buffers deep, 0.10 ns later at the fast corner and 0.25 ns at the slow one
# than extraction does, while the partitions' clock pins barely move, so a repair there
# padded 2,353 ends by 0.5 ns that met hold by as much once routed.
set groute_hold_repair 0
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Test mode
# Capture mode and its test clock, and the root cell of the tree that func mode builds for
# clk_apb alone
set test_balance {capture clk_scan_top u_clock_control.u_clock_mux_apb.u_cell}
set balance_cell sg13g2_dlygate4sd1_1
set max_balance_cells 24
set pad_cell sg13g2_dlygate4sd3_1
# Test clock stagger: delay that the test clocks of partitions 2 and 3 gain at the slow
# corner, so that the gap from clk_scan_p1 to clk_scan_p2 clears 6 ns before balancing
set stagger_delay {clk_scan_p2 0.5 clk_scan_p3 0.5}
# The test-mode ECO balances the edges again once func mode's repairs are done. It reads
# the partitions' registers through their views, which put each partition's spread about
# 0.15 ns narrower than the flat check does, so it aims 0.8 ns above the 6 ns.
set stagger_edges {clk_scan_top 0.0 clk_scan_p0 8.0 clk_scan_p1 16.0 clk_scan_p2 24.0 clk_scan_p3 32.0}
set stagger_period 40.0
set stagger_target 6.8
set max_stagger_cells 24
# First guess of a delay cell's delay at each corner, before one has gone in
set stagger_step 0.15
set max_pad_cells 10
