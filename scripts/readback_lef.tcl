read_lef $env(READBACK_TECH_LEF)
read_lef $env(READBACK_LEF)

set output [open $env(READBACK_OUTPUT) w]
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $env(READBACK_TOP)]
  if {$found ne "NULL"} {
    set master $found
    set units [$library getDbUnitsPerMicron]
  }
}
if {$master eq ""} {
  puts $output "macro\tnone"
} else {
  puts $output [format "macro\t%s\t%s\t%.3f\t%.3f" [$master getName] [$master getType] \
    [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
  foreach terminal [$master getMTerms] {
    set shapes 0
    foreach pin [$terminal getMPins] {
      incr shapes [llength [$pin getGeometry]]
    }
    puts $output "pin\t[$terminal getName]\t[$terminal getSigType]\t[$terminal getIoType]\t$shapes"
  }
  set obstructions [llength [$master getObstructions]]
  puts $output "obstructions\t$obstructions"
}
close $output
