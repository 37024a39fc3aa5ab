# Layout picture from a DEF

# Environment: LAYOUT_LEFS (technology LEF first), LAYOUT_DEF, LAYOUT_PNG and
# LAYOUT_PNG_WIDTH in pixels (optional).
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set width 1600
if { [info exists ::env(LAYOUT_PNG_WIDTH)] } {
  set width $::env(LAYOUT_PNG_WIDTH)
}
save_image -width $width $::env(LAYOUT_PNG)
