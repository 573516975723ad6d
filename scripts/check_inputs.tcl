# Netlist and parasitics of a level's layout

set level $::env(LEVEL)
set layout $::env(DEF)
set out $::env(OUT)
set what $::env(WHAT)
source flow/$level.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {[info exists ::env(BLOCK_LEFS)]} { set block_lefs $::env(BLOCK_LEFS) }

foreach path [concat [list $layout] $block_lefs] {
    if {![file exists $path]} { error "check_inputs: $path is missing" }
}
file mkdir $out

# Read the kit and the layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
foreach lef $block_lefs { read_lef $lef }
# Cut resistances as the layout flow takes them: the technology LEF gives none above Via1
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.4 TopVia2 2.2}
dict for {layer ohms} $cut_resistances { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macro_masters { read_liberty $platform/lib/${macro}_typ_1p20V_25C.lib }
read_def $layout
puts "check_inputs: $level from $layout"

# Tell a routed layout from a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
set stage [expr {$routed ? "routed" : "placed"}]

# Write the netlist and the stage
if {$what eq "netlist"} {
    write_verilog $out/netlist.v
    set channel [open $out/stage.txt w]
    puts $channel "$stage $layout"
    close $channel
    puts "check_inputs: wrote $out/netlist.v of the $stage layout"
    exit
}

# Extract the routed wires, or estimate them from the placement
# Estimates stand in until the level is routed, so every figure measured on them is
# reported as placed.
if {$routed} {
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $out/parasitics.spef
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $out/parasitics.spef
}
puts "check_inputs: wrote $out/parasitics.spef of the $stage layout"
