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
# Highlight the spare cell groups
if {[llength [get_cells -quiet spare_*]]} {
    select -type Inst -name spare_* -highlight 0
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
save_image -area $area -resolution 2.0 [file normalize $image]
puts "picture: wrote $image"
