# Static IR drop of one level at the peak or shift load

set level $::env(LEVEL)
set layout $::env(DEF)
set spef $::env(SPEF)
set load $::env(LOAD)
set out $::env(OUT)
source flow/$level.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {[info exists ::env(BLOCK_LEFS)]} { set block_lefs $::env(BLOCK_LEFS) }
set supply 1.2
set load_factor 1.25
set limit_pct 1.0
set source_pitch 60.0
set partitions {u_part0 u_part1 u_part2 u_part3}

# SRAM views, the kit's unless SRAM_LIBERTY names another file for a master
set sram_liberty {}
foreach macro $macro_masters { dict set sram_liberty $macro $platform/lib/${macro}_typ_1p20V_25C.lib }
if {[info exists ::env(SRAM_LIBERTY)]} {
    foreach {macro path} $::env(SRAM_LIBERTY) { dict set sram_liberty $macro $path }
}

set saifs {}
if {$load eq "peak"} { set saifs $::env(SAIFS) }
set inputs [concat [list $layout $spef] $block_lefs $saifs [dict values $sram_liberty]]
if {$level eq "gafftopsail"} { lappend inputs $::env(PART_POWER) }
foreach path $inputs {
    if {![file exists $path]} { error "check_ir: $path is missing" }
}
if {$load ni {peak shift}} { error "check_ir: unknown load $load" }
if {$load eq "peak" && [llength $saifs] == 0} { error "check_ir: no activity for the peak load" }
file mkdir $out

proc stop {text} {
    puts "check_ir: FAIL $text"
    exit 1
}

# Read the layout at the typical corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
foreach lef $block_lefs { read_lef $lef }
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macro_masters { read_liberty $platform/lib/${macro}_typ_1p20V_25C.lib }
read_def $layout
read_spef $spef
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) [expr {$load eq "peak" ? "func" : "shift"}]
read_sdc constraints/$level.sdc
puts "check_ir: $level at the $load load, from $layout"

