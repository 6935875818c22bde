source flow/views.tcl
read_def $::env(BUILD)/eco.def

# the README's picture: signal and clock wires over the cells, at half a micron a pixel
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
