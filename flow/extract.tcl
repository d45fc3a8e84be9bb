# SIGN-OFF PARASITICS
# OpenROAD's extractor reads the routed DEF with the kit's rules and the technology LEF's via resistance.
# Capacitance is then scaled per corner as sign-off scales it (maximum RC at slow, minimum at fast), while
# resistance stays nominal.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set stem $::env(EXTRACT_STEM)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${stem}_nominal.spef

set scaler [file join [file dirname [file dirname [file normalize [info script]]]] scripts scale_spef.py]
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec python3 $scaler ${stem}_nominal.spef $scale -o ${stem}_$corner.spef
}
file delete ${stem}_nominal.spef
