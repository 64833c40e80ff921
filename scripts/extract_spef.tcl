# Nominal extraction of the final layout, for the timing views and the own reports

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
