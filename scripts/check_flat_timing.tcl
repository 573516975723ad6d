# Flat timing across the hierarchy

source scripts/check_flat_load.tcl

# Report worst slack, its negative part and total negative slack on both sides
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set tag ${mode}_$corner
puts [format "FIGURE flat_setup_worst_slack_%s_ns %.3f" $tag $setup_wns]
puts [format "FIGURE flat_setup_negative_slack_%s_ns %.3f" $tag [expr {min($setup_wns, 0.0)}]]
puts [format "FIGURE flat_setup_total_negative_slack_%s_ns %.3f" $tag $setup_tns]
puts [format "FIGURE flat_hold_worst_slack_%s_ns %.3f" $tag $hold_wns]
puts [format "FIGURE flat_hold_negative_slack_%s_ns %.3f" $tag [expr {min($hold_wns, 0.0)}]]
puts [format "FIGURE flat_hold_total_negative_slack_%s_ns %.3f" $tag $hold_tns]
puts [format "flat: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup_wns $hold_wns]

# Show the worst paths, those across a partition's pins first
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
report_check_types -violators -digits 3

# Judge both sides against zero
set failed 0
if {$setup_wns < 0.0} {
    puts [format "check_flat_timing: FAIL setup %s worst slack %.3f ns, total negative slack %.3f ns, limit 0" \
        $tag $setup_wns $setup_tns]
    set failed 1
} else {
    puts [format "check_flat_timing: PASS setup %s worst slack %.3f ns, limit 0" $tag $setup_wns]
}
if {$hold_wns < 0.0} {
    puts [format "check_flat_timing: FAIL hold %s worst slack %.3f ns, total negative slack %.3f ns, limit 0" \
        $tag $hold_wns $hold_tns]
    set failed 1
} else {
    puts [format "check_flat_timing: PASS hold %s worst slack %.3f ns, limit 0" $tag $hold_wns]
}
exit $failed