# Parse a Liberty file into nested items
# Each item is {group NAME ARGS ITEMS}, {attribute NAME VALUE} or {complex NAME ARGS}. A simple
# attribute takes one value, since the kit's SRAM views leave the semicolon off some of them.
proc liberty_items {tokens indexName} {
    upvar $indexName index
    set items {}
    while {$index < [llength $tokens]} {
        set name [lindex $tokens $index]
        incr index
        if {$name eq "\}"} { return $items }
        if {$name eq ";"} continue
        set next [lindex $tokens $index]
        if {$next eq ":"} {
            lappend items [list attribute $name [string trim [lindex $tokens [incr index]] \"]]
            incr index
            if {[lindex $tokens $index] eq ";"} { incr index }
        } elseif {$next eq "("} {
            set arguments {}
            set argument ""
            while {[set token [lindex $tokens [incr index]]] ne ")"} {
                if {$index >= [llength $tokens]} { error "check_ir: unclosed ( after $name" }
                if {$token eq ","} {
                    lappend arguments $argument
                    set argument ""
                } else {
                    append argument [string trim $token \"]
                }
            }
            if {$argument ne ""} { lappend arguments $argument }
            incr index
            if {[lindex $tokens $index] eq "\{"} {
                incr index
                lappend items [list group $name $arguments [liberty_items $tokens index]]
            } else {
                lappend items [list complex $name $arguments]
                if {[lindex $tokens $index] eq ";"} { incr index }
            }
        } else {
            error "check_ir: cannot parse the Liberty near '$name $next'"
        }
    }
    return $items
}

proc liberty_read {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {\\\n} $text { } text
    set tokens [regexp -all -inline {"[^"]*"|[{}();:,]|[^\s{}();:,"]+} $text]
    set index 0
    return [liberty_items $tokens index]
}

proc liberty_attribute {items name} {
    foreach item $items {
        if {[lindex $item 0] eq "attribute" && [lindex $item 1] eq $name} { return [lindex $item 2] }
    }
    return ""
}

proc liberty_groups {items kind} {
    lmap item $items { if {[lindex $item 0] ne "group" || [lindex $item 1] ne $kind} continue; set item }
}

# Largest number of a power table, or nothing when the table has no values
proc liberty_energy {items kind} {
    set energy ""
    foreach table [liberty_groups $items $kind] {
        foreach item [lindex $table 3] {
            if {[lindex $item 0] ne "complex" || [lindex $item 1] ne "values"} continue
            foreach number [split [join [lindex $item 2] ,] ", "] {
                if {![string is double -strict $number]} continue
                if {$energy eq "" || $number > $energy} { set energy $number }
            }
        }
    }
    return $energy
}

proc liberty_scale {text units what path} {
    if {![regexp {^([0-9.]+)\s*([A-Za-z]+)$} [string trim $text] -> value unit] || ![dict exists $units $unit]} {
        error "check_ir: unknown $what unit '$text' in $path"
    }
    return [expr {$value * [dict get $units $unit]}]
}

# Take a master's access energies, pin energies and leakage from its Liberty
# The clock pin's energy is given for each state of A_MEN, A_WEN and A_REN. The wrapper ties
# A_REN to the complement of A_WEN, so four of the eight states can occur. Each must be
# there, so that a view without them fails instead of giving no SRAM current.
proc sram_energies {path master} {
    set library [lindex [liberty_groups [liberty_read $path] library] 0]
    if {$library eq ""} { error "check_ir: no library in $path" }
    set items [lindex $library 3]
    set cell ""
    foreach group [liberty_groups $items cell] {
        if {[lindex $group 2 0] eq $master} { set cell [lindex $group 3] }
    }
    if {$cell eq ""} { stop "$path holds no cell $master" }

    set capacitance ""
    foreach item $items {
        if {[lindex $item 0] eq "complex" && [lindex $item 1] eq "capacitive_load_unit"} { set capacitance [lindex $item 2] }
    }
    set farads [liberty_scale [join $capacitance ""] {ff 1e-15 pf 1e-12} capacitance $path]
    set volts [liberty_scale [liberty_attribute $items voltage_unit] {mV 1e-3 V 1.0} voltage $path]
    set watts [liberty_scale [liberty_attribute $items leakage_power_unit] {pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3 W 1.0} \
        leakage $path]
    set joules [expr {$farads * $volts * $volts}]

    set pins {}
    foreach group [concat [liberty_groups $cell pin] [join [lmap bus [liberty_groups $cell bus] { liberty_groups [lindex $bus 3] pin }]]] {
        lappend pins [lindex $group 2 0] [lindex $group 3]
    }

    # Energy of one toggle of each input, the larger of its states
    set toggles {}
    set clock {}
    foreach {name items} $pins {
        set base [regsub {\[.*$} $name {}]
        foreach power [liberty_groups $items internal_power] {
            set rise [liberty_energy [lindex $power 3] rise_power]
            set fall [liberty_energy [lindex $power 3] fall_power]
            if {$rise eq "" && $fall eq ""} { stop "$path gives no energy for a state of $master/$name" }
            set cycle [expr {([string is double -strict $rise] ? $rise : 0.0) + ([string is double -strict $fall] ? $fall : 0.0)}]
            if {$base eq "A_CLK"} {
                dict set clock [string map {" " "" "(" "" ")" ""} [liberty_attribute [lindex $power 3] when]] \
                    [expr {$joules * $cycle}]
            } else {
                set toggle [expr {$joules * $cycle / 2.0}]
                if {![dict exists $toggles $base] || $toggle > [dict get $toggles $base]} { dict set toggles $base $toggle }
            }
        }
    }

    set energies [dict create toggles $toggles]
    foreach {key state} {read A_MEN&!A_WEN&A_REN write A_MEN&A_WEN&!A_REN idle_read !A_MEN&!A_WEN&A_REN idle_write !A_MEN&A_WEN&!A_REN} {
        if {![dict exists $clock $state]} { stop "$path gives no $key energy for $master (A_CLK when $state)" }
        dict set energies $key [dict get $clock $state]
    }
    foreach key {read write} {
        if {[dict get $energies $key] <= 0.0} { stop "$path gives no $key energy for $master" }
    }
    set leakage [liberty_attribute $cell cell_leakage_power]
    if {![string is double -strict $leakage] || $leakage <= 0.0} { stop "$path gives no leakage for $master" }
    dict set energies leakage [expr {$leakage * $watts}]
    return $energies
}

# Read the SRAM views
set energies {}
foreach macro $macro_masters {
    set path [dict get $sram_liberty $macro]
    dict set energies $macro [sram_energies $path $macro]
    puts [format "check_ir: %s from %s: read %.2f pJ, write %.2f pJ, idle cycle %.3f pJ, leakage %.1f nW" $macro $path \
        [expr {1e12 * [dict get $energies $macro read]}] [expr {1e12 * [dict get $energies $macro write]}] \
        [expr {1e12 * max([dict get $energies $macro idle_read], [dict get $energies $macro idle_write])}] \
        [expr {1e9 * [dict get $energies $macro leakage]}]]
}

# Find the level's SRAMs
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} { lappend srams [$inst getName] }
}
set srams [lsort $srams]
if {[llength $srams] == 0} { stop "no SRAM of $macro_masters in $layout" }
puts [format "FIGURE sram_count_%s %d" $level [llength $srams]]

