# Top layout picture from a DEF

# Leave out the M8 and M9 supply straps, which cover the whole die and hide the rest.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 2400 -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(PICTURE_PNG)
