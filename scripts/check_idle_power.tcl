# Idle power against the sustained workload

source scripts/check_flat_load.tcl
set workload_saif $::env(WORKLOAD_SAIF)
set idle_saif $::env(IDLE_SAIF)
set scope $::env(SCOPE)
set limit_pct 15.0
set coverage_pct 95.0

foreach path [list $workload_saif $idle_saif] {
    if {![file exists $path]} { error "check_idle_power: $path is missing" }
}

# Count pins with and without an activity of their own, from report_activity_annotation
proc annotation_counts {text} {
    set annotated 0
    set missing 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} continue
        if {$source eq "unannotated"} { incr missing $count } else { incr annotated $count }
    }
    return [list $annotated $missing]
}

# Standard-cell power of one window, the macros left out
proc cell_power {saif} {
    read_saif -scope $::scope $saif
    with_output_to_variable annotation report_activity_annotation
    lassign [annotation_counts $annotation] annotated missing
    if {$annotated + $missing == 0} { error "check_idle_power: no annotation count for $saif" }
    set share [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
    puts [format "idle_power: %s gives the activity of %d pins, %.1f%%" $saif $annotated $share]
    if {$share < $::coverage_pct} {
        puts [format "check_idle_power: FAIL %s gives the activity of %.1f%% of the pins, limit %.0f%%" $saif $share $::coverage_pct]
        exit 1
    }
    with_output_to_variable text {report_power -digits 6}
    puts $text
    set groups {}
    foreach line [split $text "\n"] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
            dict set groups $group $watts
        }
    }
    foreach group {Total Macro} {
        if {![dict exists $groups $group]} { error "check_idle_power: no $group power in the report for $saif" }
    }
    set pad [expr {[dict exists $groups Pad] ? [dict get $groups Pad] : 0.0}]
    return [list [expr {[dict get $groups Total] - [dict get $groups Macro] - $pad}] [dict get $groups Macro]]
}

lassign [cell_power $workload_saif] workload workload_macro
lassign [cell_power $idle_saif] idle idle_macro
puts [format "idle_power: workload %.3f mW of cells (%.3f mW of SRAMs), idle %.3f mW of cells (%.3f mW of SRAMs)" \
    [expr {1000 * $workload}] [expr {1000 * $workload_macro}] [expr {1000 * $idle}] [expr {1000 * $idle_macro}]]
if {$workload <= 0.0} { error "check_idle_power: no workload power" }
set share [expr {100.0 * $idle / $workload}]
puts [format "FIGURE power_workload_cells_mw %.3f" [expr {1000 * $workload}]]
puts [format "FIGURE power_idle_cells_mw %.3f" [expr {1000 * $idle}]]
puts [format "FIGURE idle_power_pct %.2f" $share]
if {$share > $limit_pct} {
    puts [format "check_idle_power: FAIL idle cells draw %.2f%% of the workload's, limit %.0f%%" $share $limit_pct]
    exit 1
}
puts [format "check_idle_power: PASS idle cells draw %.2f%% of the workload's, limit %.0f%%" $share $limit_pct]
