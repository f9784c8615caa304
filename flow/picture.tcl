# Layout picture

set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$::env(BUILD_DIR)/6_detail_place.def"}]
set image [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "runs/placed_layout.png"}]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $def

# Show cells, macros, pins and the supply straps
# The whole area is named, because without a window the view has no size.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/li1" visible false
gui::set_display_controls "Layers/met1" visible false
gui::set_display_controls "Layers/met2" visible false
gui::set_display_controls "Layers/met3" visible false
# Highlight the spare cell groups, unless only those in use are wanted
set groups [expr {[info exists ::env(PICTURE_GROUPS)] ? $::env(PICTURE_GROUPS) : 1}]
if {$groups && [llength [get_cells -quiet spare_*]]} {
    select -type Inst -name spare_* -highlight 0
}

# Mark the spares that a change uses, and the nets that it routed
if {[info exists ::env(PICTURE_USED)] && $::env(PICTURE_USED) ne ""} {
    foreach name $::env(PICTURE_USED) {
        select -type Inst -name $name -highlight 1
    }
    foreach name $::env(PICTURE_NETS) {
        select -type Net -name $name -highlight 2
    }
    puts "picture: [llength $::env(PICTURE_USED)] spares in use and [llength $::env(PICTURE_NETS)] nets marked"
}

# Hide the layers named, so that the marked nets show through
if {[info exists ::env(PICTURE_HIDE)]} {
    foreach layer $::env(PICTURE_HIDE) {
        gui::set_display_controls "Layers/$layer" visible false
    }
}

# Draw the whole die, or the area named in um
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set resolution 2.0
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    set area $::env(PICTURE_AREA)
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -area $area -resolution $resolution [file normalize $image]
puts "picture: wrote $image"
