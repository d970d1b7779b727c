# ============================================================================
# picture_eco.tcl
# Layout picture of an ECO with its added cells marked
# ============================================================================

# Read from the stage's DEF, since the viewer cannot read the router's
# database.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE).def

# Cells of the start layout
set start [dict create]
set in [open $::env(ECO_START_DEF)]
while {[gets $in line] >= 0 && ![string match "COMPONENTS *" $line]} {}
while {[gets $in line] >= 0 && ![string match "END COMPONENTS*" $line]} {
  if {[regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set start $name 1
  }
}
close $in
if {[dict size $start] == 0} {
  utl::error FLW 611 "$::env(ECO_START_DEF) holds no cells."
}

# Added cells
# Fill cells are left out, since the ECO removes them and places them anew.
set ::added {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $start [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend ::added [$inst getName]
  }
}
if {[llength $::added] == 0} {
  utl::error FLW 612 "No cell of $::env(STAGE) is missing from $::env(ECO_START_DEF)."
}
utl::info FLW 613 "Marking [llength $::added] added cells."

# ============================================================================
# Views
# ============================================================================

# Highlights are drawn only in a GUI session, so both views are saved from
# one started offscreen. Twice the final width keeps the marks' edges sharp.
set picture $::env(PICTURE_FILE)
set ::layout [file rootname $picture]_layout.png
set ::marks  [file rootname $picture]_marks.png
file mkdir [file dirname $picture]

proc save_views {} {
  gui::fit
  gui::set_display_controls "Misc/Instances/Names" visible false
  save_image -width 1600 $::layout
  foreach name $::added {
    gui::highlight_inst $name 1
  }
  gui::set_display_controls "*" visible false
  save_image -width 1600 $::marks
}
gui::show save_views false

foreach view [list $::layout $::marks] {
  if {![file exists $view]} {
    utl::error FLW 614 "The viewer did not write $view."
  }
}

# ============================================================================
# Picture
# ============================================================================

# The marks are the yellow highlights alone (red minus blue drops the grey
# outline), grown by two pixels so that a single cell still shows at 800
# pixels, and painted over the layout at 40% brightness.
exec convert $::marks -fx "r-b" -threshold 8% -morphology Dilate Disk:2 $::marks
exec convert $::layout -fill black -colorize 60% \
  ( -clone 0 -fill "#ffff00" -colorize 100% ) $::marks -composite \
  -resize 800x $picture
file delete $::layout $::marks
