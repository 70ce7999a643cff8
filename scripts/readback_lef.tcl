# Hand-off abstract read-back in OpenROAD
source [file join [file dirname [info script]] readback_common.tcl]

# Read the kit's technology and the abstract
foreach path [list $::env(TECH_LEF) $::env(LEF)] {
  if {[catch {read_lef $path} message]} {
    fail "$path does not load: $message"
  }
}
set db [ord::get_db]
set master [$db findMaster margao_vp]
if {$master eq "NULL"} {
  fail "$::env(LEF) defines no macro margao_vp"
}
if {[$master getType] ne "BLOCK"} {
  fail "margao_vp is of class [$master getType], not BLOCK"
}

# Write the size in microns
set units [[$db getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
if {$width <= 0 || $height <= 0} {
  fail "margao_vp has no size"
}
set handle [open $work/lef_size.txt w]
puts $handle "$width $height"
close $handle

# Check that every pin has a shape, and list the signal pins
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  set boxes 0
  foreach mpin [$mterm getMPins] {
    incr boxes [llength [$mpin getGeometry]]
  }
  if {$boxes == 0} {
    fail "pin [$mterm getName] has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend signals [$mterm getName]
  }
}
if {[lsort $supplies] ne {VDD VSS}} {
  fail "the supply pins are '$supplies', not VDD and VSS"
}
set handle [open $work/lef_ports.txt w]
puts $handle [join [lsort $signals] \n]
close $handle
puts "readback: $label margao_vp $width by $height um, [llength $signals] signal pins and VDD, VSS"
