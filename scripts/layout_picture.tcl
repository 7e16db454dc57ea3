source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

set def_file [env_or PICTURE_DEF $results_dir/3_place.def]
set image_file [env_or PICTURE_FILE [file rootname $def_file].png]
read_physical_views
read_def $def_file

# cells and macros, without the grid that would hide them
save_image -resolution [env_or PICTURE_RESOLUTION 2.5] \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $image_file
puts "picture: $image_file"
