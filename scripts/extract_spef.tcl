# Extraction of a routed DEF as sign-off extracts it: a plain OpenROAD session, the technology LEF's
# resistances and the kit's rules of one corner

foreach name {EXTRACT_TECH_LEF EXTRACT_CELL_LEF EXTRACT_MACRO_LEF EXTRACT_DEF EXTRACT_RULES EXTRACT_SPEF} {
  if {![info exists ::env($name)]} {
    puts "extract: FAIL no $name"
    exit 1
  }
}
read_lef $::env(EXTRACT_TECH_LEF)
read_lef $::env(EXTRACT_CELL_LEF)
read_lef $::env(EXTRACT_MACRO_LEF)
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
