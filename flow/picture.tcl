# Picture of a layout for the documents
source flow/views_read.tcl
read_physical_views
read_def $::env(PICTURE_DEF)

# Supply wires are left out, or the grid hides the cells. The viewer draws
# no cell under a pixel tall, so a die over about 3.4 mm needs a wider
# picture (PICTURE_WIDTH).
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
