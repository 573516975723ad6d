# Layout stage set-up

set level $::env(LEVEL)
source flow/$level.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Take trial inputs and a trial folder from the environment
if {[info exists ::env(NETLIST)]} { set netlist $::env(NETLIST) }
if {[info exists ::env(SDC_FILE)]} { set sdc_file $::env(SDC_FILE) }
if {[info exists ::env(BLOCK_LEFS)]} { set block_lefs $::env(BLOCK_LEFS) }
set build build/$level
if {[info exists ::env(BUILD_DIR)]} { set build $::env(BUILD_DIR) }
file mkdir $build

# Pin the thread count so that runs repeat exactly
set_thread_count 4

# Drop the note on each pin moved onto a track
suppress_message PPL 70

# Read the kit at the slow corner, or at the corners that a stage names
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
foreach lef $block_lefs { read_lef $lef }

# Cut resistances for extraction
# The technology LEF gives Cont 22 and Via1 20 ohms a cut and nothing for the vias above,
# which extraction then takes as free. The flow takes Via2 to Via4 at Via1's value and the
# top vias at twice the typical values of the kit's ITF file, so that routed timing errs
# on the slow side; with the upper vias free, the routed partition read 0.17 ns better.
# A database read later brings its own technology, so extraction sets them again.
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.4 TopVia2 2.2}
proc set_cut_resistances {} {
    dict for {layer ohms} $::cut_resistances { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
}
set_cut_resistances
if {![info exists corners]} { set corners slow }
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scope $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    # The platform's SRAM views give the read data's load limit in farads against a pF unit,
    # so the kit's own views, which say 0.064 pF, are read instead.
    foreach macro $macro_masters {
        read_liberty {*}$scope $sram_libs/${macro}_[dict get $macro_corners $corner].lib
    }
    foreach lib $block_libs { read_liberty {*}$scope [string map [list CORNER $corner] $lib] }
}

# Open the database of an earlier stage
proc load_stage {name} {
    puts "flow: $::level reads $::build/$name.odb"
    read_db $::build/$name.odb
}

# Save a stage's database, its DEF and its run time
proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    set seconds [expr {([clock milliseconds] - $::stage_clock) / 1000.0}]
    puts [format "flow: %s %s saved after %.1f s" $::level $name $seconds]
    set channel [open $::build/$name.time w]
    puts $channel [format %.1f $seconds]
    close $channel
}

# Read the constraints and the kit's wire values
# Once a stage sets clock_tree_built, the port budgets count from the tree's mean arrival.
proc read_timing {} {
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
}

# Instances of one master, in name order
proc macros_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    return [lsort -dictionary $names]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Parasitics of the routed layout at each loaded corner
# The kit's extraction rules are nominal; the slow corner takes the extracted capacitance
# times 1.12 and the fast one times 0.88, as sign-off's corners do, and typical is nominal.
set cap_factors {slow 1.12 typ 1.0 fast 0.88}
proc read_corner_parasitics {tag} {
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    set_cut_resistances
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build/$tag.spef
    foreach corner $::corners {
        set factor [dict get $::cap_factors $corner]
        set spef $::build/${tag}_$corner.spef
        puts [exec $python scripts/scale_spef.py $::build/$tag.spef --factor $factor --out $spef]
        if {[llength $::corners] > 1} { read_spef -corner $corner $spef } else { read_spef $spef }
    }
    file delete $::build/$tag.spef
}

# Worst slack of one corner, max for setup and min for hold
proc worst_slack_of {corner side} {
    foreach scene [sta::scenes] {
        if {[llength $::corners] == 1 || [$scene name] eq $corner} {
            return [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        }
    }
    error "no timing scene for the $corner corner"
}

set stage_clock [clock milliseconds]
