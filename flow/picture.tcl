# Draws a DEF with the open OpenROAD, which reads DEF but not the placer's database.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 0.1 $::env(PICTURE_PNG)
