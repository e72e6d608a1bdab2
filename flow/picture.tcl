# ============================================================================
# picture.tcl    Layout picture of a stage
# ============================================================================

read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# The mesh and the straps above M4 would hide the cells and the SRAMs, so
# only the lower layers are drawn. Half a micron a pixel keeps the picture
# under 300 kB.
set hidden {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.5 {*}$options $::env(PICTURE)
