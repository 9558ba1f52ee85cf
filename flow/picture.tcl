# Picture of a layout for the documents
source flow/views_read.tcl
read_physical_views
read_def $::env(PICTURE_DEF)

# supply wires left out, or the grid hides the cells
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
