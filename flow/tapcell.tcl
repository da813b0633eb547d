# Rows cut round the macros; a row piece narrower than 14 um would get no tap, so it goes
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y \
  -row_min_width 14