# Activity of the cell that drives a pin's net
proc driver_activity {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { stop "[get_full_name $pin] is not connected" }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} { stop "[get_full_name $pin] has no driver" }
    return [get_property [lindex $drivers 0] activity]
}

# Power of one SRAM at the activity that is set
# In the peak load every input's driver must take its activity from the window's dump, and the
# reads and writes come from the duty of A_MEN and A_WEN. A write is counted only while A_MEN
# is high, and each wrapper's user writes only when it enables. Shift holds A_MEN low in the
# wrapper, so the SRAM makes no access then.
proc sram_power {name} {
    global load energies
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set energy [dict get $energies $master]

    lassign [get_property [get_pins $name/A_CLK] activity] clock_density
    if {$clock_density <= 0.0} { stop "$name/A_CLK has no clock" }
    set reads 0.0
    set writes 0.0
    if {$load eq "peak"} {
        lassign [driver_activity [get_pins $name/A_MEN]] - enabled origin
        if {$origin ne "saif"} { stop "$name/A_MEN has no activity from the dump ($origin)" }
        lassign [driver_activity [get_pins $name/A_WEN]] - written origin
        if {$origin ne "saif"} { stop "$name/A_WEN has no activity from the dump ($origin)" }
        set writes [expr {min($written, $enabled)}]
        set reads [expr {$enabled - $writes}]
    }
    set idle [expr {max([dict get $energy idle_read], [dict get $energy idle_write])}]
    set cycle [expr {$reads * [dict get $energy read] + $writes * [dict get $energy write] + (1.0 - $reads - $writes) * $idle}]
    set watts [expr {$clock_density / 2.0 * $cycle + [dict get $energy leakage]}]

    # Add every input's toggles
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set base [regsub {\[.*$} [get_property $pin lib_pin_name] {}]
        if {$base eq "A_CLK"} continue
        if {![dict exists $energy toggles $base]} { stop "the view of $master gives no energy for $base" }
        if {$load eq "peak"} {
            lassign [driver_activity $pin] density - origin
            if {$origin ne "saif"} { stop "[get_full_name $pin] has no activity from the dump ($origin)" }
        } else {
            lassign [get_property $pin activity] density
        }
        set watts [expr {$watts + $density * [dict get $energy toggles $base]}]
    }
    return [list $reads $writes $watts]
}

# Activity of an SRAM's read data, taken from the loads of each output net
proc read_data_activity {name} {
    set activities {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 0} continue
        lassign [get_property [lindex $loads 0] activity] density duty origin
        if {$origin ne "saif"} { stop "the read data [get_full_name $pin] has no activity from the dump ($origin)" }
        lappend activities $pin $density $duty
    }
    return $activities
}

# Power of the standard cells, from the timing tool, and of the SRAMs
proc load_power {} {
    with_output_to_variable text {report_power -digits 6}
    set groups {}
    foreach line [split $text "\n"] {
        if {[regexp {^(Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} { dict set groups $group $watts }
    }
    foreach group {Total Macro} {
        if {![dict exists $groups $group]} { error "check_ir: no $group power in report_power" }
    }
    set pad [expr {[dict exists $groups Pad] ? [dict get $groups Pad] : 0.0}]
    set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - $pad}]
    set details {}
    set activities {}
    foreach sram $::srams {
        dict set details $sram [sram_power $sram]
        if {$::load eq "peak"} { lappend activities {*}[read_data_activity $sram] }
    }

    # Add the switching of the read data's nets
    # Every activity is set before any is read back, since each read after a change makes the
    # timing tool propagate the activity through the whole design again.
    foreach {pin density duty} $activities {
        set_power_activity -pins $pin -density [expr {1e-9 * $density}] -duty $duty
    }
    foreach {pin density duty} $activities {
        lassign [get_property $pin activity] check
        if {abs($check - $density) > 0.01 * $density} { stop "[get_full_name $pin] took $check toggles a second, not $density" }
    }
    set memories 0.0
    foreach sram $::srams {
        lassign [dict get $details $sram] reads writes watts
        if {$::load eq "peak"} {
            set watts [expr {$watts + [lindex [sta::instance_power [get_cells $sram] [sta::cmd_corner]] 1]}]
        }
        dict set details $sram [list $reads $writes $watts]
        set memories [expr {$memories + $watts}]
    }
    return [list $cells $memories $details]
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

# Read the partitions' power for the top, by window and instance
set part_powers {}
if {$level eq "gafftopsail"} {
    set channel [open $::env(PART_POWER)]
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 4} { error "check_ir: cannot read '$line' in $::env(PART_POWER)" }
        lassign $line window instance watts memories
        dict set part_powers $window $instance [list $watts $memories]
    }
    close $channel
}

