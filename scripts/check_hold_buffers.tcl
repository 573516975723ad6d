# Hold buffer area

set level $::env(LEVEL)
set layout $::env(DEF)
source flow/$level.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {[info exists ::env(BLOCK_LEFS)]} { set block_lefs $::env(BLOCK_LEFS) }
set name_patterns $::env(HOLD_NAMES)
set delay_cells $::env(DELAY_CELLS)
set limit_pct 10.0

foreach path [concat [list $layout] $block_lefs] {
    if {![file exists $path]} { error "check_hold_buffers: $path is missing" }
}

# Read the layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
foreach lef $block_lefs { read_lef $lef }
read_def $layout
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "check_hold_buffers: $level from $layout"

# Sum the cells, and the hold buffers among them by name or by delay cell
# Fill, decap and tap cells and the macros are no part of the cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set by_master {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set master_name [$master getName]
    if {[string match sg13g2_fill* $master_name] || [string match sg13g2_decap* $master_name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    set cell_area [expr {$cell_area + $area}]
    set hold 0
    foreach pattern $name_patterns { if {[string match $pattern [$inst getName]]} { set hold 1 } }
    foreach pattern $delay_cells { if {[string match $pattern $master_name]} { set hold 1 } }
    if {$hold} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr by_master $master_name
    }
}
if {$cell_area <= 0.0} { error "check_hold_buffers: no cells in $layout" }

# Judge the share
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffers: %d cells of %.0f um2 (%s) in %.0f um2 of cells" $hold_count $hold_area \
    [expr {[dict size $by_master] ? [join [lmap {master count} $by_master { list $master $count }] ", "] : "none"}] $cell_area]
puts [format "FIGURE hold_buffer_%s_pct %.2f" $level $share]
if {$share >= $limit_pct} {
    puts [format "check_hold_buffers: FAIL %s: hold buffers %.2f%% of cell area, limit %.0f%%" $level $share $limit_pct]
    exit 1
}
puts [format "check_hold_buffers: PASS %s: hold buffers %.2f%% of cell area, limit %.0f%%" $level $share $limit_pct]
