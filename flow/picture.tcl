# ============================================================================
# picture.tcl : layout picture of the final DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS)  { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
