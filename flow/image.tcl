# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw every layer. Without a display the viewer's controls have no effect,
# so the picture shows cells, wires and supply straps alike.
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
