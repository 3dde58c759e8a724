# Picture of the top

read_db $::env(TOP_ODB)
set width [expr {[info exists ::env(TOP_IMAGE_WIDTH)] ? $::env(TOP_IMAGE_WIDTH) : 2400}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(TOP_IMAGE)
