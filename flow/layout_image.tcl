# =============================================================================
# layout_image.tcl    Picture of a placed or routed level
# =============================================================================

set stage 3_place
if {[info exists ::env(IMAGE_STAGE)]} {
    set stage $::env(IMAGE_STAGE)
}
read_db $::env(BUILD_DIR)/$stage.odb

# Cells, macros and pins, without the supply grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width 800
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
set image $::env(BUILD_DIR)/$stage.png
if {[info exists ::env(IMAGE_OUT)]} {
    set image $::env(IMAGE_OUT)
}

save_image -width $width \
    -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    $image
