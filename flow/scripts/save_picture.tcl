# ======================================================================
# save_picture.tcl
# Pictures of a routed level from its DEF
# ======================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

save_image -width 2000 $::env(PICTURE).png
save_image -width 400 $::env(PICTURE)_small.png
