# Layout picture
source [file join [file dirname [info script]] settings.tcl]

# Read the layout
set def_file [setting_from_env PICTURE_DEF $layout_dir/detail_place.def]
set image_file [setting_from_env PICTURE_PNG $layout_dir/placed.png]
set image_width [setting_from_env PICTURE_WIDTH 1600]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

# Draw the cells without the grid
set hidden {
  Nets/Power Nets/Ground
  Layers/TopMetal1 Layers/TopMetal2 Layers/TopVia1 Layers/TopVia2
  Misc/Instances/names
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $image_width {*}$options $image_file
puts "Saved $image_file"
