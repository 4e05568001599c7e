set level $::env(LEVEL)
read_db build/$level/4_place.odb

# cells and macros only: the supply mesh would hide them
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  build/$level/4_place.png
