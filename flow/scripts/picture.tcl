# ============================================================================
# picture.tcl
# Placement picture of a saved stage
# ============================================================================

# Read from the stage's DEF, since the viewer cannot read the router's
# database.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE).def

# Spare cells
set ::spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend ::spares [$inst getName]
  }
}
utl::info FLW 621 "Marking [llength $::spares] spare cells."

set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set height [expr {double([[[ord::get_db_block] getDieArea] dy]) / $dbu}]
set ::resolution [expr {$height / 1200.0}]
set picture $::env(WORK_HOME)/$::env(DESIGN_NAME)_$::env(STAGE).png
set ::layout [file rootname $picture]_layout.png
set ::marks  [file rootname $picture]_marks.png
file delete $picture $::layout $::marks

# ============================================================================
# Views
# ============================================================================

# Display controls and highlights act only in a GUI session, so both views
# are saved from one started offscreen.
proc save_views {} {
  gui::fit

  # Power grid, routing, fill and names left out
  gui::set_display_controls "Nets/Power"                   visible false
  gui::set_display_controls "Nets/Ground"                  visible false
  gui::set_display_controls "Shape Types/Routing/*"        visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/Names"         visible false

  # Cells, SRAMs and partitions
  # Cells draw on Metal1, the SRAMs' blockages end on Metal4 and the
  # partition's on TopMetal1, so each group of layers gets its own colour.
  gui::set_display_controls "Layers/*"         color "#7a6018"
  gui::set_display_controls "Layers/Metal1"    color "#d0d0d0"
  gui::set_display_controls "Layers/Metal5"    color "#1f5a50"
  gui::set_display_controls "Layers/TopMetal1" color "#1f5a50"
  gui::set_display_controls "Layers/TopMetal2" color "#1f5a50"

  # Placement regions
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Regions" color   "#3070ff60"

  save_image -resolution $::resolution $::layout

  # Spare cells alone
  if {[llength $::spares] > 0} {
    foreach name $::spares {
      gui::highlight_inst $name 4
    }
    gui::set_display_controls "*" visible false
    save_image -resolution $::resolution $::marks
  }
}
gui::show save_views false

if {![file exists $::layout]} {
  utl::error FLW 622 "The viewer did not write $::layout."
}

# ============================================================================
# Picture
# ============================================================================

# The marks are the red highlights alone (red minus green drops the grey
# outline), grown by five pixels so that a cluster still shows once the
# picture is cut to 800 pixels, and painted over the layout in red.
if {[llength $::spares] == 0} {
  file rename $::layout $picture
} else {
  if {![file exists $::marks]} {
    utl::error FLW 623 "The viewer did not write $::marks."
  }
  exec convert $::marks -fx "r-g" -threshold 8% -morphology Dilate Disk:5 $::marks
  exec convert $::layout ( -clone 0 -fill "#ff2020" -colorize 100% ) $::marks \
    -composite $picture
  file delete $::layout $::marks
}
