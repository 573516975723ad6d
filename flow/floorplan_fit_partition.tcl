# Partition floorplan

source flow/common.tcl

read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Take out synthesis buffers, so that placement sees the logic alone and the repairs
# buffer by distance
remove_buffers

# Set the outline and rows
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# Lay the tracks
# Metal1 to Metal5 follow the cells' own grid, 0.48 um across and 0.42 um up, so that
# every pin of a cell lies on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Lay the constant SRAMs flat, pins towards the lane band
lassign [macros_of $constant_sram] north_sram south_sram
set flat_height [microns [[[$block findInst $north_sram] getMaster] getHeight]]
place_macro -macro_name $north_sram -orientation R0 -exact \
    -location [list $core_left [expr {$core_top - $flat_height}]]
place_macro -macro_name $south_sram -orientation MX -exact \
    -location [list $core_left $core_bottom]

# Stand the candidate SRAMs upright, pins towards the input band
lassign [macros_of $candidate_sram] west_sram east_sram
set master [[$block findInst $west_sram] getMaster]
set upright_width [microns [$master getHeight]]
set upright_height [microns [$master getWidth]]
set east_x [expr {$core_right - $east_channel_width - $upright_width}]
set west_x [expr {$east_x - $input_band_width - $upright_width}]
set upright_y [expr {$core_top - $upright_height}]
place_macro -macro_name $west_sram -orientation R90 -exact -location [list $west_x $upright_y]
place_macro -macro_name $east_sram -orientation R270 -exact -location [list $east_x $upright_y]

# Keep cells out around every macro
foreach name [concat $north_sram $south_sram $west_sram $east_sram] {
    set inst [$block findInst $name]
    set halo [dbu [dict get $macro_halos [[$inst getMaster] getName]]]
    odb::dbBox_create $inst $halo $halo $halo $halo
}
set row_halo [tcl::mathfunc::max {*}[dict values $macro_halos]]
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

# Place the signal pins on the east edge
# Groups follow each other from the south end, in port order within a group, two
# Metal5 tracks apart.
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
}]]
lassign [lindex $pin_plan 0] pin_edge span_start span_end pin_layer pin_groups
if {$pin_edge ne "right"} { error "floorplan: the partition's pins belong on its east edge" }
set pin_y $pin_start
foreach group $pin_groups {
    set members {}
    foreach port $ports {
        foreach pattern $group {
            if {[string match $pattern $port]} { lappend members $port; break }
        }
    }
    set ports [lmap port $ports { if {$port in $members} continue; set port }]
    foreach port $members {
        place_pin -pin_name $port -layer $pin_layer -location [list $die_width $pin_y] -force_to_die_boundary
        set pin_y [expr {$pin_y + $pin_pitch}]
    }
    set pin_y [expr {$pin_y - $pin_pitch + $pin_group_gap}]
}
if {[llength $ports]} { error "floorplan: ports in no pin group: $ports" }
puts [format "flow: pins end %.1f um up the east edge" $pin_y]

# Limit the signal layers
set_routing_layers -signal $signal_layers

save_stage 1_floorplan
