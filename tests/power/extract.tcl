# TYPICAL PARASITICS
# The extraction of flow/extract.tcl, kept at nominal capacitance (scale 1.0) for the typical corner.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
