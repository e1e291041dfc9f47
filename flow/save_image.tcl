foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} $::env(IMAGE_PNG)
