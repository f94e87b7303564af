# Layout picture

# Run as: openroad -no_init -exit scripts/layout_picture.tcl with PICTURE_DEF,
# PICTURE_PNG and optionally PICTURE_LEFS (block views) and PICTURE_WIDTH.
set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]

# Read views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $def_file

# Draw cells and pins without the power grid
save_image -width $width -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $png_file
puts "layout_picture: wrote $png_file"
