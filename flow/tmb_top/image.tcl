# Picture of the placed top

read_db $::env(TOP_ODB)
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(TOP_IMAGE)
