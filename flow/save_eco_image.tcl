foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
source $::env(IMAGE_MARKS)

# NEW CELLS AND NETS IN ONE COLOUR, REROUTED NETS OF THE START IN ANOTHER
foreach name $eco_rerouted_nets {
  gui::highlight_net $name 1
}
foreach name $eco_new_nets {
  gui::highlight_net $name 0
}
foreach name $eco_new_cells {
  gui::highlight_inst $name 0
}

set options [list -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
               -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false}]
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
save_image -area $eco_area -resolution $::env(IMAGE_ZOOM_RESOLUTION) {*}$options $::env(IMAGE_ZOOM_PNG)
