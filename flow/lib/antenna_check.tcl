# Antenna check of a routed DEF in a plain OpenROAD session, which is how sign-off checks

foreach name {ANTENNA_TECH_LEF ANTENNA_CELL_LEF ANTENNA_MACRO_LEF ANTENNA_DEF ANTENNA_REPORT} {
  if {![info exists ::env($name)]} {
    puts "antenna: FAIL no $name"
    exit 1
  }
}
read_lef $::env(ANTENNA_TECH_LEF)
read_lef $::env(ANTENNA_CELL_LEF)
read_lef $::env(ANTENNA_MACRO_LEF)
read_def $::env(ANTENNA_DEF)
set violations [check_antennas -verbose -report_file $::env(ANTENNA_REPORT)]
puts "antenna: $violations nets over a limit"
