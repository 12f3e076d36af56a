# ============================================================================
# layout_image.tcl  Small picture of a placed or routed level
# ============================================================================

# Read in OpenROAD from LEF_FILES and DEF_FILE; writes IMAGE_FILE about
# IMAGE_WIDTH pixels wide.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set die   [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]

save_image -resolution [expr { $width / $::env(IMAGE_WIDTH) }] \
  -display_option {Rows/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
