# Flat design of the top and its partitions at one corner

set corner $::env(CORNER)
set mode $::env(MODE)
set top_netlist $::env(TOP_NETLIST)
set part_netlist $::env(PART_NETLIST)
set top_spef $::env(TOP_SPEF)
set part_spef $::env(PART_SPEF)
set tree_built $::env(TREE_BUILT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set partitions {u_part0 u_part1 u_part2 u_part3}
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

foreach path [list $top_netlist $part_netlist $top_spef $part_spef constraints/gafftopsail.sdc] {
    if {![file exists $path]} { error "$path is missing" }
}
switch $corner {
    slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    typ { set cell_corner typ_1p20V_25C; set sram_corner typ_1p20V_25C }
    default { error "unknown corner $corner" }
}

# Read the cells and both netlists
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams { read_liberty $platform/lib/${sram}_$sram_corner.lib }
read_verilog $top_netlist
read_verilog $part_netlist
link_design gafftopsail

# Annotate the top's wires and each partition's own
# The parasitics are extracted with the kit's nominal rules; the slow corner takes their
# capacitance times 1.12 and the fast one times 0.88, as sign-off's corners do.
set cap_factors {slow 1.12 typ 1.0 fast 0.88}
proc corner_spef {spef} {
    set factor [dict get $::cap_factors $::corner]
    if {$factor == 1.0} { return $spef }
    set scaled [file rootname $spef]_$::corner.spef
    if {![file exists $scaled] || [file mtime $scaled] < [file mtime $spef]} {
        set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
        puts [exec $python scripts/scale_spef.py $spef --factor $factor --out $scaled.part]
        file rename -force $scaled.part $scaled
    }
    return $scaled
}
read_spef [corner_spef $top_spef]
set part_corner_spef [corner_spef $part_spef]
foreach instance $partitions { read_spef -path $instance $part_corner_spef }

# Constrain the mode
# The constraints propagate the clocks and measure port budgets from the tree only once
# the tree is built, so a placed layout is timed with ideal clocks.
set ::clock_tree_built $tree_built
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/gafftopsail.sdc
if {$tree_built} { set_propagated_clock [all_clocks] }
puts "flat: $mode at $corner, top $top_netlist, partitions $part_netlist, clocks [expr {$tree_built ? "propagated" : "ideal"}]"
