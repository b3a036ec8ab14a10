source [file join [file dirname [info script]] kit.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set stage $::env(PICTURE_STAGE)
read_def [file normalize $::env(BUILD_DIR)/$stage/$stage.def]

# The window draws only inside its own event loop
set image [file normalize $::env(BUILD_DIR)/$stage/$stage.png]
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  save_image -width 1600 $image
" false
