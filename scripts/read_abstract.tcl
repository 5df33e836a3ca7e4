# Reads a block's LEF abstract back with the technology LEF and writes its outline, pins and obstructions

source $::env(KIT_DIR)/kit_values.tcl
read_lef $kit_tech_lef
read_lef $::env(ABSTRACT_LEF)

set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  error "no macro $::env(DESIGN) in $::env(ABSTRACT_LEF)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set file [open $::env(ABSTRACT_OUT) w]
puts $file "outline 0.000 0.000 [microns [$master getWidth]] [microns [$master getHeight]]"
puts $file "class [$master getType]"
set counts {}
foreach mterm [$master getMTerms] {
  set use [string tolower [$mterm getSigType]]
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set direction [string tolower [$mterm getIoType]]
      puts $file [join [list pin [$mterm getName] $direction $use $layer {*}[box_microns $box]]]
      dict incr counts "$use $layer"
    }
  }
}
foreach box [$master getObstructions] {
  puts $file [join [list obstruction [[$box getTechLayer] getName] {*}[box_microns $box]]]
}
close $file

puts "abstract: $::env(DESIGN) [microns [$master getWidth]] x [microns [$master getHeight]] um, class [$master getType]"
dict for {kind count} $counts {
  puts "abstract: $count pin shapes, $kind"
}
