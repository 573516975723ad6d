# Top-level floorplan

source flow/common.tcl

read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Take out synthesis buffers, so that placement sees the logic alone and the repairs
# buffer by distance
remove_buffers

# Set the outline from the partition's size
lassign [macros_of $design_block] north_west north_east south_west south_east
set partition [[$block findInst $north_west] getMaster]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
# The height follows from the partitions, the channel and the margins; the spine takes
# whatever width the 1.5:1 outline leaves beside the partitions and margins.
set die_height [expr {round((2 * ($margin_y + $partition_height) + $channel_width) / 3.78) * 3.78}]
set die_width [expr {round($aspect_ratio * $die_height / 0.48) * 0.48}]
set spine_width [expr {$die_width - 2 * ($margin_x + $partition_width)}]
if {$spine_width < $min_spine_width} {
    error [format "floorplan: a %.1f um spine is narrower than %.1f um" $spine_width $min_spine_width]
}
puts [format "flow: spine %.1f um wide" $spine_width]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts [format "flow: die %.2f x %.2f um" $die_width $die_height]

# Lay the tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Place the partitions around the spine
# The channel between the rows is the die's height less both partitions and margins,
# and the spine the width less both partitions and margins.
set west_x [expr {($die_width - $spine_width) / 2 - $partition_width}]
set east_x [expr {($die_width + $spine_width) / 2}]
set south_y [expr {($die_height - $channel_width) / 2 - $partition_height}]
set north_y [expr {($die_height + $channel_width) / 2}]
place_macro -macro_name $north_west -orientation R0 -exact -location [list $west_x $north_y]
place_macro -macro_name $north_east -orientation MY -exact -location [list $east_x $north_y]
place_macro -macro_name $south_west -orientation MX -exact -location [list $west_x $south_y]
place_macro -macro_name $south_east -orientation R180 -exact -location [list $east_x $south_y]

# Keep the placer's cells out of the channels beside the spine
# The candidate and track buses cross these channels, and cells there would take the
# tracks that the buses need. The blockages are soft, so that repair can still put
# buffers there: a bus wire from the west pins to the spine runs about 2 mm along the
# channel, and with hard blockages the ECO's buffer for its middle landed 1,087 um away.
set channel_bottom [expr {$south_y + $partition_height}]
foreach {x0 x1} [list 0 [expr {$west_x + $partition_width}] $east_x $die_width] {
    set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $channel_bottom] [dbu $x1] [dbu $north_y]]
    $blockage setSoft
}

# Stand the output buffer SRAMs in the spine, across the merger from each other
lassign [macros_of $buffer_sram] west_sram east_sram
set master [[$block findInst $west_sram] getMaster]
set upright_width [microns [$master getHeight]]
set upright_height [microns [$master getWidth]]
set sram_y [expr {($die_height - $upright_height) / 2}]
set sram_west_x [expr {($die_width - $spine_width) / 2 + $spine_channel}]
set sram_east_x [expr {($die_width + $spine_width) / 2 - $spine_channel - $upright_width}]
place_macro -macro_name $west_sram -orientation R90 -exact -location [list $sram_west_x $sram_y]
place_macro -macro_name $east_sram -orientation R270 -exact -location [list $sram_east_x $sram_y]

# Keep cells out around every macro
foreach name [concat $north_west $north_east $south_west $south_east $west_sram $east_sram] {
    set inst [$block findInst $name]
    set halo [dbu [dict get $macro_halos [[$inst getMaster] getName]]]
    odb::dbBox_create $inst $halo $halo $halo $halo
}
set row_halo [tcl::mathfunc::max {*}[dict values $macro_halos]]
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

# Place the signal pins, each group centred on its span of the edge
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
}]]
foreach entry $pin_plan {
    lassign $entry edge first last layer groups
    set members {}
    foreach group $groups {
        set found {}
        foreach port $ports {
            foreach pattern $group {
                if {[string match $pattern $port]} { lappend found $port; break }
            }
        }
        set ports [lmap port $ports { if {$port in $found} continue; set port }]
        lappend members $found
    }
    # Pins on two layers alternate, at half the pitch of one layer
    set vertical [expr {$edge in {left right}}]
    set pitch [expr {($vertical ? $pin_pitch_horizontal : $pin_pitch_vertical) / [llength $layer]}]
    set count [llength [concat {*}$members]]
    set span [expr {($count - 1) * $pitch + ([llength $members] - 1) * $pin_group_gap}]
    set length [expr {$vertical ? $die_height : $die_width}]
    set step [expr {$vertical ? 0.42 : 0.48}]
    set position [expr {round(($length * ($first + $last) / 2 - $span / 2) / $step) * $step}]
    set placed 0
    foreach group $members {
        foreach port $group {
            switch $edge {
                left { set location [list 0 $position] }
                right { set location [list $die_width $position] }
                bottom { set location [list $position 0] }
                top { set location [list $position $die_height] }
            }
            set pin_layer [lindex $layer [expr {$placed % [llength $layer]}]]
            place_pin -pin_name $port -layer $pin_layer -location $location -force_to_die_boundary
            set position [expr {$position + $pitch}]
            incr placed
        }
        set position [expr {$position - $pitch + $pin_group_gap}]
    }
}
if {[llength $ports]} { error "floorplan: ports in no pin group: $ports" }

# Limit the signal layers
set_routing_layers -signal $signal_layers

save_stage 1_floorplan
