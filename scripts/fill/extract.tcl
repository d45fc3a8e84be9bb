foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# FILL AS GROUNDED METAL
# The extractor passes over the DEF's fill, so each fill shape becomes a wire of a grounded special net.
# Every fill shape then counts as grounded, which is the upper bound of the capacitance that fill adds.
set block [ord::get_db_block]
set fills [$block getFills]
if {[llength $fills]} {
  set net [odb::dbNet_create $block fill_ground]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  foreach fill $fills {
    set box [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    odb::dbFill_destroy $fill
  }
  puts "extract: [llength $fills] fill shapes on the grounded net fill_ground"
}

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance, so each gets the value that sign-off sets per layer.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# The kit's rules are nominal. Each corner scales the capacitance of this file afterwards.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
