source flow/views.tcl
read_def $::env(BUILD)/detail_place.def

# cells smaller than about a pixel are left out of the picture, so the resolution stays near 0.2 um a pixel
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Clock false} \
  $::env(BUILD)/detail_place.png
