source [file join $::env(FLOW_DIR) common kit.tcl]
read_physical
read_def $::env(DEF)

# cells and macros over a faint grid
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE)
