# Clock wiring of a database, other nets hidden
read_db $::env(CLOCK_PICTURE_INPUT)
save_image -width 600 -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Reset false} -display_option {Nets/Scan false} $::env(CLOCK_PICTURE_OUT)
