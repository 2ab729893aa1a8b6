# =============================================================================
# write_def.tcl  DEF copy of one stage database
# =============================================================================

read_db $::env(STAGE_ODB)
write_def [file rootname $::env(STAGE_ODB)].def