proc partition_power {window instance} {
    foreach key [list $instance all] {
        if {[dict exists $::part_powers $window $key]} { return [dict get $::part_powers $window $key] }
    }
    error "check_ir: no power of $instance for the $window window in $::env(PART_POWER)"
}

proc partitions_total {window} {
    set watts 0.0
    set memories 0.0
    if {$::level eq "gafftopsail"} {
        foreach instance $::partitions {
            lassign [partition_power $window $instance] part_watts part_memories
            set watts [expr {$watts + $part_watts}]
            set memories [expr {$memories + $part_memories}]
        }
    }
    return [list $watts $memories]
}

# Set the activity of the load
# The peak load is the busiest of the bench's functional windows in SAIFS, and of a
# partition's scopes. The partition's power in each window is written for the top, which
# adds its partitions to its own power to pick its window. The shift load toggles every flop
# once in every test clock period.
set channel [open $out/partition_power.txt w]
if {$load eq "peak"} {
    set scopes $::env(SCOPES)
    set busiest {}
    set most -1.0
    foreach saif $saifs {
        set window [file rootname [file tail $saif]]
        lassign [partitions_total $window] part_watts
        foreach scope $scopes {
            read_saif -scope $scope $saif
            lassign [load_power] cells memories
            set watts [expr {$cells + $memories}]
            puts [format "check_ir: %s window, %s draws %.3f mW, %.3f mW of it in SRAMs" $window $scope \
                [expr {1000 * $watts}] [expr {1000 * $memories}]]
            puts $channel [list $window [lindex [split $scope /] end] $watts $memories]
            if {$watts + $part_watts > $most} { set most [expr {$watts + $part_watts}]; set busiest [list $saif $scope] }
        }
    }
    lassign $busiest saif scope
    set window [file rootname [file tail $saif]]
    read_saif -scope $scope $saif
    with_output_to_variable annotation report_activity_annotation
    lassign [annotation_counts $annotation] annotated missing
    if {$annotated + $missing == 0} { error "check_ir: no annotation count for $saif" }
    set share [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
    puts [format "check_ir: the %s window of %s is the busiest and gives the activity of %.1f%% of the pins" \
        $window $scope $share]
    if {$share < 95.0} {
        stop [format "%s gives the activity of %.1f%% of the pins, limit 95%%" $scope $share]
    }
} else {
    set window shift
    set_power_activity -global -activity 0.0
    set_power_activity -input -activity 0.0
    set outputs {}
    foreach cell [all_registers -cells] {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] { lappend outputs $pin }
    }
    set_power_activity -pins $outputs -activity 1.0 -duty 0.5
    puts "check_ir: [llength $outputs] flop outputs toggle once a test clock period"
}
lassign [load_power] cells memories details
if {$load eq "shift"} { puts $channel [list shift all [expr {$cells + $memories}] $memories] }
close $channel

# Feed each SRAM's current in at its own supply pins
foreach sram $srams {
    lassign [dict get $details $sram] reads writes watts
    if {$watts <= 0.0} { stop "$sram draws no power" }
    set_pdnsim_inst_power -inst $sram -power $watts
    puts [format "check_ir: %s makes %.3f reads and %.3f writes a cycle and draws %.3f mW" $sram $reads $writes \
        [expr {1000 * $watts}]]
}
set watts [expr {$cells + $memories}]
puts [format "FIGURE power_%s_%s_mw %.3f" $level $load [expr {1000 * $watts}]]
puts [format "FIGURE sram_power_%s_%s_mw %.3f" $level $load [expr {1000 * $memories}]]
puts [format "FIGURE sram_share_%s_%s_pct %.1f" $level $load [expr {100.0 * $memories / $watts}]]

