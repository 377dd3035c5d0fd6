foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and blockages, with the supply straps of the layers given
# only, so that the placement stays visible under the grid. A routed layout
# shows its signal wires on those layers as well. Cells of a whole top are
# below a pixel, so there the placement density stands in for them.
set options {}
foreach {control visible} [list "Layers/*" false "Instances/Physical/*" false "Nets/Signal" $::env(PICTURE_ROUTING) \
    "Blockages/*" true "Heat Maps/Placement Density" $::env(PICTURE_DENSITY)] {
  lappend options -display_option [list $control $visible]
}
foreach layer $::env(PICTURE_LAYERS) {
  lappend options -display_option [list "Layers/$layer" true]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE)
