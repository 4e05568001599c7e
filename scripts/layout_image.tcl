set level $::env(LEVEL)
set stage 4_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_db build/$level/$stage.odb

# cells, macros and signal wires only: the supply mesh would hide them
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false}]

# a routed block's upper wires cover its macros, so only M3, above the cells, is drawn
if {$stage ne "4_place"} {
  foreach layer {M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7} {
    lappend options -display_option "Layers/$layer false"
  }
}
save_image -resolution $::env(RESOLUTION) {*}$options build/$level/$stage.png
