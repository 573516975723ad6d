# Hold cells of a layout by path

# Reads one layout at one corner in one mode, and writes a line for each hold cell with
# the worst hold path through it: start and end points, their clocks and the clock
# network delays at launch and capture. scripts/hold_classes.py sorts the lines into
# classes.
set corners [list $::env(CORNER)]
set clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
source flow/common.tcl
set stage $::env(STAGE)
set out $::env(OUT)
set name_patterns $::env(HOLD_NAMES)
set delay_cells $::env(DELAY_CELLS)
load_stage $stage
read_timing
set spef $::env(SPEF)
if {![file exists $spef]} { error "hold_classes: $spef is missing" }
read_spef $spef
set block [ord::get_db_block]

# Find the hold cells
set cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set hold 0
    foreach pattern $name_patterns { if {[string match $pattern [$inst getName]]} { set hold 1 } }
    foreach pattern $delay_cells { if {[string match $pattern $master]} { set hold 1 } }
    if {$hold} { lappend cells [$inst getName] }
}
puts "hold_classes: [llength $cells] hold cells in $stage, $::env(MODE) mode at the $::env(CORNER) corner"
if {![llength $cells]} { error "hold_classes: no hold cells in $stage" }

# Report the worst hold path through each cell
set channel [open $out w]
set done 0
set unconstrained 0
if {[info exists ::env(LIMIT)]} { set cells [lrange $cells 0 [expr {$::env(LIMIT) - 1}]] }
foreach name $cells {
    set inst [$block findInst $name]
    set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    set pin [get_pins $name/[[$output getMTerm] getName]]
    with_output_to_variable text {
        report_checks -path_delay min -through $pin -format full -digits 3 -no_line_splits
    }
    set start ""; set end ""; set start_clock ""; set end_clock ""
    set launch ""; set capture ""; set slack ""; set pin_name ""; set end_pin ""
    set section launch
    foreach line [split $text "\n"] {
        if {[regexp {^Startpoint: (\S+)(?: \((.*)\))?} $line -> start what]} {
            regexp {clocked by (\S+?)\)?$} $what -> start_clock
        } elseif {[regexp {^Endpoint: (\S+)(?: \((.*)\))?} $line -> end what]} {
            regexp {clocked by (\S+?)\)?$} $what -> end_clock
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> value]} {
            if {$section eq "launch"} { set launch $value } else { set capture $value }
        } elseif {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+[\^v]\s+(\S+)} $line -> pin_name]} {
            if {$section eq "launch"} { set end_pin $pin_name }
        } elseif {[regexp {data arrival time} $line]} {
            set section capture
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
            set slack $value
        }
    }
    if {$slack eq ""} {
        incr unconstrained
        puts $channel [join [list $name [[$inst getMaster] getName] - - - - - - - -] ,]
        continue
    }
    if {$launch eq ""} { set launch 0.0 }
    if {$capture eq ""} { set capture 0.0 }
    puts $channel [join [list $name [[$inst getMaster] getName] $start $start_clock $end $end_clock $launch $capture $slack $end_pin] ,]
    incr done
    if {$done % 500 == 0} { puts "hold_classes: $done paths read" }
}
close $channel
puts "hold_classes: $done cells on a constrained hold path, $unconstrained on none, written to $out"
