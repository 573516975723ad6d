# Layout picture

set level $::env(LEVEL)
set def_file $::env(DEF)
set png_file $::env(PNG)
source flow/$level.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {[info exists ::env(BLOCK_LEFS)]} { set block_lefs $::env(BLOCK_LEFS) }

# Read the layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
foreach lef $block_lefs { read_lef $lef }
read_def $def_file

# Draw cells, macros and pins without the grid, 1,200 pixels across unless PICTURE_WIDTH says otherwise
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set options {}
foreach control {Nets/Power Nets/Ground Tracks/Pref Tracks/Non\ Pref} {
    lappend options -display_option [list $control false]
}
file delete $png_file
set pixels [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image -resolution [expr {$width / double($pixels)}] {*}$options $png_file
if {![file exists $png_file]} { error "picture: no image written to $png_file" }
puts "picture: $png_file"
