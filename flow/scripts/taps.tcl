# =============================================================================
# taps.tcl  Well taps, end caps and macro row halos
# =============================================================================
# Taps stand every 20 um, which keeps every cell well within the kit's 30 um.
# Rows are cut for 0.54 um beside an SRAM and 1.08 um above and below it, so
# no row remains in the gap between mirrored SRAM backs.

set tap_cell TAPCELL_ASAP7_75t_R

tapcell \
  -distance        20 \
  -tapcell_master  $tap_cell \
  -endcap_master   $tap_cell \
  -halo_width_x    0.54 \
  -halo_width_y    1.08