# Give each partition of the top its own power in the same window
set fed $watts
if {$level eq "gafftopsail"} {
    foreach instance $partitions {
        lassign [partition_power $window $instance] part_watts
        set_pdnsim_inst_power -inst $instance -power $part_watts
        puts [format "check_ir: %s takes %.3f mW from the top's grid" $instance [expr {1000 * $part_watts}]]
    }
    lassign [partitions_total $window] part_watts part_memories
    set fed [expr {$watts + $part_watts}]
    set all_memories [expr {$memories + $part_memories}]
    puts [format "FIGURE power_block_%s_mw %.3f" $load [expr {1000 * $fed}]]
    puts [format "FIGURE sram_power_block_%s_mw %.3f" $load [expr {1000 * $all_memories}]]
    puts [format "FIGURE sram_share_block_%s_pct %.1f" $load [expr {100.0 * $all_memories / $fed}]]
}

# Feed each rail at its pins on the highest supply layer
# Long strap pins of a partition are fed every 60 um, the pitch of the top's TopMetal2
# straps that cross them.
proc write_sources {net volts path} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set boxes {}
    set top_level 0
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set routing [[$box getTechLayer] getRoutingLevel]
                if {$routing > $top_level} { set top_level $routing; set boxes {} }
                if {$routing == $top_level} { lappend boxes $box }
            }
        }
    }
    set channel [open $path w]
    set count 0
    foreach box $boxes {
        set x0 [expr {double([$box xMin]) / $units}]
        set y0 [expr {double([$box yMin]) / $units}]
        set x1 [expr {double([$box xMax]) / $units}]
        set y1 [expr {double([$box yMax]) / $units}]
        set size [expr {min($x1 - $x0, $y1 - $y0)}]
        set long [expr {max($x1 - $x0, $y1 - $y0)}]
        set steps [expr {max(1, int($long / $::source_pitch))}]
        for {set step 0} {$step < $steps} {incr step} {
            set along [expr {($step + 0.5) / $steps}]
            if {$x1 - $x0 >= $y1 - $y0} {
                set x [expr {$x0 + $along * ($x1 - $x0)}]
                set y [expr {($y0 + $y1) / 2}]
            } else {
                set x [expr {($x0 + $x1) / 2}]
                set y [expr {$y0 + $along * ($y1 - $y0)}]
            }
            puts $channel [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $volts]
            incr count
        }
    }
    close $channel
    if {$count == 0} { error "check_ir: $net has no pins to feed it" }
    return $count
}

# Solve each rail
# The solver's own total must be the power fed in, so that no SRAM or partition is counted
# twice or left out.
set worst_pct 0.0
foreach {net volts} [list VDD $supply VSS 0.0] {
    set sources [write_sources $net $volts $out/$net.$load.vsrc]
    set_pdnsim_net_voltage -net $net -voltage $volts
    with_output_to_variable text [list analyze_power_grid -net $net -vsrc $out/$net.$load.vsrc \
        -voltage_file $out/$net.$load.voltage.csv]
    puts $text
    if {![regexp -nocase {total power\s*:\s*([0-9.eE+-]+)\s*W} $text -> solved]} {
        error "check_ir: no total power for $net in the report"
    }
    if {abs($solved - $fed) > 0.01 * $fed} {
        stop [format "the solver took %.3f mW on %s, %.3f mW were fed in" [expr {1000 * $solved}] $net [expr {1000 * $fed}]]
    }
    if {![regexp -nocase {worst[a-z ]*IR drop[^0-9-]*(-?[0-9.eE+-]+)\s*(m?V)} $text -> drop unit]} {
        error "check_ir: no IR drop for $net in the report"
    }
    if {$unit eq "mV"} { set drop [expr {$drop / 1000.0}] }
    set pct [expr {100.0 * $load_factor * $drop / $supply}]
    puts [format "check_ir: %s %s: %.2f mV from %d sources at 1.0 times the load, %.3f%% of the supply at %.2f times" \
        $level $net [expr {1000 * $drop}] $sources $pct $load_factor]
    puts [format "FIGURE ir_%s_%s_%s_pct %.3f" $level $load $net $pct]
    set worst_pct [expr {max($worst_pct, $pct)}]
}

if {$worst_pct > $limit_pct} {
    stop [format "%s %s: %.3f%% of the supply, limit %.1f%%" $level $load $worst_pct $limit_pct]
}
puts [format "check_ir: PASS %s %s: %.3f%% of the supply, limit %.1f%%" $level $load $worst_pct $limit_pct]
