# ============================================================================
# extract.tcl : parasitics extracted as the sign-off extracts them
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS)  { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(INPUT_DEF)

# Cut resistances go on the technology's layers, which the extractor reads
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(EXTRACT_CUT_RESISTANCE) {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT_SPEF)
