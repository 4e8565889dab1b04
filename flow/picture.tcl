# ======================================================================
# picture.tcl
# Layout picture of one saved stage
# ======================================================================
# Runs in openroad -gui with QT_QPA_PLATFORM=offscreen, since save_image
# writes nothing from a session without the GUI.

set level     $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set stage     $::env(STAGE)

read_db $build_dir/$stage.odb

# ----------------------------------------------------------------------
# Display
# ----------------------------------------------------------------------
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# Supply straps are shown on the floorplan picture only
if {[string match *floorplan* $stage]} {
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
}

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 2000 [file normalize $build_dir/$stage.png]

# Spare cells, highlighted on a picture of their own after placement
set spares [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] spare_*]]
if {$stage eq "3_place" && $spares > 0} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    select -type Inst -name spare_* -highlight 0
    save_image -area $area -width 2000 [file normalize $build_dir/${stage}_spares.png]
}

