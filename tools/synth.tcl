# Synthesis of one level

# Read key=value arguments
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: expected key=value, got '$word'" }
    set option($key) $value
}
foreach key {top files sdc out threads libs lefs} {
    if {![info exists option($key)]} {
        error "synth.tcl: $key= is missing; give top files sdc out threads libs lefs, and resets blackboxes clock_gate if needed"
    }
}
foreach key {resets blackboxes clock_gate} {
    if {![info exists option($key)]} { set option($key) "" }
}
set top $option(top)
set out $option(out)
file mkdir $out

proc step {text} { puts "synth: $text" }

# Sources and include folders of a file list
proc read_file_list {path} {
    set sources {}
    set includes {}
    set channel [open $path r]
    set words {}
    foreach line [split [read $channel] "\n"] {
        regsub {(#|//).*$} $line "" line
        lappend words {*}$line
    }
    close $channel
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {[regexp {^\+incdir\+(.*)$} $word -> folders]} {
            lappend includes {*}[split [string trimright $folders +] +]
        } elseif {$word eq "-I"} {
            lappend includes [lindex $words [incr index]]
        } elseif {[string match -I* $word]} {
            lappend includes [string range $word 2 end]
        } else {
            if {![file exists $word]} { error "synth.tcl: $path names a missing file $word" }
            lappend sources $word
        }
    }
    return [list $sources $includes]
}

step "threads $option(threads)"
set_thread_count $option(threads)

step "libraries"
foreach library $option(libs) { read_liberty $library }
read_lef $option(lefs)

step "design rules"
set_design_rules -same_polarity
if {$option(resets) ne ""} { set_reset_inputs $option(resets) }
set_register_policy keep
set_keep_registers

if {$option(clock_gate) ne ""} {
    step "clock gating with $option(clock_gate)"
    set_clock_gating -cells $option(clock_gate)
}

lassign [read_file_list $option(files)] sources includes
step "[llength $sources] sources from $option(files)"
set read_options [list -top $top]
foreach folder $includes { lappend read_options -include $folder }
foreach module $option(blackboxes) { lappend read_options -blackbox $module }
read_rtl {*}$read_options $sources
link_design $top

# Keep hand-placed cells
# The clock gates, clock muxes and synchronizer cells that the RTL instantiates stay
# as written, an always-enabled gate included.
set placed {}
foreach cell [get_cells -hierarchical *] {
    if {[string first {$_} [get_full_name $cell]] >= 0} continue
    if {[string match sg13g2_* [get_property $cell ref_name]]} { lappend placed $cell }
}
if {[llength $placed]} {
    step "dont_touch on [llength $placed] instantiated cells"
    set_dont_touch $placed
}

step "constraints $option(sdc)"
read_sdc -read_dir /opt/signoff $option(sdc)

step "synthesize"
file delete -force $out/stages
synthesize -stages $out/stages
write_hints $out/stages

step "reports"
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 10 > $out/synth_paths.txt
report_estimate > $out/synth_estimate.txt
report_memories > $out/synth_memories.txt
write_register_record $out/synth_registers.tsv

# Count cells
# Logic cells leave out buffers and tie cells, which layout rebuilds anyway.
set count [dict create all 0 logic 0 buffers 0 ties 0 macros 0 clock_gates 0]
set area 0.0
set logic_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} { set cell_area 0.0 }
    dict incr count all
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_macro]} {
        dict incr count macros
    } elseif {[get_property $cell is_buffer]} {
        dict incr count buffers
    } elseif {[string match *tie* $master]} {
        dict incr count ties
    } else {
        dict incr count logic
        set logic_area [expr {$logic_area + $cell_area}]
        if {[string match *gcp* $master]} { dict incr count clock_gates }
    }
}
set channel [open $out/synth_counts.txt w]
dict for {key value} $count { puts $channel [format "%-12s %d" $key $value] }
puts $channel [format "%-12s %.1f" area $area]
puts $channel [format "%-12s %.1f" logic_area $logic_area]
puts $channel [format "%-12s %.4f" worst_slack [worst_slack -max]]
close $channel

step "netlist and constraints"
write_netlist $out/synth.v
set channel [open $option(sdc) r]
set text [read $channel]
close $channel
set channel [open $out/synth.sdc w]
puts -nonewline $channel [netlist_names $text]
close $channel
