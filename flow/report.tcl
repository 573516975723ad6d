# Stage report

# Sum cells and macros over the core
proc area_figures {} {
    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set others 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} { incr others; continue }
        incr cells
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    return [list $cell_area $macro_area $core_area $cells $others]
}

# Write a stage's figures, its worst paths and its limit violators
proc write_report {stage} {
    set block [ord::get_db_block]
    lassign [area_figures] cell_area macro_area core_area cells others
    set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
    set channel [open $::build/$stage.rpt w]
    puts $channel "design $::design"
    puts $channel "stage $stage"
    puts $channel [format "cells %d" $cells]
    puts $channel [format "fill_and_diode_cells %d" $others]
    puts $channel [format "cell_area_um2 %.0f" $cell_area]
    puts $channel [format "macro_area_um2 %.0f" $macro_area]
    puts $channel [format "core_area_um2 %.0f" $core_area]
    puts $channel [format "utilization_pct %.1f" $utilization]
    set summary {}
    foreach scene [sta::scenes] {
        foreach {check side} {setup max hold min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            puts $channel [format "%s_%s_wns_ns %.3f" $check [$scene name] [expr {min($worst, 0.0)}]]
            puts $channel [format "%s_%s_tns_ns %.3f" $check [$scene name] $total]
            puts $channel [format "%s_%s_worst_slack_ns %.3f" $check [$scene name] $worst]
            lappend summary [format "%s %s %.3f/%.3f" [$scene name] $check $worst $total]
        }
    }
    close $channel
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $::build/$stage.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::build/$stage.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::build/$stage.rpt
    puts [format "flow: %s %s utilization %.1f%%, worst slack/TNS %s" $::design $stage $utilization [join $summary ", "]]
}

# Mean arrival of a clock at register pins in one scene, midway between early and late
proc mean_latency {pins clock scene} {
    set head "($clock ^) r "
    set total 0.0
    set count 0
    foreach pin $pins {
        if {[get_property [$pin instance] is_macro]} continue
        with_output_to_variable text [list report_arrival -scene [$scene name] -digits 6 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            set total [expr {$total + ($early + $late) / 2}]
            incr count
        }
    }
    if {!$count} { error "mean_latency: $clock reaches none of the [llength $pins] pins" }
    return [expr {$total / $count}]
}

# Worst hold slack through a pin over all scenes, in ns
proc worst_hold {pin} {
    set worst 1e9
    foreach scene [sta::scenes] {
        foreach path [find_timing_paths -path_delay min -through $pin -scene [$scene name]] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}
