# Reads the LEF abstract back with the kit's technology LEF

set abstract_file $::env(ABSTRACT)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $abstract_file

set master [[ord::get_db] findMaster kalemie_sce]
if {$master eq "NULL"} {
  error "$abstract_file has no macro kalemie_sce"
}
if {[$master getType] ne "BLOCK"} {
  error "kalemie_sce is of class [$master getType], expected BLOCK"
}

# Pins
# Every signal pin needs a shape, and the supplies must be reachable only on M9.
set signal_pins 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      if {[$mterm getSigType] in {POWER GROUND} && [[$box getTechLayer] getName] ne "M9"} {
        error "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
  if {!$shapes} {
    error "pin $name has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set supply_ports($name) [llength [$mterm getMPins]]
  } else {
    incr signal_pins
  }
}
foreach name {VDD VSS} {
  if {![info exists supply_ports($name)]} {
    error "the abstract has no $name pin"
  }
}

puts [format "abstract: kalemie_sce %.3f x %.3f um, %d signal pins, %d VDD and %d VSS ports on M9, %d obstructions" \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $signal_pins \
  $supply_ports(VDD) $supply_ports(VSS) [llength [$master getObstructions]]]
