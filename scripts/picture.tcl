source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# supply straps and fill hidden, so that cells and macros show
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} false
