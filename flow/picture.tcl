# ============================================================================
# picture.tcl    Layout picture of a stage
# ============================================================================

read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.25 $::env(PICTURE)
